=========================================
Release 2.0 48-tap derivative, first pass
=========================================

Release 2.0 is the block at 48 taps and three lanes, ``loop_canceller_t48``, with the function of release 1.3, on an outline of its own.
Its sources are the 1.3 sources with ``eco/t48.patch`` on top, in the copy ``build/t48/copy`` (``make t48-copy``), and it is built by the release 1.0 flow with the make variables of ``t48.mk``, the outline and boxes of ``flow/t48_outline.tcl`` and spare groups built in at placement.
The specification gives the derivation (``doc/specification.rst``, sections Release 2.0 48-tap derivative and Floorplan), and design review rows H1 to H5 say what covers each risk.

This is the record of the first full pass, from the first synthesis to the whole sign-off run, and of the derivative's RTL freeze.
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

Failed or not checked
=====================

- The signing of the manifest failed twice before it passed. In the working area the views were written from a tree with uncommitted changes, and in the clean clone the run itself, made with ``--record``, wrote ``runs/signoff.csv`` into the tree before the signing step read it. With that file restored, ``make t48-scripts SIGNOFF_STEPS=handoff-sign`` signed the views (``signed off: yes``). A recording run and the signing of its views cannot share a tree.
- ``make signoff`` was not run from end to end this session: the four released layouts were rebuilt to the recorded DEFs and the derivative was signed by ``make t48-signoff``, but the 1.0 to 1.3 sign-off runs were not repeated.
- The lanes are not placed side by side in the window's order with the reduction at the middle lane, as the plan has it; they interleave along the data flow (see Floorplan and placement).
- The spare plan needed a lower node threshold (100 cells) and more groups for reach (24) than release 1.2, and the outline's planned count was first 44 and then 50.
- The short core reset across a refused view read stays listed: no zero-delay simulation produces it, the timing argument rests on a query of the 1.3 layout, not of the derivative's, and refused writes were reasoned about but not swept.
- The derivative's hand-off views were written for the scripts only; its die-area goal, views as a release and release run are still to come.
- CI took 29 minutes 25 seconds in a clean clone of commit cbc89ab on an otherwise idle machine, close to its 30 minutes.
- The twelve bench runs take 24.6 s of sign-off's 40 s at 48 taps (19.96 s at 32), ``reset_ahb`` about 11 s of it.
