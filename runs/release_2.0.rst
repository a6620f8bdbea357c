===========
Release 2.0
===========

Release 2.0 is commit b8cfdc6, which is what a chip team checks out.
It adds the 48-tap derivative ``loop_canceller_t48`` (``t48.rst``) beside the four 32-tap layouts, which it leaves as released: release 1.3 stays the 32-tap release.
The derivative is the 1.0 RTL with the patches ``eco/clip_count.patch``, ``eco/read_clear.patch`` and ``eco/t48.patch``, the last of which holds the core-reset change, on an outline of its own (die 2,031.84 x 1,277.64 um).

The commit was cloned into an empty folder in the project's working area, where the locked limits are at hand, and built with ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15`` from an empty build folder, on an otherwise idle machine: 1 hour 55 minutes 48 seconds, at most 5.7 GB resident.
That rebuilt the 1.0 layout to GDS and ran its whole sign-off as a release run, wrote its views into ``build/handoff_1.0``, made the 1.1 copy and laid the ECO into the 1.0 database, wrote the 1.1 views into ``build/handoff_1.1`` and ran the ECO's whole sign-off, added the spare groups to the 1.1 database, wrote the 1.2 views into ``build/handoff_1.2`` and ran the spare layout's whole sign-off, wrote the 1.3 patch netlist, rewired the spares on the 1.2 database, wrote the mask change list and the 1.3 views into ``build/handoff`` and ran the 1.3 layout's whole sign-off, then made the derivative's copy, built it to GDS with its spare list, wrote its views into ``build/handoff_2.0`` and ran its whole sign-off, all five as release runs, and last ran the project's scripts on each of the five layouts.
Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist.
Each release run compared its figures with ``runs/signoff.csv`` and found all 21 within 2% (``PASS record 21 of 21 items passed`` in all five), and the lock check ran and passed in all five (two items in the 1.0 and derivative runs, whose configurations hold a limits file each, one in the others).

.. list-table:: Databases of the release run
   :header-rows: 1

   * - Layout
     - DEF sha256
     - GDS sha256
     - Same as
   * - 1.0, ``build/flow/6_final``
     - 2c7451df
     - 7ab7a4f7
     - release 1.0's DEF and the GDS of the 1.1 to 1.3 release runs
   * - 1.1, ``build/eco/clip_count/layout/6_final``
     - 0475a7b6
     - a3169d35
     - release 1.1's DEF and GDS
   * - 1.2, ``build/spares/layout/6_final``
     - 38edeb53
     - fa755a2e
     - release 1.2's DEF and GDS
   * - 1.3, ``build/read_clear/layout/6_final``
     - dbd477d1
     - ab1da5b2
     - release 1.3's DEF and GDS
   * - 2.0, ``build/t48/flow/6_final``
     - 00e24f6b
     - 484263d6
     - the DEF and GDS of the recorded run ``signoff_t48`` (commit 453647d), with the same synthesized netlist (sha256 bdaa7f53)

The 1.3 spare list with its states (sha256 a53b75dc) equals release 1.3's, and the mask change list compares the same two GDS (fa755a2e and ab1da5b2).
The derivative's spare list holds 1,677 spare cells, none used.

Hand-off views
==============

Every manifest was signed (``signed off: yes``) by its own run's verdict at a clean tree of commit b8cfdc6, with no hand step between the runs and the signing; ``make handoff-sign-record-fails`` passed on each layout, so a run table holding the run's own record signs, and one holding another configuration's row or an unmeasured value does not.

.. list-table:: Manifests of the release run
   :header-rows: 1

   * - Views
     - Release
     - Names
     - Verdict
   * - ``build/handoff_1.0``
     - 1.0
     - no patch
     - SIGNOFF PASS loop_canceller: 30 passed
   * - ``build/handoff_1.1``
     - 1.1
     - ``eco/clip_count.patch``
     - SIGNOFF PASS loop_canceller_clip_count: 31 passed
   * - ``build/handoff_1.2``
     - 1.2
     - ``eco/clip_count.patch``, bases 1.1 (DEF 0475a7b6) and 1.0 (DEF 2c7451df)
     - SIGNOFF PASS loop_canceller_spares: 31 passed
   * - ``build/handoff``
     - 1.3
     - both 32-tap patches, bases 1.2 (DEF 38edeb53), 1.1 and 1.0
     - SIGNOFF PASS loop_canceller_read_clear: 31 passed
   * - ``build/handoff_2.0``
     - 2.0
     - the three patches (``eco/clip_count.patch`` 865e25d0, ``eco/read_clear.patch`` 1d3dc3ec, ``eco/t48.patch`` 92fcf6c9)
     - SIGNOFF PASS loop_canceller_t48: 30 passed

