=====================
ECO ``clip_count``
=====================

Release 1.1 adds ``CLIP_COUNT`` (offset 0x024) as a functional ECO on the signed 1.0 layout.
This record covers the cone list and estimate that ``make eco-cones`` wrote before the layout stage, what the layout stage (``flow/eco_clip_count.tcl``, ``make eco-layout``) did to the 1.0 final database, the whole sign-off run ``signoff_clip_count`` that recorded the ECO's figures in ``runs/signoff.csv``, and the project's scripts on the ECO layout.

The ECO layout was built from commit 810f299 and again, unchanged, from 7f351dd and in a second worktree; every build gave the DEF with sha256 0475a7b6 (first eight digits) at 6 layout threads.
It starts from the 1.0 final database, whose DEF (sha256 2c7451df) the same commits rebuild bit for bit.
The recorded run ``signoff_clip_count`` ran on that DEF from commit 2b1818e with ``make eco-signoff-run SIGNOFF_FLAGS=--record``.

Cones
=====

The patched copy (``build/eco/clip_count``, made by ``scripts/eco_copy.py`` from ``eco/clip_count.patch``) was synthesized with the 1.0 script and settings.
Synthesis restructured logic far from the change, so ``scripts/eco_cones.py`` compares every register's next-state cone by name in three steps: equal structure, then a proof with ABC's ``cec`` for the cones that differ in structure, then a counterexample by simulation or proof for those that differ in function.
Of 16,772 released endpoints, 12,871 had the same structure, 3,882 differed in structure and were proved equal, and 19 differ; 51 endpoints of the patched netlist are new (the pins of the 17 new flops).
No cone was left undecided; an undecided one stops the script.

.. list-table:: Changed and new registers, cells of the new cone to copy and released cells that only the old cone used
   :header-rows: 1

   * - Register
     - Kind
     - Shown by
     - Cells added
     - Cells removed
   * - ``u_ahb_slave.hresp``
     - changed (word 9 mapped)
     - proof
     - 13
     - 12
   * - ``u_ahb_slave.state[0]``, ``state[2]``
     - changed (word 9 mapped)
     - proof
     - 4, 5
     - 3, 5
   * - ``u_register_file.read_data[15:0]``
     - changed (read mux)
     - proof (bits 2 to 5, 10 to 13), simulation (the others)
     - 25, 14, 6, 7, 7, 10, 6, 6, 6, 7, 7, 6, 6, 10, 3, 3 (bit 0 first)
     - 10, 9, 5, 6, 7, 8, 6, 5, 5, 7, 4, 5, 4, 3, 2, 3
   * - ``u_echo_filter.clip_pulse``
     - new
     -
     - 18 (the full-scale test and the flop)
     - 0
   * - ``u_register_file.clip_count[15:0]``
     - new
     -
     - 21, 3, 2, 2, 2, 2, 1, 2, 2, 2, 9, 2, 4, 3, 2, 2 (bit 0 first)
     - 0

A signal of the new cone that the released netlist already carries, by structure or by a proved equal signature, is taken from the released netlist rather than copied; that cut the copied cells from 789 to 230.
A check that the finder fails on a bad input: ``make eco-cones-fails`` gives it a patched netlist that keeps the new flops and their cones but the released read mux, and it stops with ``FAIL new registers that no changed register reads``.

Before the layout stage ran, the released cone equivalence was also seen from the other side: a run of sign-off's equiv check with the ECO's configuration but the 1.0 DEF in place of the ECO's (a configuration written under ``build/`` for that run only) failed with ``19 of 5021 registers' next states differ from the synthesised netlist`` and ``17 registers of the synthesised netlist have no partner``, the same registers as the table.

Estimate and outcome
====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (before the layout stage)
     - Goal
     - ECO layout
   * - Cells added
     - 255: 230 in the cones, 17 flops, 8 leaf buffers and repeaters
     - at most 510
     - 360: 230 in the cones, 17 flops, 71 branch buffers, 2 clock leaf buffers, 1 reset leaf buffer, 1 repeater, 38 from timing and electrical repair
   * - Cells removed
     - 136: 109 cone cells, 27 repair buffers that served only them
     - at most 272
     - 123: 109 cone cells, 14 repair buffers (the other 13 now drive new cones)
   * - Cells resized
     - 0
     - 0
     - 0
   * - 1.0 cells moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 577
     - at most 1,154
     - 949 by sign-off's count (647 nets whose wires the stage destroyed; the router also rerouted neighbours)

