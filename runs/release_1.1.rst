===========
Release 1.1
===========

Release 1.1 is commit b37c41b, which is what a chip team checks out; it was tagged ``v1.1`` in the working copy, and a tag made there may not reach the landed history.
It is release 1.0 (commit 45ddef5) with the status register ``CLIP_COUNT`` laid into the signed 1.0 layout as the functional ECO ``clip_count`` (``eco_clip_count.rst``).

The commit was cloned into an empty folder in the project's working area, where the locked limits are at hand, and built with ``make signoff SIGNOFF_FLAGS=--release`` (51 minutes on the shared machine).
That rebuilt the 1.0 layout to GDS and ran its whole sign-off as a release run, wrote its views into ``build/handoff_1.0``, made the patched copy, synthesized it, laid the ECO into the 1.0 database, wrote the 1.1 views into ``build/handoff``, ran the ECO's whole sign-off as a release run, and ran the project's scripts on each layout.
Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist.
Both release runs compared their figures with ``runs/signoff.csv`` and found all 21 of each within 2%.

.. list-table:: Databases of the release run
   :header-rows: 1

   * - Layout
     - DEF sha256
     - GDS sha256
     - Same as
   * - 1.0, ``build/flow/6_final``
     - 2c7451df
     - 7ab7a4f7
     - the DEF of release 1.0 and of the run ``signoff_release``; the GDS of every write since it has no time stamps
   * - 1.1, ``build/eco/clip_count/layout/6_final``
     - 0475a7b6
     - a3169d35
     - the DEF and GDS of the recorded run ``signoff_clip_count`` and of every ECO build in the working area

Sign-off of the 1.0 layout
==========================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  placement    3 of 3 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  corners      12 of 12 items passed, 231 s
   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        39 of 39 items passed, 231 s
   PASS  bench        16 of 16 items passed, 249 s
   PASS  macros       11 of 11 items passed, 303 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  lvs          11 of 11 items passed, 503 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 678 s
   PASS  constrained  19 of 19 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 678 s
   PASS  sdc          21 of 21 items passed, 679 s
   PASS  drc          3 of 3 items passed, 741 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  rtl          7 of 7 items passed, 979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO
===================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  crossings    9 of 9 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  bench        16 of 16 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 435 s
   PASS  macros       11 of 11 items passed, 514 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  electrical   19 of 19 items passed, 563 s
   PASS  corners      12 of 12 items passed, 566 s
   PASS  slack        39 of 39 items passed, 566 s
   PASS  lvs          11 of 11 items passed, 576 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  drc          3 of 3 items passed, 699 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 728 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  sdc          21 of 21 items passed, 729 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  rtl          7 of 7 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1059 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran and passed in both runs (two items for the 1.0 configuration, one for the ECO's).
Figures of the ECO run: setup +0.145 ns at slow (typical +1.647, fast +2.293), hold +0.218 / +0.079 ns, shift setup +1.287 ns, 44.01 mW, 30,123 cells synthesized, 360 cells added, 123 removed, 949 nets rerouted, no 1.0 cell moved or resized.
Figures of the 1.0 run: setup +0.142 ns, hold +0.218 / +0.096 ns, 43.76 mW, 30,048 cells, as recorded in ``signoff_release``.
Both runs noted that density rules were not checked, and their rtl checks rested 223 compare points of the echo filter's lane products on 20,000 random cycles rather than a proof (the 1.0 record had 199); equivalence with the synthesized netlist was a full proof in both.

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

On the ECO layout the scan shift ran 1,306 shift cycles through chains of 616, 615, 617, 614, 620, 620, 621, 615 and 100 flops, each measured at its length; the 1.0 layout's ran 1,298 cycles.
The hand-off views of each layout were within 0.079 ns (1.1) and 0.074 ns (1.0) of their run in every mode and corner; route ratio 1.078 and 1.114 on both; reset trunk coupling worst 0.572 and mean 0.292 on the ECO; drop at the chip's straps 0.228% and 0.235% on the ECO.

Hand-off views
==============

The manifest that the ECO's run signed, beside the 1.1 views in ``build/handoff``:

.. code-block:: text

   loop_canceller hand-off views
   
   signed off: yes
   commit: b37c41b0dc4519bfbdc9f8b14211c4b1ae65fed9
   tree: clean
   written: 2026-12-20T11:11:41Z
   built from: build/eco/clip_count/layout/6_final.def
   release: 1.1
   eco: eco/clip_count.patch sha256 865e25d0b33a8c2a44d5ae4bd14e9664d346b8d2747c5f4ce722a61c0fccd625
   configuration: signoff/loop_canceller_clip_count.toml
   sign-off run: build/scripts/clip_count/signoff/run.log
   sign-off report: build/signoff/loop_canceller_clip_count/report.json
   verdict: SIGNOFF PASS loop_canceller_clip_count: 31 passed; not applicable: rebuilt, levels, faults
   exit status: 0
   run date: 2026-12-20T11:29:22Z
   signed: 2026-12-20T11:34:44Z
   
   database
   207d476e4e285e14cc68444baa7d95c234d53d1cb61ea622b009cc13c09ccea0  synth  build/eco/clip_count/synth/loop_canceller.v
   0475a7b6721ec7619dce2ec897d8919722bfaa67799983210eb473cf8f183ce3  def  build/eco/clip_count/layout/6_final.def
   a3169d35df331ca0102cc2aa378c089e20b742f8e35818c3f0d4dd33cfc6855d  gds  build/eco/clip_count/layout/6_final.gds
   2c7451dfa7f344817887c405c46835cd3996fac68e64ec5b338b8ba6009825a2  frozen.start  build/flow/6_final.def
   
   views
   a3169d35df331ca0102cc2aa378c089e20b742f8e35818c3f0d4dd33cfc6855d  loop_canceller.gds
   61897777e77124b95edc7b7e75079657a7cac65670ff574c334ddf779893ef7b  loop_canceller.lef
   6bca2cca3ff3932124d2dbba6c707586606640e75eb85a367715868fc772ccea  loop_canceller.v
   4408ba49bb7930f4e9f6e6198bb728b32d5fc0f69486c01bb2d1d3cd71ee293b  loop_canceller_fast.lib
   679d7d154a2efa2ffbe57a0b63e6e25b9102c8e4cdb69b041353a04b3525f777  loop_canceller_fast.spef
   c5da65fdf7c5d4d89095db95118309d05ac225574b8bf9c57634fc280ecfbf42  loop_canceller_func.sdc
   2171d48c19361af1c9e10517430c6c46821ef6c865d1e06c3d23ffd281ac14e4  loop_canceller_shift.sdc
   a03f9c576ea1579b54f519f9386c1358e2ecf021772217afd8a5ddc9c5f74bb3  loop_canceller_slow.lib
   325e171243e8b7b48b75f331f37f649db7cf448da4b29ccceb6052929f222b31  loop_canceller_slow.spef

Every view has the same sha256 as the views written in the working area from the same DEF before the release run, the GDS included, so the manifest proves the whole set.
The 1.0 views in ``build/handoff_1.0`` were signed by the 1.0 run in the same way, and repeat the 1.0 manifest of ``release_1.0.rst`` but for the GDS, which is now written without time stamps.

CI
==

CI (``.ci/run``, with an empty HOME) passed on the release commit in a clean clone: 17 passed, 0 failed, in 18.5 minutes with the release run sharing the machine.

Not checked
===========

What the recorded runs left out holds here too (``signoff_release.rst``, ``eco_clip_count.rst``): density rules, the inside of the kit's SRAMs, glitch power, and the rtl check's compare points left to random simulation.
The open items are listed in the README.
