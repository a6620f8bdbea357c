=====================================================
Release 2.0 48-tap derivative, first pass and closure
=====================================================

Release 2.0 is the block at 48 taps and three lanes, ``loop_canceller_t48``, with the function of release 1.3, on an outline of its own.
Its sources are the 1.3 sources with ``eco/t48.patch`` on top, in the copy ``build/t48/copy`` (``make t48-copy``), and it is built by the release 1.0 flow with the make variables of ``t48.mk``, the outline and boxes of ``flow/t48_outline.tcl`` and spare groups built in at placement.
The specification gives the derivation (``doc/specification.rst``, sections Release 2.0 48-tap derivative and Floorplan), and design review rows H1 to H5 say what covers each risk.

This is the record of the first full pass, from the first synthesis to the whole sign-off run, of the derivative's RTL freeze, and of its closure (section Closure), whose run of record ``signoff_t48`` on commit 453647d replaced the first pass's figures in ``runs/signoff.csv``.
The first layout and sign-off run came from the working area while the derivative's patch was still being completed; the run that the figures below come from, ``signoff_t48``, was made in a clean clone of commit 8293ff5, whose RTL is the frozen RTL of commit 43b74d8, and built the same DEF (sha256 aece8843).

The flow made general first
===========================

The top module, the tap count, the file list, the constraints folder, the build folder and the outline file became make variables in commit 6b2ce3e (synthesis script in 38b7cf0), with release 1.0's values as defaults.
A rebuild of that commit from an empty build folder (a separate work tree, 6 layout threads, 15 min 24 s on a loaded machine) gave the recorded DEFs of all four released layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF sha256, recorded
     - Rebuilt at 6b2ce3e
     - Rebuilt at 0a4ebaa
   * - 1.0
     - 2c7451df
     - 2c7451df
     - 2c7451df
   * - 1.1
     - 0475a7b6
     - 0475a7b6
     - 0475a7b6
   * - 1.2
     - 38edeb53
     - 38edeb53
     - 38edeb53
   * - 1.3
     - dbd477d1
     - dbd477d1
     - dbd477d1