The views of release 2.0 in ``build/handoff_2.0``, all named ``loop_canceller_t48``: GDS (484263d6, the signed GDS), LEF with antenna data (0521d583), netlist (220fc538), SPEF at slow (497f5b67) and fast (c9d3d040), Liberty at slow (365655d9) and fast (d1c71ec1), SDC of ``func`` (dfcb5681) and ``shift`` (ed6d035d), and the spare list (ed6a14bc), with the manifest.
The hand-off timing against sign-off was within 0.061 ns for every mode, corner and check (the removal check at slow in ``func``) and within 0.020 ns for every port group (the core scan inputs at slow), against tolerances of 2% of each clock's period (0.150 ns for ``core_clk``, 0.800 ns in ``shift``, 0.400 ns for the AHB ports); these repeat the recording run's figures.

Sign-off of the derivative
==========================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  crossings    10 of 10 items passed, 135 s
   PASS  macros       11 of 11 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 171 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  corners      12 of 12 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 343 s
   PASS  sdc          21 of 21 items passed, 349 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  lvs          11 of 11 items passed, 703 s
   PASS  power        4 of 4 items passed, 727 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  gatesim      24 of 24 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  rtl          7 of 7 items passed, 940 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller_t48: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the die area of the fixed outline (2,595,960 um2 against 2,595,500 to 2,596,500).
Figures of the derivative's run, the same as those of ``signoff_t48``: setup +0.778 ns at slow in ``func`` (typical +2.084, fast +2.557) and +1.557 ns in ``shift``, hold +0.225 / +0.098 ns, tap update 89,920 of 91,856 cycles (margin 1,936), 35,833 cells by sign-off's count, cell area 0.808 mm2, 3.28 m of wire, 51.55 mW, 37,228 timed endpoints.

The 32-tap runs ended ``SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (1.0, 741 s), ``SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults`` (1.1, 893 s), ``SIGNOFF PASS loop_canceller_spares: 31 passed; not applicable: rebuilt, levels, faults`` (1.2, 879 s) and ``SIGNOFF PASS loop_canceller_read_clear: 31 passed; not applicable: rebuilt, levels, faults`` (1.3, 748 s); the derivative's took 940 s.
Their figures repeat the release 1.3 run's: setup +0.142, +0.145, +0.145 and +0.145 ns, fast hold +0.096, +0.079, +0.079 and +0.074 ns, and 43.76, 44.01, 44.02 and 44.04 mW for 1.0, 1.1, 1.2 and 1.3.
This was the first whole run of the 32-tap configurations since their modes and slave crossing moved into ``signoff/loop_canceller.t32.toml``, which all four include; each gave the checks and figures of release 1.3.

Project's scripts
=================

.. code-block:: text

   scripts on the 1.0 layout          18 passed, 0 failed
   scripts on the clip_count layout   18 passed, 0 failed
   scripts on the spare layout        19 passed, 0 failed
   scripts on the read_clear layout   20 passed, 0 failed
   scripts on the 48-tap layout       19 passed, 0 failed

On the 48-tap layout:

.. code-block:: text

   signoff                SIGNOFF PASS loop_canceller_t48: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff-sign           pass
   handoff-sign-fails     pass
   handoff-timing         pass
   handoff-timing-fails   pass
   handoff-antenna-fails  pass
   check-floorplan-final  pass
   scan-shift             pass
   four-state             pass
   route-ratio            pass
   clock-report           pass
   clock-report-fails     pass
   reset-trunk            pass
   reset-trunk-fails      pass
   ir-straps              pass
   ir-straps-fails        pass
   pin-table-check        pass
   pin-table-fails        pass
   spare-reach            pass
   19 passed, 0 failed

The scripts' figures on the derivative repeat those of ``t48.rst``: nine chains of 733 or 734 flops on ``core_clk`` and 101 on ``hclk`` shifted in 1,532 cycles, with the 86 spare flops off the chains; window-to-lane and reduction nets at 1.066 and 1.097 times their half-perimeter; a drop of 0.209% (VDD) and 0.264% (VSS) fed only where the chip's straps cross; the pin table of ``doc/pins_t48.rst`` unchanged; every placed cell within 249.8 um of a free spare of each kind, and no tie net above eight loads.
On the 32-tap layouts they repeat ``release_1.3.rst``.

What went unchecked
===================

What the recorded runs left out holds here too (``t48.rst``, ``read_clear.rst``, ``spares.rst``, ``eco_clip_count.rst``, ``signoff_release.rst``): density rules, the inside of the kit's SRAMs, glitch power, the rtl check's compare points left to random simulation, and the typical corner path by path.
``make t48-reset-paths`` (the timing of the core-reset crossings on the derivative's layout), the request monitor's bad input (``make bench-reset-request-fails``, in CI) and the bad inputs that need a routed 32-tap layout (``make rc-patch-fails``, ``make mask-changes-fails``) are not part of ``make signoff``; their last results are in ``t48.rst`` and ``read_clear.rst``.
The release run built the views from the same DEF as the recording run but does not compare the view files with that run's, whose build folder is gone; the GDS and the synthesized netlist carry the same sums.
