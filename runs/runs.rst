====
Runs
====

One row per run that decided something, failed ones too.
WNS, TNS and hold are at the slow corner in mode ``func`` unless noted, in ns; hold is given at the slow and the fast corner.
Figures marked (flow) are the flow's own final stage report, the others are sign-off's or, before routing, the placement's.
Overflow is that of the last global route unless noted, and DRC the detailed router's count.
Area is the core area and, where recorded, the area of all cells with the SRAMs, in mm2.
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
     - -0.13 / -0.13 / +0.002 (estimate)
     - not reported by synthesis
     - n/a, no clock tree
     - n/a, not placed
     - n/a, not routed
     - logic 0.48 / 0.57 / 0.66
   * - 48 taps, echo filter and intake boxes
     - :doc:`placement_trials`
     - detailed placement
     - -0.048
     - -0.28
     - -0.37 / -0.16 (ideal clocks)
     - not recorded; trial scripts not kept
     - n/a, not routed
     - core 2.46
   * - 32 taps, first placement
     - :doc:`placement_trials`
     - detailed placement
     - -1.594
     - -22.7
     - not recorded; trial scripts not kept
     - not recorded; trial scripts not kept
     - n/a, not routed
     - core 2.23
   * - 32 taps, repair and SRAM capture boxes (commit db7d806)
     - :doc:`placement_trials`
     - detailed placement
     - +0.983
     - 0
     - -0.295 / -0.131 (ideal clocks)
     - 0.098 (global placement)
     - n/a, not routed
     - core 2.23
   * - clock trees and routing, first layout to GDS
     - :doc:`clock_route`
     - ECO, GDS
     - +0.454
     - 0
     - +0.266 / +0.099
     - 42 tracks (global route)
     - 0
     - core 2.23
   * - first whole sign-off (commit 7725e2d)
     - :doc:`signoff_first`
     - sign-off, stopped in DRC
     - +0.385
     - 0
     - +0.247 / +0.083
     - not recorded; layout scripts of that run were committed later
     - 0 in the finished rule sets
     - core 2.23
   * - final layout and whole sign-off (commit 092ca29)
     - :doc:`signoff_final`
     - sign-off
     - +0.040
     - 0
     - +0.290 / +0.073
     - 41 tracks on 39 edges (global route, read from a rebuild of 092ca29)
     - 0
     - core 2.23, cells 1.119
   * - reset-trunk rule (commit bb28ca6)
     - :doc:`reset_trunk`, :doc:`closure`
     - ECO, GDS
     - +0.246 (flow)
     - 0
     - +0.262 / +0.101 (flow)
     - 42 tracks on 40 edges
     - 0
     - core 2.23, cells 1.118
   * - AHB hold in the RTL (commit 9d6220d)
     - :doc:`closure`
     - ECO, GDS, sign-off slack
     - +0.074
     - 0
     - +0.203 / +0.065
     - 25 tracks on 18 edges
     - 0
     - core 2.23, cells 1.119
   * - flow extracts as sign-off does, failed
     - :doc:`closure`
     - ECO, GDS
     - -0.046 (flow)
     - -0.046
     - +0.174 / +0.100 (flow)
     - 25 tracks on 18 edges
     - 0
     - core 2.23, cells 1.119
   * - ECO setup margin and strong reset drivers
     - :doc:`closure`, :doc:`reset_trunk`
     - ECO, GDS
     - +0.191 (flow)
     - 0
     - +0.146 / +0.098 (flow)
     - 16 tracks on 13 edges
     - 0
     - core 2.23, cells 1.130
   * - branch repeaters in the reset tree (commit 19e803f)
     - :doc:`closure`, :doc:`reset_trunk`
     - ECO, GDS, sign-off slack
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges
     - 0
     - core 2.23, cells 1.129
   * - hand-off views against sign-off timing (layout of cb6b432)
     - :doc:`handoff_timing`
     - hand-off views
     - +0.040 (hand-off views -0.058)
     - 0
     - +0.290 / +0.073
     - 41 tracks on 39 edges (as 092ca29)
     - 0
     - core 2.23, cells 1.119
   * - static drop at the chip's straps (layout of cb6b432)
     - :doc:`ir_straps`
     - sign-off power and drop solve
     - +0.040
     - 0
     - +0.290 / +0.073
     - 41 tracks on 39 edges (as 092ca29)
     - 0
     - core 2.23, cells 1.119
   * - whole sign-off of release 1.0, recorded (commit c846f22)
     - :doc:`signoff_release`, :doc:`worst_paths`
     - sign-off
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges
     - 0
     - core 2.23, cells 1.129
   * - release run from a clean clone (commit 45ddef5, tag v1.0)
     - :doc:`release_1.0`
     - sign-off, release
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges (same DEF as above)
     - 0
     - core 2.23, cells 1.129
   * - ECO ``clip_count``, layout stage on the 1.0 database (commit 810f299; the same DEF from 7f351dd)
     - :doc:`eco_clip_count`
     - ECO to GDS
     - +0.156 (flow)
     - 0 (flow)
     - +0.221 / +0.076 (flow)
     - incremental route: 35 edges over by 41 tracks, all with free tracks
     - 0
     - core 2.23, cells 1.132
   * - ECO ``clip_count``, first whole sign-off (not recorded)
     - :doc:`eco_clip_count`
     - sign-off, failed only on its record: no row in runs/signoff.csv yet
     - +0.145
     - 0
     - +0.218 / +0.079
     - as above
     - 0
     - core 2.23, cells 1.132
   * - equiv of the ECO's configuration with the 1.0 DEF in place of the ECO's (one check)
     - :doc:`eco_clip_count`
     - sign-off equiv, failed as it must: 19 registers differ, 17 without partner
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``signoff_clip_count``, ECO recorded (commit 2b1818e)
     - :doc:`eco_clip_count`
     - sign-off, PASS, figures written to runs/signoff.csv
     - +0.145
     - 0
     - +0.218 / +0.079
     - as above
     - 0
     - core 2.23, cells 1.132
   * - release run from a clean clone (commit b37c41b), 1.0 configuration
     - :doc:`release_1.1`
     - sign-off, release
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges (the 1.0 DEF)
     - 0
     - core 2.23, cells 1.129
   * - release run from a clean clone (commit b37c41b), ECO ``clip_count``
     - :doc:`release_1.1`
     - sign-off, release
     - +0.145
     - 0
     - +0.218 / +0.079
     - as the ECO rows above (same DEF)
     - 0
     - core 2.23, cells 1.132
   * - spare layout, first sign-off (commit f955f20 with the configuration uncommitted)
     - :doc:`spares`
     - sign-off, FAIL (frozen: spare flops and clock gates counted as added; goals: cells_added 1,147 against 1,184)
     - +0.145
     - 0
     - +0.218 / +0.079
     - n/a, incremental route of the tie nets
     - 0
     - core 2.23, cells 1.150
   * - ``signoff_spares``, spares recorded (commit e866679)
     - :doc:`spares`
     - sign-off, PASS, figures written to runs/signoff.csv
     - +0.145
     - 0
     - +0.218 / +0.079
     - n/a, incremental route of the tie nets
     - 0
     - core 2.23, cells 1.150
   * - release run from a clean clone (commit 90a926c), 1.0 configuration
     - :doc:`release_1.2`
     - sign-off, release
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges (the 1.0 DEF)
     - 0
     - core 2.23, cells 1.129
   * - release run from a clean clone (commit 90a926c), ECO ``clip_count``
     - :doc:`release_1.2`
     - sign-off, release
     - +0.145
     - 0
     - +0.218 / +0.079
     - as the ECO rows above (same DEF)
     - 0
     - core 2.23, cells 1.132
   * - release run from a clean clone (commit 90a926c), spares
     - :doc:`release_1.2`
     - sign-off, release
     - +0.145
     - 0
     - +0.218 / +0.079
     - n/a, incremental route of the tie nets (same DEF as ``signoff_spares``)
     - 0
     - core 2.23, cells 1.150
   * - read-and-clear layout, first sign-off (commit ae21370, first patch netlist)
     - :doc:`read_clear`
     - sign-off, FAIL (electrical: ``fanout11795/X`` at 9 loads, at most 8)
     - +0.145
     - 0
     - not recorded / +0.075
     - n/a, incremental route of 68 nets
     - 0
     - core 2.23, cells 1.150
   * - ``signoff_read_clear``, read-and-clear views recorded (commit 192457e)
     - :doc:`read_clear`
     - sign-off, PASS, figures written to runs/signoff.csv
     - +0.145
     - 0
     - +0.215 / +0.074
     - n/a, incremental route of 68 nets
     - 0
     - core 2.23, cells 1.150
   * - release run from a clean clone (commit 4ad142f), 1.0 configuration
     - :doc:`release_1.3`
     - sign-off, release
     - +0.142
     - 0
     - +0.218 / +0.096
     - 14 tracks on 13 edges (the 1.0 DEF)
     - 0
     - core 2.23, cells 1.129
   * - release run from a clean clone (commit 4ad142f), ECO ``clip_count``
     - :doc:`release_1.3`
     - sign-off, release
     - +0.145
     - 0
     - +0.218 / +0.079
     - as the ECO rows above (same DEF)
     - 0
     - core 2.23, cells 1.132
   * - release run from a clean clone (commit 4ad142f), spares
     - :doc:`release_1.3`
     - sign-off, release
     - +0.145
     - 0
     - +0.218 / +0.079
     - n/a, incremental route of the tie nets (same DEF as ``signoff_spares``)
     - 0
     - core 2.23, cells 1.150
   * - release run from a clean clone (commit 4ad142f), read-and-clear views
     - :doc:`release_1.3`
     - sign-off, release
     - +0.145
     - 0
     - +0.215 / +0.074
     - n/a, incremental route of 68 nets (same DEF as ``signoff_read_clear``)
     - 0
     - core 2.23, cells 1.150
   * - synthesis at 48 taps with the 1.3 function (commit 43b74d8 sources)
     - :doc:`t48`
     - synthesis, 35,738 cells
     - -2.49 (estimate by fan-out, before repair)
     - -2,843 (estimate)
     - n/a, no clock tree
     - n/a, not placed
     - n/a
     - cells 1.047
   * - rebuild of commit 6b2ce3e from an empty build folder (1.0 to 1.3)
     - :doc:`t48`
     - GDS of all four released layouts, DEFs as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
   * - derivative spare plan on the placed layout, 12 groups for reach allowed (working area)
     - :doc:`t48`
     - placement, FAIL (reach bound above 250 um after 12 added groups)
     - +1.043 (placed)
     - 0
     - -0.344 / -0.152 (before repair)
     - n/a
     - n/a
     - core 2.52
   * - derivative spare plan, 24 groups for reach allowed (working area)
     - :doc:`t48`
     - placement, FAIL (reach bound 258.3 um after 24 added groups)
     - +1.043 (placed)
     - 0
     - -0.344 / -0.152 (before repair)
     - n/a
     - n/a
     - core 2.52
   * - derivative first full pass, flow (working area, commit 0a4ebaa flow)
     - :doc:`t48`
     - GDS, 50 spare groups at placement
     - +0.380 (flow); +1.043 placed
     - 0
     - +0.257 / +0.079 (flow)
     - 197 tracks on 178 edges
     - 0
     - core 2.52, cells 1.299
   * - derivative first whole sign-off run (working area, figures written to runs/signoff.csv)
     - :doc:`t48`
     - sign-off, PASS
     - +0.480
     - 0
     - +0.252 / +0.075
     - as the row above (same DEF)
     - 0
     - core 2.52, cells 1.299
   * - ``signoff_t48``, derivative recorded, clean clone of commit 8293ff5 (frozen RTL of 43b74d8)
     - :doc:`t48`
     - sign-off, PASS, figures written to runs/signoff.csv; 19 scripts passed
     - +0.480
     - 0
     - +0.252 / +0.075
     - 197 tracks on 178 edges (same DEF as the first pass, aece8843)
     - 0
     - core 2.52, cells 1.299
   * - derivative trials of the outline settings with the first pass's netlist, placement to detailed route, four layout threads (working area)
     - :doc:`t48`
     - detailed route; overflow 36 (boxes below the north channel and ties in the capture boxes), 31 (with density 0.50), 5 (table at the west), 2 (corridor), 6 (scan pairs), 0 (tap padding)
     - +0.303 to +0.437 (flow, route)
     - 0
     - n/a, route stage only
     - 36 down to 0 tracks
     - 0
     - core 2.52
   * - derivative with the lanes side by side in lane boxes, against the adopted settings (first pass's netlist)
     - :doc:`t48`
     - GDS, rejected (68 tracks against 0, final +0.455 against +0.826)
     - +0.455 (flow); +0.878 placed
     - 0
     - n/a
     - 68 tracks on 62 edges
     - 0
     - core 2.52
   * - derivative with the core-reset change on the first pass's settings (working area)
     - :doc:`t48`
     - GDS; placed +0.684, final -0.070 (flow)
     - -0.070 (flow)
     - -0.160 (flow)
     - +0.124 / +0.096 (flow)
     - 199 tracks on 175 edges
     - 0
     - core 2.52
   * - derivative with the core-reset change and the outline settings at placement density 0.50 (working area)
     - :doc:`t48`
     - GDS, 21 tracks among the taps of lanes 0 and 1
     - +0.722 (flow)
     - 0
     - +0.285 / +0.100 (flow)
     - 21 tracks on Metal2 and Metal4
     - 0
     - core 2.52
   * - three of six trials on that netlist (tap padding of four sites, density 0.48, router adjustment 0.45 on Metal2 and 0.10 on Metal4; density 0.46 left 2 tracks, density 0.48 with lower adjustments none)
     - :doc:`t48`
     - detailed route; density 0.48 kept
     - +0.688 / +0.724 / +0.509 (flow, route)
     - 0
     - +0.026 / +0.180 / +0.104 at slow (flow, route)
     - 16 / 0 / 1 tracks
     - 0
     - core 2.52
   * - rebuild of commit 14d1b3f from an empty build folder (1.0 to 1.3), clean clone
     - :doc:`t48`
     - GDS of all four released layouts, DEFs as recorded (2c7451df, 0475a7b6, 38edeb53, dbd477d1)
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
   * - derivative closure, partial sign-off (crossings, slack, exceptions, sdc) in the working area
     - :doc:`t48`
     - crossings and slack FAIL with the checkout's constraints and the 32-tap slave crossing; PASS once the derivative reads its copy's constraints
     - +0.778
     - 0
     - +0.225 / +0.098
     - 0
     - 0
     - core 2.52
   * - ``signoff_t48``, derivative closure recorded, clean clone of commit 453647d
     - :doc:`t48`
     - sign-off, PASS under the full locked limits (die-area goal included), figures written to runs/signoff.csv; views signed in the same clone; 18 scripts passed, the pin table passed at 14d1b3f
     - +0.778
     - 0
     - +0.225 / +0.098
     - 0
     - 0
     - core 2.52, cells 1.280
   * - CI (``make ci``), clean clone of commit 14d1b3f
     - :doc:`t48`
     - 23 passed, ``bench-fails`` FAIL: two makes raced on the 1.3 copy's hash file when the benches of the bad inputs ran side by side; 26 min 1 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI (``make ci``), clean clone of commit cb1f01e, copies made first and hash files written through files of each make's own
     - :doc:`t48`
     - 24 passed, 0 failed, 28 min 41 s on an otherwise idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release run from a clean clone (commit b8cfdc6), 1.0
     - :doc:`release_2.0`
     - PASS, record 21 of 21; DEF 2c7451df and GDS 7ab7a4f7 as released; 18 scripts passed
     - +0.142
     - 0
     - +0.218 / +0.096
     - as the 1.0 rows above (same DEF)
     - 0
     - core 2.23, cells 1.129
   * - release run from a clean clone (commit b8cfdc6), ECO ``clip_count``
     - :doc:`release_2.0`
     - PASS, record 21 of 21; DEF 0475a7b6 and GDS a3169d35 as released; 18 scripts passed
     - +0.145
     - 0
     - +0.218 / +0.079
     - as the ECO rows above (same DEF)
     - 0
     - core 2.23, cells 1.132
   * - release run from a clean clone (commit b8cfdc6), spares
     - :doc:`release_2.0`
     - PASS, record 21 of 21; DEF 38edeb53 and GDS fa755a2e as released; 19 scripts passed
     - +0.145
     - 0
     - +0.218 / +0.079
     - n/a, incremental route of the tie nets (same DEF as ``signoff_spares``)
     - 0
     - core 2.23, cells 1.150
   * - release run from a clean clone (commit b8cfdc6), read-and-clear views
     - :doc:`release_2.0`
     - PASS, record 21 of 21; DEF dbd477d1 and GDS ab1da5b2 as released; 20 scripts passed
     - +0.145
     - 0
     - +0.215 / +0.074
     - n/a, incremental route of 68 nets (same DEF as ``signoff_read_clear``)
     - 0
     - core 2.23, cells 1.150
   * - release run from a clean clone (commit b8cfdc6), 48-tap derivative
     - :doc:`release_2.0`
     - PASS under the full locked limits, record 21 of 21; DEF 00e24f6b and GDS 484263d6 as recorded; views signed; 19 scripts passed; whole release run 1 h 55 min 48 s at 15 sign-off jobs
     - +0.778
     - 0
     - +0.225 / +0.098
     - 0
     - 0
     - core 2.52, cells 1.280
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 5df07b5, with ``congestion-picture-fails``
     - :doc:`release_2.0`
     - 25 passed, 0 failed, 18 min 58 s on an otherwise idle machine, after the release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2.1 study, unchanged RTL at 6.0 ns on 2.0's outline, SRAM lead 0.7 ns (commit cb119c8)
     - :doc:`t48_166`
     - placement with spares; early sign-off run PARTIAL, its four checks passed
     - +0.068 (placed, ideal clocks)
     - 0
     - +0.298 / +0.092 (ideal clocks)
     - n/a, not routed
     - n/a, not routed
     - core 2.52, cells 1.223 (design area at placement)
   * - rebuild of 1.0 to 1.3 and 2.0 from an empty build folder with the placement lead option (commit cb119c8)
     - :doc:`t48_166`
     - GDS of all five; every DEF and GDS as recorded
     - n/a, not timed
     - n/a
     - n/a
     - as recorded
     - as recorded
     - as recorded
   * - 2.1 testbench at 7.5 and 6.0 ns on the 2.0 RTL (commit e1a0462)
     - :doc:`t48_166`
     - twelve runs pass at both periods in RTL and on the synthesized netlist; coverage and mutants equal at both; every bad input fails at both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit a07186f, with the grade's every bad input at 6.0 ns
     - :doc:`t48_166`
     - 27 passed, 0 failed, 49 min 10 s: over the 30 minutes, so the grade's injected errors and hand mutants and the released benches' bad inputs left CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 5c5d1a9
     - :doc:`t48_166`
     - 26 passed, 0 failed, 24 min 48 s on an otherwise idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 1.3.1 and 2.0.1 first layouts, new runs of the mended copies (commit fb6268a, before the final stage's chain removal)
     - :doc:`fix`
     - GDS; preview sign-off of 1.3.1 FAIL on electrical (bank 1 ``A_DOUT[35]`` 83.3 fF of 64) and on the bench's dropped carriers placed a cycle early
     - +0.451 / +0.308 (flow)
     - 0
     - +0.227 / +0.101 and +0.288 / +0.104 (flow)
     - 35 / 0
     - 0 / 0
     - core 2.23 / 2.52
   * - 1.3.1 with the north channel, recorded (clean clone of commit 44a1d94)
     - :doc:`fix`
     - sign-off PASS (setup +0.305, hold +0.219 / +0.098, 43.28 mW); scripts 16 passed, 3 failed: the pin table (pins moved by up to 20 um), the floorplan check's starting utilization, the record case of the manifest's bad inputs
     - +0.305
     - 0
     - +0.219 / +0.098
     - 1
     - 0
     - core 2.23
   * - ``signoff_fix``, release 1.3.1 recorded with the released pins (clean clone of commit de538fc)
     - :doc:`fix`
     - sign-off PASS, figures written to runs/signoff.csv, views signed; scripts 17 passed, 2 failed (the floorplan check's starting utilization, listed; the record case, which passed once the rows were committed)
     - +0.228
     - 0
     - +0.145 / +0.095
     - 0
     - 0
     - core 2.23, cells 0.675
   * - ``signoff_t48_fix``, release 2.0.1 recorded with the released pins (clean clone of commit 29c1c3d)
     - :doc:`fix`
     - sign-off PASS, figures written to runs/signoff.csv, views signed; scripts 17 passed, 2 failed (the record case, which needs the rows committed, and the pin table, whose check compared a header naming the 2.0.1 LEF; both passed with the rows committed and the 2.0 LEF named, the pins being identical)
     - +0.214
     - 0
     - +0.274 / +0.096
     - 3
     - 0
     - core 2.52
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 29c1c3d, beside the recording run of 1.3.1 at 10 jobs
     - :doc:`fix`
     - 27 passed, 0 failed, 35 min 18 s on a loaded machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 91ae4f9
     - :doc:`fix`
     - 27 passed, 0 failed, 30 min 38 s on an otherwise idle machine, 38 s over the 30 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=15``, clean clone of commit c5abb87, all seven layouts
     - :doc:`release_fix`
     - SIGNOFF PASS as a release run at all seven levels, every record check within 2%, every DEF and GDS as recorded; scripts passed on six layouts, on 1.3.1 18 of 19 (``check-floorplan-final``: starting utilization 0.473 against 0.46 plus or minus 0.01), so the run fails and releases 1.3.1 and 2.0.1 are not signed off; 1 h 42 min 35 s
     - +0.228 (1.3.1), +0.214 (2.0.1)
     - 0
     - +0.095 / +0.096 (worst hold, 1.3.1 / 2.0.1)
     - as recorded (same DEFs)
     - 0
     - core 2.23 / 2.52
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 2056c11
     - :doc:`release_fix`
     - 27 passed, 0 failed, 17 min 41 s, on the machine of the whole sign-off run, after it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make leakage-study`` at commit 94faadc, 63 closed-loop runs of the reference model at 32, 48 and 64 taps
     - :doc:`leakage`
     - model only: the residual echo ends from 30.2 dB above to 1.1 dB below the sum of L(d_t)^2; 39 of 45 runs at the leakage table's clearances end short of the figure named; 13.6 to 14.0 dB below a 0.35 echo at P = 6800; 2 min 12 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI (``.ci/run`` with an empty ``HOME``), clean clone of commit 10553f2
     - :doc:`leakage`
     - 27 passed, 0 failed, 26 min 48 s, with no other run on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