Commit 0a4ebaa added what the derivative needs to the shared flow (spares at placement, the box check, planned spares in the outline's area), each inactive for the released layouts, and the working-area rebuild after it gave the same four DEFs.

Synthesis
=========

The first synthesis at 48 taps with the 1.3 function (``make t48-synth``, ``build/t48/flow/synth/results.txt``) gave 35,738 cells, 5,962 registers and 1,047,016 um2 with the six SRAMs, 12% above the planned 32,000 cells and within the ceiling of 64,000.
The 1.0 netlist of the same rebuild has 30,054 cells and 954,233 um2, and the 1.3 copy 30,234 cells.
The echo filter grows from 242,482 to 346,828 um2 at scan size (12,723 to 18,259 cells), and every other unit stays within 2,000 um2; the unit table is in the specification.
Sign-off counts 35,732 cells in the same netlist.

Outline
=======

Counted as release 1.0 counted it, the synthesized cells at their scan size are 662,064 um2, the 50 spare groups of 562.5 um2 that the plan places are 28,125 um2, and the SRAMs 471,699 um2.
At 46% starting utilization and 1.6:1 that gives a core of 2,007.84 x 1,254.96 um on the row and site grid, and with margins of 12.0 and 11.34 um a die of 2,031.84 x 1,277.64 um, 2,595,960 um2 (2.596 mm2), 13.0% above release 1.0's 2,296,954 um2.
The floorplan stage reads 0.461 starting utilization in that core.
The spare groups were first planned at 44; the plan placed 50, and the outline was derived again with 50 (the core came out the same on the grid).

Floorplan and placement
=======================

The twiddle table stands below the carrier bus band (lower-left corner at 602.9, 215.5 um), the solver's cells are placed around it, and the echo filter box runs from the east edge to x = 539.5 um, sized from the filter's cell area at 0.386, the density of the 1.0 box; the carrier intake box ends at x = 497.3 um.
No box covers a macro but the filter box over the delay line, and ``make t48-check-floorplan`` passes the placed layout and fails it with the table moved into the filter box::

   FAIL box echo_filter: covers u_tap_solver.u_twiddle_generator.u_twiddle_table.u_macro
   t48-check-floorplan: the check failed the box over the twiddle table, as it must

.. image:: t48_lanes.png
   :alt: placed 48-tap derivative: history banks along the north and south edges, the twiddle table below the carrier bus band, the delay line at the east edge; the registers of lanes 0, 1 and 2 in red, blue and yellow inside the echo filter box

The lanes are not given boxes of their own, and the placer interleaves them along the data flow: every lane's window registers lie by the delay line (centroids at x = 1,733, 1,691 and 1,507 um for lanes 0, 1 and 2), the taps in the middle of the box, and the products and lane sums in its west part beside the reduction and estimate registers (x = 644 to 701 um).
The plan's lanes side by side in the window's order, with the reduction at the middle lane, were not imposed; the routed window-to-lane and reduction nets average 1.082 and 1.089 times their half-perimeter over all three lanes.

Spares were built in at placement by the 1.2 rules: 50 groups of 39 cells (1,950 cells, 400 tie nets), 30 on the lattice, three in each of the register file and the AHB slave and the rest added for reach, with the reach bound at 250.0 um (``build/t48/flow/spare_plan/plan.log``).
The plan first failed with 12 and then 24 groups allowed for reach, because 36 of the 67 lattice nodes had fewer than 200 cells nearest and were dropped; with 100 cells as the threshold for a node and 24 groups for reach it closed.

Slack by stage
==============

Setup at the slow corner in mode ``func``, with scan flops, clock gates, 5% OCV and the clocks' uncertainty; the classes are those of the 100 worst endpoints of each stage (``scripts/stage_paths.tcl`` and ``scripts/path_classes.py`` on the stage's database, and ``scripts/worst_paths.tcl`` on sign-off's parasitics for the signed row).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold slow / fast (ns)
     - Worst classes (worst endpoint of each)
   * - Placement
     - +1.043
     - -0.344 / -0.152, before repair
     - solver multiply +1.043, lane multiply +1.044, tap write +1.075, lane reduction +1.095
   * - Clock tree
     - +0.611
     - +0.202 / +0.099
     - lane multiply +0.611, solver multiply +0.775, lane reduction +0.823, tap write +0.831
   * - Global route
     - +0.322
     - +0.061 / +0.034
     - (stage report only)
   * - Detailed route
     - +0.387
     - -0.042 / +0.010
     - tap update step shift +0.387, lane multiply +0.446, tap write +0.564, solver multiply +0.582
   * - Final (flow)
     - +0.380
     - +0.257 / +0.079
     - tap update step shift +0.380, lane multiply +0.435, SRAM input +0.468, tap write +0.554
   * - Sign-off
     - +0.480
     - +0.252 / +0.075
     - SRAM input +0.479, tap update step shift +0.488, lane multiply +0.519, tap write +0.605, solver multiply +0.667

Placed slack is +1.043 ns, above the +0.9 ns that design review H4 asks before the RTL freeze, so no path class needed an RTL change.
The loss from placement to sign-off is 0.56 ns, against 0.84 to 0.94 ns in release 1.0.
The worst signed path is a write into history bank 1 (``u_tap_solver.reading`` to ``A_DIN[53]``, 42 cells, 6.36 ns of data), whose capture clock comes 0.85 ns before its launch clock because the SRAMs are clocked early for their reads.
The step shift of the tap update, the worst class of release 1.0 at +0.141 ns, signs at +0.488 ns here.

First full pass
===============

Clock tree with the SRAMs clocked early, routing on ``Metal1`` to ``Metal5`` with the reset-trunk rule, fill and GDS (``make t48-layout``) took 2 min 24 s at 6 threads from the floorplan.
Global route left 197 tracks of overflow on 178 edges, detailed route 0 violations, and the final layout holds 49,616 cells besides fill (1,950 of them spares), 52% of the core.

The first whole run (``signoff run signoff/loop_canceller_t48.toml -j 8 --record`` in the working area) gave SIGNOFF PASS with 29 checks passed, however dirty it was allowed to be, and wrote the derivative's figures under ``loop_canceller_t48`` in ``runs/signoff.csv``.
Its bench read the copy while the workload's new placement was already in and the short core resets were not yet; the run in the clean clone replaced it.
Nothing failed, so nothing stands in ``signoff/pending`` and no class needed burning down.

The run of record, in a clean clone of commit 8293ff5 (``make t48-signoff SIGNOFF_FLAGS=--record``, 65 minutes from the layout to the scripts at 8 sign-off jobs), rebuilt the same DEF and GDS (sha256 95f72660) and gave SIGNOFF PASS with the same 19 figures, which is what ``runs/signoff.csv`` holds under ``loop_canceller_t48``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  bench        16 of 16 items passed, 357 s
   PASS  electrical   19 of 19 items passed, 359 s
   PASS  slack        39 of 39 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  power        4 of 4 items passed, 1181 s
   PASS  rtl          7 of 7 items passed, 1416 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  gatesim      24 of 24 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2449 s
   PASS  drc          3 of 3 items passed, 3182 s
   figures: bench_cycles_per_sample=16 bench_tap_update_cycles=89920 bench_taps=48 ... synth_cells=35732
     die_area_um2=2.596e+06 core_area_um2=2.5198e+06 cell_area_um2=8.2776e+05 wire_length_um=3.8946e+06
     power_mw=57.297 setup_slack_ns=0.47953 hold_slack_ns=0.074658 tap_update_margin_cycles=1936
   SIGNOFF PASS loop_canceller_t48: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (32 taps)
     - Release 2.0 first pass
   * - Setup, func, slow / typical / fast (ns)
     - +0.145 / +1.626 / +2.280
     - +0.480 / +2.014 / +2.523
   * - Hold, slow / typical / fast (ns)
     - +0.215 / not recorded / +0.074
     - +0.252 / +0.152 / +0.075
   * - Setup, shift, slow (ns)
     - +0.461
     - +0.988
   * - Tap update (cycles), limit
     - 59,953, 61,904
     - 89,920, 91,856
   * - Coverage, lines / branches
     - 99.5% / 98.3%
     - 99.9% / 98.7%
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Power, typical corner, workload (mW)
     - 44.04
     - 57.30
   * - Wire length (um)
     - 3,077,851
     - 3,894,630
   * - Drop, sign-off's own feed, VDD / VSS
     - not restated here
     - 0.146% / 0.172%

The two surviving mutants are those of release 1.0 (``runs/mutants.rst``).
Coverage rose with the short core resets, which reach the slave's ERROR branch in its LAUNCH state for the first time.

Project scripts
===============

``make t48-scripts`` ran the project's scripts on the derivative's layout with the views that ``make t48-handoff`` wrote into ``build/handoff_2.0``; in the clean clone all 19 passed once the manifest was signed (see below).

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the derivative
   * - Scan shift through the nine chains
     - 733, 733, 733, 732, 733, 733, 733, 732 and 100 flops, every bit out as shifted in (``SCAN PASS: 9 chains, 1530 shift cycles``); the 100 spare flops are off the chains
   * - Four-state run on the final netlist
     - no control output unknown after either reset
   * - Route ratio, all three lanes
     - window-to-lane 1.082, reduction 1.089 (limit 1.3)
   * - Clock report
     - ``core_clk`` at slow: 5,862 registers, insertion 2.031 ns, port registers within 0.147 ns of the mean (limit 0.5); ``hclk`` 100 registers
   * - Reset trunk
     - every trunk net has its rule; coupling over total capacitance worst 0.615, mean 0.311
   * - Drop at the chip's straps
     - 2.34 mV (0.195%) on VDD and 2.94 mV (0.245%) on VSS at 57.73 mW, share 0.5%
   * - Pin table
     - ``doc/pins_t48.rst`` matches the LEF (428 signal pins)
   * - Spare reach
     - PASS; one cell, ``input80`` at the west edge, lies 250.0 um from an ``o21ai_1`` and 252.4 um from a ``nand3_1``, no register beyond reach
   * - Hand-off timing against sign-off
     - every mode and corner within 0.100 ns (func setup at slow, +0.380 against +0.480), every port group within 0.026 ns; tolerance 0.150 ns
   * - Floorplan check on the routed layout, antenna areas, clock and reset-trunk bad inputs, drop with one strap per net, moved pin, signing refused for another database
     - pass, and each bad input failed as it must

Core reset across a refused view read
=====================================

The 1.3 record listed a case found by reading: a core reset of the minimum pulse ending before the AHB slave has withdrawn a view read that it refused.
``reset_core`` now sweeps 672 view reads against core resets of 4, 5 and 6 core cycles (30, 37.5 and 45 ns), with the reset's fall stepped across the request's hclk cycles and the core edges stepped against the withdrawing hclk edge down to 0.1 ns.
On the 1.3 RTL and on the derivative no read was performed after a refused one: 564 of the reads were refused, and in 294 the core saw the request after its release, but the slave had cleared the held address, direction and data with the request, so the core performed a read of ``CONFIG`` (word 0), which changes nothing.
No zero-delay simulation can produce the case, because the slave clears the request and the held fields in the same hclk edge, at most 60 ns after the reset's fall, and the core performs a request no earlier than five core edges after its release.
``make bench-reset-view-fails`` shows the test passing on the 1.3 bench and RTL and failing, with 147 errors, on an AHB slave that keeps the held fields through a core reset.

The case stays listed.
In the routed 1.3 layout the held fields reach the counters' select logic 2.14 to 5.49 ns after the withdrawing hclk edge at the slow corner, so when the core's performing edge comes less than about 3.9 ns after that edge (1.2 ns at the fast corner), the address can change inside the capture window and corrupt the count of ``ERRORS`` rather than restart it cleanly.
A core reset of six core cycles (45 ns) closes the case whatever the layout.
This was read from a timing query on the 1.3 layout, not simulated with delays.

Closure
=======

The first pass left four things short of a production hand-off: a core reset of the minimum length could let the core perform a request that the AHB slave had refused, global routing relied on detailed routing to clear 197 tracks of overflow, the lanes interleaved instead of lying side by side, and one port buffer lay 2.4 um beyond the spare reach.
The closure changed the derivative's RTL for the first (commit f9beb02), its outline settings for the second and the last (commit e155060), and kept the placed arrangement of the lanes.
The die-area goal joined the derivative's locked limits first (commit 0c3e3e7), and ``signoff lock`` passes on all five configurations.

Core reset change
-----------------

The specification now proves the rule without a layout figure (``doc/specification.rst``, section Core reset across a refused access): the slave's core-in-reset flag follows the core's released reset, the slave raises ``core_reset_withdrawn`` in the edge that clears a refused request, and the register file performs nothing after a core reset until that flag has passed its two-flop synchronizer and one more flop.
``hclk`` must run through a core reset, which the integration notes state.

``reset_core`` in the derivative's testbench now sweeps 1,008 short core resets, 672 across view reads and 336 across refused ``TWIDDLE`` writes, with resets of 4, 5 and 6 core cycles and the phase stepped down to 0.1 ns.
Its request monitor (``tb/tb_request_probe.sv``, bound into the design and left out of sign-off's bench, whose gate-level runs have no such names) fails any perform of a request that rose before the core's latest release or was already withdrawn.
``make bench-reset-request-fails`` runs it on the 1.3 RTL and on the derivative:

.. code-block:: text

   1.3 RTL  ERROR core 43414 (325702.7 ns): the core performed a request raised 7.10 ns before its release
            (request at 325673.10 ns, release at 325680.20 ns) in the CLIP_COUNT_RC read with a core reset of
            4 cycles sampled at A + 3, 6.60 ns into its hclk cycle, core edges 2.10 ns after the withdrawal edge (W = 8)
            short core resets across view reads and TWIDDLE writes: 1008 accesses, 846 refused, 666 raised the
            request, 600 with it high at the core's release and withdrawn 0.40 to 22.40 ns after it
            request monitor: 600 requests high at a core release in the run, 423 performed after rising before
            the release, 18 performed after their withdrawal
   2.0 RTL  request monitor: 600 requests high at a core release in the run, 0 performed after rising before
            the release, 0 performed after their withdrawal
            BENCH PASS

The monitor's 441 errors are all the 1.3 run's errors; the derivative's twelve runs pass with it compiled in.
The derivative's bench also moved two release-timing checks of ``reset_core`` and ``reset_ahb`` to the new rule (an access ends OKAY from the second ``hclk`` edge after the first one that sees the core's released reset), and ``bench-reset-view-fails`` still passes on the 1.3 RTL and fails, now with 293 errors, on a slave that keeps its held fields.
The change cost five flops (5,967 registers), and synthesis and equivalence of the synthesized and placed netlists with the RTL passed again.

The timing query of the first pass was repeated on the closure layout as ``make t48-reset-paths`` (delays from the launching flop's clock pin, clock latency left out):

.. code-block:: text

   slow request: latest 0.884 ns, earliest 0.716 ns into u_request_sync
   slow withdrawal: latest 0.751 ns, earliest 0.605 ns into u_withdrawn_sync
   slow held fields: latest 5.967 ns at u_register_file.read_data[16], earliest 0.285 ns
   slow: the request's fall reaches its synchronizer at most 0.278 ns after the withdrawal reaches its own
   fast: the request's fall reaches its synchronizer at most 0.101 ns after the withdrawal reaches its own

The fall of a refused request therefore reaches its synchronizer well within the one ``core_clk`` edge that the extra flop allows after the withdrawal, and the held fields no longer matter, because the core captures nothing until both have passed.
The 32-tap releases are unchanged, and their case stays listed in the README.

Global route
------------

The congestion map of the first pass (``scripts/congestion_picture.py``, left half of the picture below) put its 197 tracks in three places:

- 87 tracks at the east end of the north bank row (x 1,591 to 1,757 um, y 994 to 1,145 um), mostly tie cells and repeaters of bank 1's nets. The filter and intake boxes, the capture boxes and the halos covered every row in front of the north banks, so the placement repair put the 141 tie cells of each bank's test pins, and the repeaters of its address, data and mask nets, into the free north-east corner.
- 89 tracks at the bottom of the filter box (x 1,174 to 1,454 um, y 554 to 749 um) on tap nets of all three lanes. Every tap bit feeds three 16:1 selects, the tap registers packed against the box's bottom edge, where the clock stage had also joined 487 solver cells to the box, and the overflow sat on the rail via stacks under the TopMetal1 stripes.
- 14 tracks over the carrier bus band (x 871 to 886 um), where the scan chain went back across the band once per bus bit (97 wires of 1.9 mm) and the solver wrapped round the table in the middle of the bank span.

The fixes are settings of ``flow/t48_outline.tcl``, each an option that leaves release 1.0 as it was: the boxes stop 15 um below the north capture boxes, each macro's tie cells join its capture box, the filter box is sized at a density of 0.40, only the cells that the layout adds join boxes at the clock tree, the tap registers get three sites of padding, pairs of flops more than 1,000 um apart are not chained as pairs, and the twiddle table stands at 0.2 of the bank span.
With the first pass's netlist these gave no overflow at global route; the core-reset netlist still overflowed by 21 tracks on Metal2 and Metal4 among the taps of lanes 0 and 1 (x 1,238 to 1,476 um, y 850 to 907 um) at a placement density of 0.50.
Six trials through detailed routing settled it: tap padding of four sites left 16 tracks, router adjustments of 0.45 on Metal2 and 0.10 on Metal4 one, a density of 0.46 two, and a density of 0.48 none, alone or with the lower adjustments; the density of 0.48 alone was kept, since it removes the cause rather than the router's margin.

The trials that led to these settings ran with the first pass's netlist at four layout threads, each judged at global route and routed through (WNS at the slow corner from the flow's own timing; a few were repeated with other placement seeds to see the spread):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Placed
     - Global route
     - Route
     - Routed wire (um)
   * - First pass
     - 197
     - +1.043
     - +0.322
     - +0.387
     - 3,858,563
   * - Boxes below a north channel, ties in the capture boxes
     - 36
     - +0.751
     - +0.440
     - +0.303
     - 3,401,645
   * - The same with lane boxes side by side
     - 74
     - +0.856
     - +0.119
     - -0.221
     - 3,573,614
   * - Density 0.50, placement repair to a 0.9 ns margin
     - 31
     - +1.021
     - +0.516
     - +0.375
     - 3,438,763
   * - Twiddle table at the west of the bank span (three seeds)
     - 5, 21, 10
     - +1.011
     - +0.566
     - +0.377
     - 3,508,226
   * - Corridor beside the intake box (two seeds)
     - 2, 10
     - +1.093
     - +0.597
     - +0.371
     - 3,466,254
   * - Bus stage pairs left unchained (two seeds)
     - 6, 6
     - +1.050
     - +0.500
     - +0.039
     - 3,297,112
   * - Tap padding (three seeds)
     - 0, 0, 1
     - +1.038
     - +0.532
     - +0.437
     - 3,311,400
   * - Only layout-added cells join boxes (three seeds), adopted
     - 0, 1, 2
     - +1.038
     - +0.837
     - +0.827
     - 3,281,576
   * - The adopted settings with lane boxes side by side
     - 68
     - +0.878
     - +0.545
     - +0.459
     - 3,500,138

Routability-driven placement, densities of 0.45, boxes for the solver and the control units, and the north-east corner added to the filter box gave no gain or lost slack, and were dropped.

.. image:: t48_congestion.png
   :alt: the first pass's global-route overflow, red horizontal and blue vertical edges in boxes at the north-east bank corner, the bottom of the filter box and the bus band, beside the closure layout with none

.. list-table:: Global route and routing, first pass and closure
   :header-rows: 1

   * - Figure
     - First pass
     - Closure
   * - Overflow at global route
     - 197 tracks on 178 edges
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Routed wire length (um)
     - 3,894,630 (sign-off)
     - 3,280,221 (sign-off)
   * - Placed setup slack, slow
     - +1.043 ns
     - +1.094 ns
   * - Window-to-lane and reduction nets over half-perimeter
     - 1.082 and 1.089
     - 1.066 and 1.097

Lanes
-----

The plan's arrangement, the three lanes side by side in the window's order from the delay line with the reduction at the middle lane, was laid out with lane boxes that tile the filter box, with the same settings and the first pass's netlist.
It overflowed by 68 tracks on 62 edges where the placed arrangement had none, placed at +0.878 ns against +1.038 ns, finished at +0.455 ns against +0.826 ns, and routed 3,500,138 um of wire against 3,281,576 um; its route ratios were 1.079 and 1.064 against 1.070 and 1.085.
Lane 0's box jammed below and west of the delay line and lane 2's along the bottom edge.
The placed, interleaved arrangement is therefore adopted, and the specification gives it with these figures (section Floorplan, Release 2.0 derivative).

Slack by stage
--------------

.. list-table:: Setup at the slow corner by stage, closure layout, worst classes among the 100 worst endpoints
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold slow / fast (ns)
     - Worst classes (worst endpoint of each)
   * - Placement
     - +1.094
     - -0.359 / -0.156, before repair
     - lane multiply +1.094, lane reduction +1.104, tap write +1.112, solver multiply +1.206
   * - Clock tree
     - +0.812
     - +0.214 / +0.097
     - lane reduction +0.812, lane multiply +0.846, solver multiply +0.850, port ``rx_valid`` +0.876
   * - Global route
     - +0.804
     - +0.058 / +0.024
     - (stage report only)
   * - Detailed route
     - +0.724
     - +0.180 / +0.065
     - tap write +0.724, lane reduction +0.758, lane multiply +0.781, solver multiply +0.942
   * - Final (flow)
     - +0.722
     - +0.240 / +0.099
     - tap write +0.722, lane reduction +0.756, lane multiply +0.781, solver multiply +0.941
   * - Sign-off
     - +0.778
     - +0.225 / +0.098
     - tap write (``update_pending`` to lane 2's ``tap_value``) +0.778

The loss from placement to the final stage is 0.37 ns, against 0.66 ns in the first pass.
No class fell by more than the wiring of its stage; the tap write, from the solver's update registers across the filter to 48 tap registers, is the worst once routed, and the step shift of the tap update, the first pass's worst final class, is no longer among the 100 worst endpoints, since the solver's cells stay where the placer puts them.
No RTL change and no ECO beyond the flow's final stage was needed.

Spare reach
-----------

The first pass left the carrier bus input buffer ``input80`` 252.4 um from a ``nand3_1``.
On the closure layout the plan added six groups for reach, one of them at the west edge beside that buffer, and every one of the 46,423 placed standard cells lies within 250 um of a free spare of each kind, the farthest 249.8 um from a ``slgcp_1`` (``make spare-reach``), so the rule holds for every placed cell as the specification states it.
The plan placed 43 groups (1,677 cells) against the 50 for which the outline reserved area.

Sign-off run of record
----------------------

The run of record was made in a clean clone of commit 453647d in the project's working area (``make t48-signoff SIGNOFF_FLAGS=--record``, 75 minutes 54 seconds from an empty build folder to the scripts at 8 sign-off jobs, alongside a rebuild of the released layouts for its first 20 minutes).
It built the same netlist (sha256 bdaa7f53) and DEF (sha256 00e24f6b) as the working area, and GDS sha256 484263d6:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  crossings    10 of 10 items passed, 212 s
   PASS  bench        16 of 16 items passed, 462 s
   PASS  slack        39 of 39 items passed, 1048 s
   PASS  lvs          11 of 11 items passed, 1136 s
   PASS  exceptions   3 of 3 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1851 s
   PASS  gatesim      24 of 24 items passed, 2339 s
   PASS  mutants      2 of 2 items passed, 2961 s
   PASS  drc          3 of 3 items passed, 3718 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_tap_update_cycles=89920 bench_taps=48 synth_cells=35833 die_area_um2=2.596e+06
     wire_length_um=3.2802e+06 power_mw=51.547 setup_slack_ns=0.77824 hold_slack_ns=0.097528
     tap_update_margin_cycles=1936 exceptions=12
   SIGNOFF PASS loop_canceller_t48: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the die area (2,595,960 um2 within 2,595,500 to 2,596,500), and the run's 19 figures are what ``runs/signoff.csv`` now holds under ``loop_canceller_t48``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (commit 8293ff5)
     - Closure (commit 453647d)
   * - Setup, func, slow / typical / fast (ns)
     - +0.480 / +2.014 / +2.523
     - +0.778 / +2.084 / +2.557
   * - Hold, slow / typical / fast (ns)
     - +0.252 / +0.152 / +0.075
     - +0.225 / +0.148 / +0.098
   * - Setup, shift, slow (ns)
     - +0.988
     - +1.557
   * - Tap update (cycles), limit
     - 89,920, 91,856
     - 89,920, 91,856
   * - Coverage, lines / branches
     - 99.9% / 98.7%
     - 99.9% / 98.7%
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Cells by sign-off's count, registers
     - 35,732, 5,962
     - 35,833, 5,967
   * - Routed wire (um)
     - 3,894,630
     - 3,280,221
   * - Power, typical corner (mW)
     - 57.30
     - 51.55
   * - Static drop, sign-off (VDD / VSS)
     - not recorded here
     - 0.192% / 0.173%
   * - Exceptions
     - 10
     - 12, the two crossings of the core-reset rule

The worst setup path at sign-off is the tap write from ``u_echo_filter.update_pending`` to lane 2's ``tap_value``, and the worst shift path the read-data crossing through the view selects.

Project scripts on the closure layout
-------------------------------------

In the same clone ``make t48-scripts`` ran the project's scripts; 18 passed and the pin table failed, because commit 453647d still held the first pass's table (five pins had moved along their edges with the new netlist).
Commit 14d1b3f wrote the table from the closure views, and ``make t48-scripts SIGNOFF_STEPS=pin-table-check`` then passed in the same clone on the same layout.
The signing of the views passed with the run's record in the tree, which the manifest states:

.. code-block:: text

   handoff-sign: signed off: yes
   commit: 453647d61c1d68b43e4fbce2ca3013f3ca4d6072
   release: 2.0
   patch: eco/clip_count.patch sha256 865e25d0...
   patch 2: eco/read_clear.patch sha256 1d3dc3ec...
   patch 3: eco/t48.patch sha256 92fcf6c9...
   tree at signing: clean but for the run's record (runs/signoff.csv holds the rows of loop_canceller_t48 that the run recorded)

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the closure layout
   * - Scan shift through the nine chains
     - 734, 733, 733, 733, 734, 733, 733, 733 and 101 flops, every bit out as shifted in (``SCAN PASS: 9 chains, 1532 shift cycles``); the 86 spare flops are off the chains
   * - Four-state run on the RTL and the hand-off netlist
     - no control output unknown after either reset
   * - Route ratio, all three lanes
     - window-to-lane 1.066, reduction 1.097 (limit 1.3)
   * - Clock report
     - ``core_clk`` at slow: 5,866 registers, insertion 2.102 ns, port registers within 0.144 ns of the mean (limit 0.5); ``hclk`` 101 registers
   * - Reset trunk
     - every trunk net has its rule; coupling over total capacitance worst 0.620, mean 0.287
   * - Drop at the chip's straps
     - 2.50 mV (0.209%) on VDD and 3.17 mV (0.264%) on VSS at 51.98 mW, share 0.5%
   * - Pin table
     - ``doc/pins_t48.rst`` matches the LEF (428 signal pins), at commit 14d1b3f
   * - Spare reach
     - PASS; every placed cell within 249.8 um of a free spare of each kind
   * - Hand-off timing against sign-off
     - every mode and corner within 0.061 ns (func setup at slow, +0.722 against +0.778), every port group within 0.020 ns; tolerance 0.150 ns, 2% of the period
   * - Floorplan check on the routed layout, antenna areas, clock and reset-trunk bad inputs, drop with one strap per net, moved pin, signing refused for another database and for a tree with another change
     - pass, and each bad input failed as it must

The four released layouts were rebuilt in another clean clone, of commit 14d1b3f, from an empty build folder (12 minutes at 6 layout threads), and gave their recorded DEFs (2c7451df, 0475a7b6, 38edeb53 and dbd477d1), so the closure's additions to the shared flow leave them as released.

Failed or not checked
=====================

First pass, and what became of each item in the closure:

- The signing of the manifest failed twice before it passed, because the recording run wrote ``runs/signoff.csv`` into the tree before the signing read it. Closed: the signing now counts the run's own rows as its record and refuses any other change (``make handoff-sign-record-fails``), and the closure's recording run signed its views in one clean clone with no hand step.
- The lanes interleave rather than lie side by side. Closed: the plan's arrangement was laid out and routed worse on every figure, and the specification adopts the placed one.
- The spare plan needed a lower node threshold (100 cells) than release 1.2. It still does; on the closure layout it added six groups for reach and every placed cell is within 250 um.
- The short core reset across a refused view read. Closed in the derivative by the RTL change; the 32-tap releases keep it listed.
- The die-area goal and the views as a release. Closed, the release run too (``release_2.0.rst``).
- The twelve bench runs took 24.6 s of sign-off's 40 s; with the refused writes of ``reset_core`` they take about 30 s (30.4 s measured with the monitor's probe file present, on a loaded machine).

Closure:

- The release run, ``make signoff SIGNOFF_FLAGS=--release`` over 1.0 to 1.3 and the derivative, was not run, and neither was the whole ``make signoff`` end to end. The four released layouts were rebuilt to their recorded DEFs, but their sign-off runs were not repeated after the sign-off configurations moved their constraints and the slave's reset crossing into ``signoff/loop_canceller.t32.toml``; only ``--only crossings`` was run on the 1.0 and 1.3 layouts with it (PASS). Closed: the release run of commit b8cfdc6 ran all five whole sign-offs as release runs, each PASS with its record 21 of 21, and the scripts on each layout (``release_2.0.rst``).
- The recording run's scripts failed the pin table at commit 453647d, whose table was the first pass's; it passed at commit 14d1b3f on the same layout.
- A first closure layout with the core-reset netlist on the first pass's settings lost placed slack to +0.684 ns and finished at -0.070 ns (flow), and one on the new settings at a density of 0.50 overflowed by 21 tracks; neither was signed.
- The request monitor is compiled only by ``make bench-reset-request-fails``, not by sign-off's bench; coverage, mutants and gate-level runs of sign-off ran the derivative's bench without it.
- The congestion picture script was seen to fail on bad inputs by hand (a report that disagrees with the router's log, which also caught a stale report in the working area, a missing report with overflow in the log, a shortened report, an unparsed line); no make target repeats it. Closed: ``make congestion-picture-fails`` (commit e39a345) generates these bad inputs and a log without the final table, and CI runs it; the picture itself is still drawn by hand.
- CI on commit 14d1b3f failed its new side-by-side bench step, because the two makes raced on the 1.3 copy's hash file; with the copies made first and each make writing its own temporary hash file, CI on commit cb1f01e passed its 24 steps in 28 minutes 41 seconds on an otherwise idle machine, close to its 30 minutes.
- The trials of the outline settings ran at four layout threads; their spread between placement seeds (0 to 2 tracks at the adopted settings) was measured with the first pass's netlist only.