The estimate missed the branch buffers.
A released net whose new loads lie more than 150 um from its driver now reaches them through one new buffer, taken from the nearest copy of the signal with fanout to spare, so that no released driver sees the new wire or goes over the kit's fanout limit of 8.
The first layout tries without them broke slew and fanout on released TMCC and decode drivers, and setup fell to -0.41 ns.

Layout steps
============

Each step saves a database and a DEF under ``build/eco/clip_count/layout``:

1. ``eco_1_locked``: the 1.0 final database with every cell locked and the fill removed.
2. ``eco_2_removed``: 109 cone cells removed, and 83 nets left empty.
3. ``eco_3_built``: 247 cells created (17 of them scan flops, ``sg13g2_sdfrbpq_1``) from the patch that the cone finder wrote, 19 register pins rewired, 71 branch buffers, 14 unused repair buffers removed.
4. ``eco_4_trees``: clock, reset, scan enable and scan chains.
   ``clip_pulse`` drives its three loads up to 1,138 um away, across from the output register at the west edge to the register file, through one repeater.
   The new flops take their clock from two new leaf buffers beside the counter (``eco_CLK_leaf_0`` and ``_1``), siblings of ``clkbuf_leaf_181_core_clk`` and ``clkbuf_leaf_165_core_clk``, because no leaf within reach had fanout to spare; ``clip_pulse`` sits beside the output register and joins a leaf there.
   The reset reaches them from a new sibling of ``reset_tree_72`` (``eco_RESET_B_leaf_2``), and the trunk keeps its rule of double width and spacing.
5. ``eco_5_placed``: the new cells placed in free sites of their unit's region beside their loads, legalized with every released cell locked.
6. ``eco_6_repaired``: repair of slew, load and timing on the new cells and nets only, with every released cell and net dont_touch.
   Fill, the touched nets routed again, extraction as sign-off extracts, and ``6_final`` with its DEF, netlist and parasitics; ``6_final.gds`` is merged from that DEF.

Chains
======

Each new flop joined the shortest of the three core chains that pass nearest to it, behind that chain's nearest flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 (hclk)
   * - Release 1.0
     - 616
     - 615
     - 617
     - 613
     - 615
     - 615
     - 615
     - 615
     - 100
   * - Release 1.1
     - 616
     - 615
     - 617
     - 614
     - 620
     - 620
     - 621
     - 615
     - 100

``clip_pulse`` went into chain 3 behind ``cancel_q[7]``, 1 um away; the counter's bits went into chains 4, 5 and 6, the longest scan hop being 148 um.
The core chains span 614 to 621 flops, within the floorplan check's limit of max(3, 2% of 621) = 12.4.
The ECO writes ``layout/scan_chains.log`` in the form of the scan stage's report, and ``make scan-shift`` took its lengths from it: ``SCAN PASS: 9 chains, 1306 shift cycles``, every chain measured at its length.
``make check-floorplan-final`` traced the same nine chains on the routed DEF.

Timing, power and area
======================

