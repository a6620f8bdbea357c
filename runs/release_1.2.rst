===========
Release 1.2
===========

Release 1.2 is commit 90a926c, which is what a chip team checks out.
It is release 1.1 (commit b37c41b) with 37 groups of spare cells added to its signed layout (``spares.rst``); its function, RTL, synthesized netlist, pins, outline, placement and clock tree are those of 1.1.

The commit was cloned into an empty folder in the project's working area, where the locked limits are at hand, and built with ``make signoff SIGNOFF_FLAGS=--release`` (75 minutes on the shared machine).
That rebuilt the 1.0 layout to GDS and ran its whole sign-off as a release run, wrote its views into ``build/handoff_1.0``, made and synthesized the patched copy, laid the ECO into the 1.0 database, wrote the 1.1 views into ``build/handoff_1.1`` and ran the ECO's whole sign-off, planned the spare groups and added them to the 1.1 database, wrote the 1.2 views with the spare list into ``build/handoff`` and ran the spare layout's whole sign-off, all three as release runs, and then ran the project's scripts on each layout.
Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist.
Each release run compared its figures with ``runs/signoff.csv`` and found all 21 within 2%.

.. list-table:: Databases of the release run
   :header-rows: 1

   * - Layout
     - DEF sha256
     - GDS sha256
     - Same as
   * - 1.0, ``build/flow/6_final``
     - 2c7451df
     - 7ab7a4f7
     - release 1.0's DEF and the GDS of release 1.1's run
   * - 1.1, ``build/eco/clip_count/layout/6_final``
     - 0475a7b6
     - a3169d35
     - release 1.1's DEF and GDS
   * - 1.2, ``build/spares/layout/6_final``
     - 38edeb53
     - fa755a2e
     - the DEF and GDS of the recorded run ``signoff_spares`` and of every spare build in the working area

The spare list (sha256 7f4321d1) equals the working area's.
The views of 1.2 in ``build/handoff`` have the same sums as those that the working area wrote from the same DEF, and the views of 1.1 in ``build/handoff_1.1`` the same sums as the 1.1 views of the working area before this release.
Each manifest was signed (``signed off: yes``) by its own run's verdict at a clean tree; the 1.2 manifest names release 1.2, the ECO patch and the bases 1.1 (DEF 0475a7b6) and 1.0 (DEF 2c7451df).

Sign-off of the spare layout
============================

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  crossings    9 of 9 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       8 of 8 items passed, 208 s
   PASS  placement    3 of 3 items passed, 308 s
   PASS  routing      6 of 6 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        39 of 39 items passed, 439 s
   PASS  corners      12 of 12 items passed, 439 s
   PASS  macros       11 of 11 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 567 s
   PASS  drc          3 of 3 items passed, 622 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  coverage     3 of 3 items passed, 699 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  clocks       16 of 16 items passed, 816 s
   PASS  constrained  19 of 19 items passed, 816 s
   PASS  exceptions   3 of 3 items passed, 816 s
   PASS  sdc          21 of 21 items passed, 817 s
   PASS  rtl          7 of 7 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1074 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller_spares: 31 passed; not applicable: rebuilt, levels, faults

The 1.0 run ended ``SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and the ECO's ``SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults``; the lock check ran and passed in all three runs.
Figures of the spare run: setup +0.145 ns at slow, hold +0.218 / +0.079 ns, 44.02 mW, cell area 678,230 um2, wire 3,073,600 um, 1,147 cells added by sign-off's count (1,184 by the stage's), 461 nets rerouted, no 1.1 cell moved, resized or removed.
As in the recorded runs, density rules were not checked, and the rtl checks rested 223 compare points of the echo filter's lane products on 20,000 random cycles rather than a proof; equivalence with the synthesized netlist was a full proof in all three.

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

The figures of the scripts on the spare layout repeat those of ``spares.rst``: scan coverage with the 74 spare flops excused, the nine chains of 1.1 measured by the shift, the drop at the chip's straps 0.228% and 0.235%, the pin table unchanged at 428 signal pins, and the reach report's largest distance 247.7 um.

What went unchecked
===================

What the recorded runs left out holds here too (``spares.rst``, ``eco_clip_count.rst``, ``signoff_release.rst``): density rules, the inside of the kit's SRAMs, glitch power, and the rtl check's compare points left to random simulation.
The metal-only trial is not part of the release run (``spares.rst``).
