===========
Release 1.3
===========

Release 1.3 is commit 4ad142f, which is what a chip team checks out.
It is release 1.2 (commit 90a926c) with the read-and-clear views ``CLIP_COUNT_RC`` and ``ERRORS_RC`` rewired from its spare cells in the metal and via layers alone (``read_clear.rst``); its pins, outline, placement, clock tree and base layers are those of 1.2.

The commit was cloned into an empty folder in the project's working area, where the locked limits are at hand, and built with ``make signoff SIGNOFF_FLAGS=--release`` (2 hours 14 minutes on the shared machine, with a CI run in another clone for its first 27 minutes).
That rebuilt the 1.0 layout to GDS and ran its whole sign-off as a release run, wrote its views into ``build/handoff_1.0``, made and synthesized the 1.1 copy, laid the ECO into the 1.0 database, wrote the 1.1 views into ``build/handoff_1.1`` and ran the ECO's whole sign-off, planned the spare groups and added them to the 1.1 database, wrote the 1.2 views into ``build/handoff_1.2`` and ran the spare layout's whole sign-off, then made and synthesized the 1.3 copy, wrote the patch netlist on the 1.2 final netlist, rewired the spares on the 1.2 database, wrote the mask change list and the 1.3 views into ``build/handoff`` and ran the 1.3 layout's whole sign-off, all four as release runs, and then ran the project's scripts on each layout.
Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist.
Each release run compared its figures with ``runs/signoff.csv`` and found all 21 within 2% (``PASS record 21 of 21`` in all four), and the lock check ran and passed in all four.

.. list-table:: Databases of the release run
   :header-rows: 1

   * - Layout
     - DEF sha256
     - GDS sha256
     - Same as
   * - 1.0, ``build/flow/6_final``
     - 2c7451df
     - 7ab7a4f7
     - release 1.0's DEF and the GDS of the 1.1 and 1.2 release runs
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
     - the DEF and GDS of the recorded run ``signoff_read_clear`` and of both working-area runs of the stage

The 1.3 stage again rerouted 262 nets with four released endpoints below the repair margins at the end.
The spare list with its states (sha256 a53b75dc) and the mask change list (table sha256 7c124ee0) equal the working area's.
Every view of 1.3 in ``build/handoff`` has the same sum as the view that the working area wrote from the same DEF; only the manifest differs, by its commit, dates and signature.
Each manifest was signed (``signed off: yes``) by its own run's verdict at a clean tree; the 1.3 manifest names release 1.3, both patches (``eco/clip_count.patch`` and ``eco/read_clear.patch``) and the bases 1.2 (DEF 38edeb53), 1.1 (DEF 0475a7b6) and 1.0 (DEF 2c7451df), and lists the spare list and the mask change list among the views.

Sign-off of the 1.3 layout
==========================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    3 of 3 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  crossings    9 of 9 items passed, 236 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  antenna      1 of 1 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  electrical   19 of 19 items passed, 532 s
   PASS  slack        39 of 39 items passed, 534 s
   PASS  corners      12 of 12 items passed, 534 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  lvs          11 of 11 items passed, 791 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  macros       11 of 11 items passed, 928 s
   PASS  clocks       16 of 16 items passed, 1024 s
   PASS  constrained  19 of 19 items passed, 1024 s
   PASS  exceptions   3 of 3 items passed, 1024 s
   PASS  sdc          21 of 21 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1048 s
   PASS  rtl          7 of 7 items passed, 1224 s
   PASS  gatesim      24 of 24 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller_read_clear: 31 passed; not applicable: rebuilt, levels, faults

The 1.0 run ended ``SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the ECO's ``SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults`` and the spare layout's ``SIGNOFF PASS loop_canceller_spares: 31 passed; not applicable: rebuilt, levels, faults``.
Figures of the 1.3 run, the same as those of ``signoff_read_clear``: setup +0.145 ns at slow in ``func`` and +0.461 ns in ``shift``, hold +0.215 / +0.074 ns, 44.04 mW, cell area 678,230 um2, wire 3,077,851 um, no cell added, removed, moved or resized, 290 nets rerouted, coverage 99.51% of lines and 98.35% of branches.
As in the recorded runs, density rules were not checked, and the rtl checks rested 223 compare points of the echo filter's lane products on 20,000 random cycles rather than a proof; equivalence with the synthesized netlist was a full proof in all four.

Project's scripts
=================

.. code-block:: text

   scripts on the 1.0 layout
   signoff                SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
   18 passed, 0 failed
   scripts on the clip_count layout
   signoff                SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults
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
   18 passed, 0 failed
   scripts on the spare layout
   signoff                SIGNOFF PASS loop_canceller_spares: 31 passed; not applicable: rebuilt, levels, faults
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
   scripts on the read_clear layout
   signoff                SIGNOFF PASS loop_canceller_read_clear: 31 passed; not applicable: rebuilt, levels, faults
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
   rc-paths               pass
   20 passed, 0 failed

The figures of the scripts on the 1.3 layout repeat those of ``read_clear.rst``: the 74 spare flops excused and no used spare flop, the nine chains of 1.1 measured by the shift, the drop at the chip's straps 0.228% and 0.235%, the pin table unchanged, the reach report's places beyond 250 um for the six kinds that the change used, and the read-data crossing in shift at +0.436 ns in the flow's figures.

What went unchecked
===================

What the recorded runs left out holds here too (``read_clear.rst``, ``spares.rst``, ``eco_clip_count.rst``, ``signoff_release.rst``): density rules, the inside of the kit's SRAMs, glitch power, the rtl check's compare points left to random simulation, and the new paths' typical corner path by path.
The bad inputs that need a routed layout outside ``make signoff`` (``make rc-patch-fails``, ``make mask-changes-fails``), the hand-written mutants (``make rc-hand-mutants``) and the metal-only trial of 1.2 are not part of the release run; their last results are in ``read_clear.rst`` and ``spares.rst``.