.. list-table:: Sign-off figures before (run ``signoff_release``, release 1.0) and after (run ``signoff_clip_count``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, slow / typical / fast (ns)
     - +0.142 / +1.639 / +2.289
     - +0.145 / +1.647 / +2.293
   * - Hold, func, slow / fast (ns)
     - +0.218 / +0.096
     - +0.218 / +0.079
   * - Setup, shift, slow (ns)
     - +1.591
     - +1.287
   * - Power at typical, workload activity (mW)
     - 43.76
     - 44.01
   * - Cell area, SRAMs aside (um2)
     - 657,350
     - 660,440
   * - Cells synthesized, registers
     - 30,048, 5,021
     - 30,123, 5,038
   * - Placed cells, fill aside
     - 39,022
     - 39,259
   * - Wire length (um)
     - 3,023,090
     - 3,060,990
   * - Static drop, ideal supply, VDD / VSS
     - 0.19% / 0.12%
     - 0.19% / 0.12%
   * - Drop at the chip's straps, VDD / VSS (``make ir-straps``)
     - 0.227% / 0.235%
     - 0.228% / 0.235%

The shift-mode figure is the bound of 7.5 ns on the crossing from the AHB slave's held address into ``read_data``: the new read mux (a branch buffer into a ``sg13g2_nand3_1`` that drives 52 fF) took 0.30 ns of it, and with 1.29 ns left the path stayed above the repair's margin of 0.15 ns.
The worst hold endpoint at the fast corner is the same as in release 1.0, the scan input of ``u_echo_filter.g_lane[0].u_lane.g_tap[9].tap_value[5]`` behind a hold buffer, and went from +0.096 to +0.079 ns.
No ECO cell lies on that path or its clocks, and the wires of its clock nets are unchanged in the DEF; the capture clock arrives 18 ps later because the net from ``clkbuf_leaf_3_core_clk`` to the tap's clock gate carries 3.7 fF more (69.0 to 72.7 fF at the fast corner), which rerouted and new wires beside it add, and the gate passes the slower edge on (compared in the fast hold reports of this run and of the 1.0 release run).

Paths that the ECO does not repair
----------------------------------

The ECO's repair works on its own cells and nets (design review E6).
It reports every endpoint short of the flow's repair margins, 0.15 ns of setup at slow and 0.1 ns of hold at fast (``layout/eco_start_short_of_margin.rpt`` and ``layout/eco_clip_count_short_of_margin.rpt``): one at the start, a scan input of the echo filter's lane 1 at +0.10 ns of hold, and six at the end, all hold at the fast corner in the flow's own extraction, between +0.08 and +0.10 ns, on ``ref_sample_q[1]``, ``[3]`` and ``[6]`` and three scan inputs of the echo filter.
None misses, none was repaired, and no released cell was moved or resized for them.

Sign-off
========

The recorded run ``signoff_clip_count`` (``make eco-signoff-run SIGNOFF_FLAGS=--record``), in the working area:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  placement    3 of 3 items passed, 130 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  frozen       7 of 7 items passed, 188 s
           note: placement: frozen.except allows 123 changes
           note: clock_tree: frozen.except allows 19 changes
   PASS  bench        16 of 16 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  corners      12 of 12 items passed, 278 s
   PASS  slack        39 of 39 items passed, 281 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  constrained  19 of 19 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 498 s
   PASS  sdc          21 of 21 items passed, 498 s
   PASS  coverage     3 of 3 items passed, 498 s
   PASS  crossings    9 of 9 items passed, 590 s
   PASS  lvs          11 of 11 items passed, 621 s
   PASS  macros       11 of 11 items passed, 680 s
   PASS  power        4 of 4 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  rtl          7 of 7 items passed, 1266 s
           note: not a full proof: 223 of 16718 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loop_canceller_clip_count: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement and the clock tree of the 1.0 final DEF; its exceptions are the 123 removed cells and the 19 new clock sinks and leaf buffers, each group with its reason in ``signoff/loop_canceller_clip_count.toml``.
Equivalence compared the ECO's final netlist with the patched synthesis (a full proof) and, in the rtl check, with the patched RTL.
The lock check passed on this configuration, which includes the locked ``loop_canceller`` limits under another name (design review E5).
The bench ran its twelve runs on the patched copy, with the counter's test inside ``reset_ahb`` (E3); coverage 99.50% of lines and 98.34% of branches; mutants 28 of 30 and 20 of 20, with the two survivors of release 1.0.
The sdc check noted that the copy's design file names the copy's ``constraints/func.sdc``, which the configuration's mode does not list; the copy is a byte-equal copy of the checkout's file.

Project's scripts on the ECO layout
===================================

Run with ``make eco-scripts`` after the recorded run, at commit 5d70582 with uncommitted records:

.. code-block:: text

   signoff                SIGNOFF PASS loop_canceller_clip_count: 30 passed; not applicable: rebuilt, levels, faults, record
   handoff-sign           FAIL  (the tree had changed since the views were written)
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
   17 passed, 1 failed

The signing refused, as it must, because the views had been written at an earlier commit with uncommitted changes; the release run signs them (``runs/release_1.1.rst``).
Figures: hand-off timing within 0.079 ns of sign-off in every mode and corner and every port group within 0.034 ns; route ratio 1.078 (window to lane) and 1.114 (reduction); reset trunk of 400 nets, coupling worst 0.572 and mean 0.292; drop at the chip's straps 0.228% (VDD) and 0.235% (VSS); the pin table unchanged, 428 signal pins.

.. image:: eco_clip_count.png
   :alt: placement of release 1.1 with the ECO's 360 added cells in red: the counter and the read mux beside the register file in the south-east, branch buffers along the solver's column and the twiddle table, clip_pulse at the west edge

What failed or went unchecked
=============================

- The first layout tries, without branch buffers, broke slew and fanout on released drivers and missed setup by 0.41 ns; they were not kept.
- The estimate did not count branch buffers, so cells added are 41% over it and nets rerouted 64% over it, both within the goals.
- The counter's exact-cycle checks run with the taps at zero; with converged taps it is compared only at the end of each case.
- No mutant of sign-off's draw fell in the ECO's logic; the seven written by hand (``tb/README.rst`` in the patch) were run once, not in CI.
- The floorplan check had traced chains only through buffers and inverters, so on a routed layout its chain items failed at the hold repair's delay cells; it now traces through them too, and passes the routed 1.0 and 1.1 layouts.
