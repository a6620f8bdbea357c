====
Runs
====

One row per run that decided something.
WNS, TNS and hold are at the slow corner in mode ``func`` unless noted, in ns.
Area is the core area in mm2.
The commit is the one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold (slow / fast)
     - Overflow
     - DRC
     - Area
   * - synthesis at 32, 48 and 64 taps
     - :doc:`synthesis_taps`
     - synthesis
     - -0.13 / -0.13 / +0.002
     -
     -
     -
     -
     -
   * - 48 taps, echo filter and intake boxes
     - :doc:`placement_trials`
     - detailed placement
     - -0.048
     - -0.28
     - -0.37 / -0.16
     - not read
     -
     - 2.46
   * - 32 taps, first placement
     - :doc:`placement_trials`
     - detailed placement
     - -1.594
     - -22.7
     - not read
     - not read
     -
     - 2.23
   * - 32 taps, repair and SRAM capture boxes (commit db7d806)
     - :doc:`placement_trials`
     - detailed placement
     - +0.983
     - 0
     - -0.295 / -0.131
     - 0.098 (placement)
     -
     - 2.23
   * - clock trees and routing, first layout to GDS
     - :doc:`clock_route`
     - ECO, GDS
     - +0.454
     - 0
     - +0.266 / +0.099
     - 42 tracks (global route)
     - 0
     - 2.23
   * - first whole sign-off (commit 7725e2d)
     - :doc:`signoff_first`
     - sign-off, stopped in DRC
     - +0.385
     - 0
     - +0.247 / +0.083
     -
     - 0 of the finished rule sets
     - 2.23
   * - final layout and whole sign-off (commit 092ca29)
     - :doc:`signoff_final`
     - sign-off
     - +0.040
     - 0
     - +0.290 / +0.073
     - not read
     - 0
     - 2.23

