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
