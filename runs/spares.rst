======================
Release 1.2 spare cells
======================

Release 1.2 adds 37 groups of spare cells to the signed 1.1 layout (``build/eco/clip_count/layout/6_final.odb``, DEF sha256 0475a7b6).
The plan step (``flow/spare_plan.tcl``, ``make spares-plan``) places the groups on the 1.1 database, the estimate (``scripts/spare_estimate.py``) reads the 1.1 DEF, and only then does the layout stage (``flow/spares.tcl``, ``make spares-layout``) change anything.
The stage locks every 1.1 cell, removes the fill, creates each group at its planned sites with its tie nets, checks that every spare input is on a tie net of its own group and no tie cell has more than eight loads, places the fill again, routes the tie nets incrementally with the reset-trunk rule kept, extracts as sign-off does, and writes the spare list from the final DEF (``scripts/spare_list.py``).
It saves a database after each step (``spares_1_locked`` to ``spares_4_routed``).
Two runs of the stage at six threads in the working area and the release run from a clean clone gave the same DEF (sha256 38edeb53), and the working area's build and the release run the same GDS (sha256 fa755a2e).

Groups and places
=================

The plan found no channel narrower than 60 um between the macros' halos (the two north banks' halos touch), so no node moved for a channel.
Of the 58 nodes of the staggered grid (radius 190 um, phase 285 um east and 0 um north, the phase with the fewest nodes that have 200 placed cells or more nearest them), 32 had fewer than 200 cells nearest and were dropped, and 26 became groups.
The AHB slave and the register file held one grid group each, so one group was added inside each unit's box; the TMCC decoder held six.
The reach check then added nine groups, each at the cell furthest from its nearest group, until every placed cell was within 250 um of a spare of each kind by the plan's bound.
Twenty-one groups lie inside a placement box (six in the intake box, ten in the echo filter's and five in three capture boxes) and joined it.
The places below are the bounding boxes of each group's cells, in um, with the width of the window that the group was packed in.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed for
     - Box joined
     - Control unit
     - Cells (x0, y0 to x1, y1)
     - Window (um)
   * - 01
     - reach
     - 
     - 
     - 1819.2, 68.0 to 1885.9, 75.6
     - 70
   * - 02
     - reach
     - capture_2
     - 
     - 625.4, 147.4 to 718.1, 155.0
     - 110
   * - 03
     - reach
     - 
     - 
     - 168.5, 166.3 to 234.2, 173.9
     - 70
   * - 04
     - grid
     - 
     - 
     - 800.6, 177.7 to 956.6, 185.2
     - 160
   * - 05
     - grid
     - 
     - 
     - 454.1, 196.6 to 518.9, 204.1
     - 70
   * - 06
     - grid
     - 
     - 
     - 1213.0, 196.6 to 1280.6, 204.1
     - 70
   * - 07
     - grid
     - 
     - AHB slave
     - 1594.1, 196.6 to 1658.9, 204.1
     - 70
   * - 08
     - AHB slave
     - 
     - AHB slave
     - 1466.4, 249.5 to 1531.2, 257.0
     - 70
   * - 09
     - grid
     - 
     - 
     - 14.9, 325.1 to 82.6, 332.6
     - 70
   * - 10
     - grid
     - 
     - 
     - 1784.2, 325.1 to 1849.0, 332.6
     - 70
   * - 11
     - grid
     - 
     - 
     - 652.3, 385.6 to 754.1, 393.1
     - 130
   * - 12
     - grid
     - 
     - register file
     - 1006.6, 385.6 to 1108.3, 393.1
     - 110
   * - 13
     - grid
     - 
     - 
     - 264.0, 389.3 to 329.8, 396.9
     - 70
   * - 14
     - grid
     - 
     - 
     - 1398.7, 389.3 to 1485.1, 396.9
     - 90
   * - 15
     - register file
     - 
     - register file
     - 1245.1, 404.5 to 1444.8, 412.0
     - 200
   * - 16
     - reach
     - echo_filter
     - 
     - 1825.4, 506.5 to 1890.2, 514.1
     - 70
   * - 17
     - grid
     - carrier_intake
     - TMCC decoder
     - 46.1, 574.6 to 145.9, 582.1
     - 110
   * - 18
     - grid
     - echo_filter
     - 
     - 813.1, 582.1 to 919.7, 589.7
     - 110
   * - 19
     - grid
     - echo_filter
     - 
     - 1559.0, 582.1 to 1709.3, 589.7
     - 160
   * - 20
     - grid
     - echo_filter
     - 
     - 1186.1, 589.7 to 1306.1, 597.2
     - 130
   * - 21
     - grid
     - carrier_intake
     - TMCC decoder
     - 443.5, 635.0 to 529.9, 642.6
     - 90
   * - 22
     - reach
     - carrier_intake
     - TMCC decoder
     - 15.8, 695.5 to 80.2, 703.1
     - 70
   * - 23
     - grid
     - carrier_intake
     - TMCC decoder
     - 234.2, 759.8 to 358.1, 767.3
     - 130
   * - 24
     - grid
     - echo_filter
     - 
     - 1042.1, 767.3 to 1106.9, 774.9
     - 70
   * - 25
     - grid
     - echo_filter
     - 
     - 1784.2, 805.1 to 1849.0, 812.7
     - 70
   * - 26
     - grid
     - 
     - 
     - 644.2, 816.5 to 709.0, 824.0
     - 70
   * - 27
     - grid
     - echo_filter
     - 
     - 1361.3, 820.3 to 1508.2, 827.8
     - 160
   * - 28
     - grid
     - echo_filter
     - 
     - 790.1, 941.2 to 918.7, 948.8
     - 130
   * - 29
     - grid
     - echo_filter
     - 
     - 1559.0, 963.9 to 1710.7, 971.5
     - 160
   * - 30
     - grid
     - carrier_intake
     - TMCC decoder
     - 57.1, 967.7 to 157.0, 975.2
     - 110
   * - 31
     - grid
     - echo_filter
     - 
     - 1148.6, 975.2 to 1300.8, 982.8
     - 200
   * - 32
     - grid
     - carrier_intake
     - TMCC decoder
     - 454.1, 1016.8 to 518.9, 1024.4
     - 70
   * - 33
     - reach
     - capture_0
     - 
     - 214.6, 1047.1 to 318.7, 1054.6
     - 110
   * - 34
     - reach
     - capture_0
     - 
     - 652.8, 1047.1 to 749.8, 1054.6
     - 110
   * - 35
     - grid
     - capture_1
     - 
     - 1009.4, 1047.1 to 1117.0, 1054.6
     - 110
   * - 36
     - reach
     - capture_1
     - 
     - 1393.0, 1047.1 to 1459.2, 1054.6
     - 70
   * - 37
     - reach
     - 
     - 
     - 1784.2, 1062.2 to 1850.4, 1069.7
     - 70

Counts against the plan
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Layout
   * - Groups
     - 37
     - 37
   * - Cells
     - 1,184 (32 a group)
     - 1,184 added by the stage; sign-off's cells_added counts 1,147, since it leaves out a cell without a net, which the 37 spare ``tiehi`` cells are (a trial with their outputs on nets of their own gave 1,184)
   * - Share of the placed cells
     - 3.0% of the 39,259 cells of release 1.1
     - 2.9% of the 40,443 cells of release 1.2
   * - Tie nets and tied inputs
     - 259 and 1,850
     - 259 and 1,850, none above eight loads
   * - Groups in the register file, the AHB slave and the TMCC decoder
     - 2, 2 and 6
     - 2 (12, 15), 2 (07, 08) and 6 (17, 21, 22, 23, 30, 32)
   * - Nets routed again
     - 1,006 (259 tie nets and 747 released nets with Metal1, Via1 or Metal2 shapes over the planned cells)
     - 461 by sign-off's count (goal at most 2,012)
   * - 1.1 cells moved, resized, removed
     - 0
     - 0, 0, 0

The estimate counted every released net with a low-layer shape over a planned cell; the router kept most Metal2 wires that cross a cell, so the count came out at 46% of it.
The tie nets have 2 to 8 loads: 197 of them 8, and 16, 2, 15, 5, 17 and 7 with 2 to 7.

Reach
=====

Measured on the final DEF by ``make spare-reach`` (``scripts/spare_reach.py``), Manhattan, centre to centre, from the 39,259 placed standard cells (fill, macros and spares aside) and the 5,074 registers among them to the nearest spare of each kind, in um:

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
     - Cells, largest
     - Cells, 95%
     - Registers, largest
     - Registers, 95%
   * - ``inv_2``
     - 74
     - 234.5
     - 187.7
     - 233.9
     - 186.3
   * - ``nand2_2``
     - 74
     - 240.3
     - 187.0
     - 236.8
     - 181.7
   * - ``nor2_2``
     - 74
     - 237.3
     - 185.0
     - 237.3
     - 179.5
   * - ``and2_2``
     - 37
     - 239.2
     - 193.2
     - 239.0
     - 192.0
   * - ``or2_2``
     - 37
     - 233.9
     - 195.7
     - 233.8
     - 192.0
   * - ``xor2_1``
     - 37
     - 228.7
     - 191.4
     - 225.5
     - 189.2
   * - ``xnor2_1``
     - 37
     - 240.5
     - 193.7
     - 239.2
     - 191.8
   * - ``mux2_2``
     - 37
     - 236.5
     - 191.7
     - 235.8
     - 189.6
   * - ``a21oi_2``
     - 37
     - 239.6
     - 194.0
     - 239.5
     - 188.6
   * - ``o21ai_1``
     - 37
     - 241.6
     - 193.1
     - 241.6
     - 193.5
   * - ``nand3_1``
     - 37
     - 244.7
     - 196.0
     - 244.6
     - 195.1
   * - ``buf_2``
     - 74
     - 242.3
     - 185.1
     - 242.3
     - 178.8
   * - ``buf_4``
     - 74
     - 225.8
     - 178.5
     - 213.5
     - 174.3
   * - ``buf_8``
     - 37
     - 230.9
     - 192.2
     - 230.0
     - 188.6
   * - ``dlygate4sd3_1``
     - 74
     - 247.1
     - 185.0
     - 247.1
     - 181.8
   * - ``sdfrbpq_1``
     - 74
     - 233.7
     - 184.3
     - 233.5
     - 181.1
   * - ``slgcp_1``
     - 37
     - 234.8
     - 191.3
     - 234.8
     - 189.1
   * - ``tiehi``
     - 37
     - 247.7
     - 195.3
     - 247.1
     - 191.8

No place is beyond 250 um.
The furthest cells lie in the TMCC decoder near (410, 860) and among the solver's second-half registers near (570, 490), midway between groups of the grid.
In the three control units 22 released nets are driven by a cell that already has eight loads (3 in the register file, 2 in the AHB slave, 17 in the TMCC decoder), so a change that adds a load to one of them needs a spare buffer; their names are in ``build/scripts/spares/spare_reach/released_nets.txt``.
The report counts a net to a unit only where its driver carries the unit's name, so a unit's signal behind a repair buffer (``rebuffer*``, ``fanout*``) is not counted.

Timing, power and area
======================

.. list-table:: Sign-off figures before (run ``signoff_clip_count``, release 1.1) and after (run ``signoff_spares``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func, slow / typical / fast (ns)
     - +0.145 / +1.647 / +2.293
     - +0.145 / +1.647 / +2.293
   * - Hold, func, slow / fast (ns)
     - +0.218 / +0.079
     - +0.218 / +0.079
   * - Setup, shift, slow (ns)
     - +1.287
     - +1.287
   * - Power at typical, workload activity (mW)
     - 44.01
     - 44.02
   * - Spare leakage, slow / fast (uW)
     - 
     - 1.09 / 0.60 (the stage's figures)
   * - Cell area, SRAMs aside (um2)
     - 660,440
     - 678,230
   * - Placed cells, fill aside
     - 39,259
     - 40,443
   * - Wire length (um)
     - 3,060,990
     - 3,073,620
   * - Static drop, ideal supply, VDD / VSS
     - 0.19% / 0.12%
     - 0.19% / 0.12%
   * - Drop at the chip's straps, VDD / VSS (``make ir-straps``)
     - 0.228% / 0.235%
     - 0.228% / 0.235%

Every slack moved by less than a picosecond: the worst fast hold is the same scan input of ``u_echo_filter.g_lane[0].u_lane.g_tap[9].tap_value[5]`` at +0.0791 ns (+0.0791 in 1.1).
The spares add no path and, with every input tied, no switching; power rose by 0.011 mW, of which the spares' leakage is about 1 uW at the slow corner and the rest the rerouted neighbours' wire.
The stage reported three released endpoints below the repair margins before and the same three after, all fast-corner hold on echo-filter scan inputs at +0.09 to +0.10 ns in the flow's figures (``spares_start_short_of_margin.rpt``, ``spares_short_of_margin.rpt``); none misses and none was repaired.

Sign-off
========

The recorded run ``signoff_spares`` (``make spares-signoff-run SIGNOFF_FLAGS=--record``), in the working area at commit e866679:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 249 s
           note: clock_tree: frozen.except allows 111 changes
           note: logic: frozen.except allows 74 changes
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  routing      6 of 6 items passed, 514 s
   PASS  lvs          11 of 11 items passed, 639 s
   PASS  rtl          7 of 7 items passed, 970 s
           note: not a full proof: 223 of 16718 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1808 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loop_canceller_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement, clock tree and logic of the 1.1 final DEF.
It counts each spare flop as an added register and clock sink and each spare clock gate as an added clock-tree cell, so the 74 flops and 37 gates are listed under ``except`` with their reason in ``signoff/loop_canceller_spares.toml``; no other change was found.
Equivalence compared the final netlist with the 1.1 synthesis (a full proof: 5,038 of 5,038 registers), and the rtl check with the 1.1 RTL; the spares are neither registers nor outputs of either.
The structure check listed no constant output, unread input or undriven net for the spares.

Project's scripts on the spare layout
=====================================

Run with ``make spares-scripts`` after the recorded run, at commit e866679 with uncommitted records; 18 passed and ``handoff-sign`` refused, as it must, because the views had been written at an earlier commit.
The floorplan check excused the 74 listed spare flops with tied clocks (``PASS scan coverage: 0 of 5112 scan flops on no chain, 74 spare flops with tied clocks excused``), the scan shift measured the nine chain lengths of release 1.1 through the hand-off netlist, and the reach report passed.
Other figures: hand-off timing within 0.078 ns of sign-off in every mode and corner; route ratio 1.079 and 1.114; reset trunk of 400 nets, coupling worst 0.572 and mean 0.293; the pin table unchanged.

.. image:: spares.png
   :alt: placement of release 1.2 with the 1,184 spare cells in red, in 37 short clusters spread over the standard-cell area between the history banks

Metal-only trial
================

A trial in ``build/spares/trial`` only, not released (``flow/spare_trial.tcl``, ``make spare-trial spare-trial-signoff``), rewired one spare ``buf_4`` as a repeater by metal and vias alone, to show that the groups serve such a change (design review F3).
Among the 1,186 timed released nets of 400 um or more that reach no port, tree or scan pin, it took the one with the slowest stage at the slow corner: ``net11783`` from the repair buffer ``max_length11783`` (``buf_2``), which carries ``read_data[4]`` of the twiddle table's capture register 654.7 um to one load in the register file (``eco_u_register_file._0916_/A2``), routed 678.6 um.
The nearest spare ``buf_4`` to the repeater point, ``spare_12_buf_4_1``, lies with its input 39.3 um from that point.
The stage moved its input from ``spare_12_tie4_net`` to ``net11783`` and put the load on a new net from its output; it lifted dont_touch on that spare and its tie net only, both of which the database refuses to change otherwise, and set it back.
No cell was added, removed, moved or resized and the fill stayed; the incremental route left no violation and touched three nets.

.. list-table:: The trial net at the slow corner (the stage's figures)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Stage delay to the load (ns)
     - 0.683
     - 0.835
   * - Slew at the load (ns)
     - 0.641
     - 0.171
   * - Setup slack at the driver (ns)
     - 4.799
     - 4.811

``make spare-trial-signoff`` (``signoff run`` with ``--only frozen,equiv,lvs,drc`` and its own ``--out``) on the trial layout, in the working area with the trial files of commit 4957c70, its ``[frozen]`` table starting from the 1.2 final DEF and keeping ``base_layers``, ``logic``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 81 s
   PASS  frozen       8 of 8 items passed, 150 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 1712 s
           note: density was not checked
   SIGNOFF PARTIAL loop_canceller_spare_trial (not signed off): 4 passed

Every keep held with no change, the logic check took the used spare as an added buffer, equivalence with the 1.1 synthesis proved all 5,038 registers and 156 outputs, and the frozen figures were no cell added, removed, moved or resized and three nets rerouted, so the router moved no neighbour and no clock trunk.
``make spare-trial-fails`` shows the stage stopping on a spare list that names the wrong tie cell for a spare.

The trial found nothing in the groups that stops a metal-only change: the spare's pins were reached, the tie net could be cut and kept its other seven loads, and no track was blocked. It showed what such a change needs besides the groups:

- The spare list has no state for a used spare, so ``scripts/spare_list.py`` refuses the changed layout (``spare_12_buf_4_1/A: net net11783 is driven by max_length11783``), and the checks that read the list would need a role for used spares or a list written before the change.
- At these lengths a spare ``buf_4`` mends slew, not delay: its own 0.40 ns at the slow corner is more than the upper metals' wire delay that it saves.
- Of the repeater points of those 1,186 nets, 152 have a spare ``buf_4`` within 50 um; the median distance is 106 um and the largest 211 um.

What failed or went unchecked
=============================

- The first sign-off of the spare layout failed frozen (clock_tree 111, logic 74 added) and goals (cells_added 1,147 against 1,184); the spare flops and clock gates were then listed under ``except`` and the goal was set to the count that sign-off's figure makes.
- The plan's reach check bounds a cell's reach by its distance to a group's window centre plus the group's spread, and checks the exact reach only among the four nearest groups; the reach report measures it exactly afterwards.
- The spares' leakage is given at the slow and fast corners from the stage, not at the typical corner of sign-off's power figure.
- The trial's own count of rerouted nets compares wire length and segment count only, and its check that the base layers are unchanged was never seen to fail; sign-off's frozen check is what judged both.
- The trial needs the routed spare layout, so ``spare-trial-fails`` is not in CI.
- The estimate (1,006) was more than twice sign-off's count of nets routed again (461), because it counts every released net with a low-layer shape over a planned cell.
