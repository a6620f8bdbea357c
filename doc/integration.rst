=================
Integration notes
=================

``loop_canceller`` is a flat hard block for one ISDB-T gap-filler chip.
It sits between the demodulator on its west side and the transmit-path remodulator on its east side.
Release 2.0 is a separate macro, the 48-tap derivative ``loop_canceller_t48`` on a larger outline, and section Release 2.0 48-tap derivative gives what differs for it.
Releases 1.3.1 and 2.0.1, not signed off, are to replace releases 1.3 and 2.0 on the same outlines, and section Releases 1.3.1 and 2.0.1 gives what differs for them and what stands open.
This chapter states what the chip must provide and what it receives.
The pin positions, clock arrivals, macro placements and chain lengths below are those of release 1.3: the release 1.2 layout with the read-and-clear views ``CLIP_COUNT_RC`` and ``ERRORS_RC`` wired from its spare cells in the metal and via layers alone (section Spare cells, ``build/read_clear/layout/6_final.def``, sha256 d9ddf854).
Release 1.2 is the release 1.1 layout with 37 groups of spare cells added (``build/spares/layout/6_final.def``, sha256 38edeb53).
Release 1.1 is the ``clip_count`` ECO (``CLIP_COUNT``, :doc:`interface`) laid into the signed 1.0 layout (``build/eco/clip_count/layout/6_final.def``, sha256 0475a7b6), and release 1.0 is commit 45ddef5 (``build/flow/6_final.def``, sha256 2c7451df).
No later release moves a pin, the outline, a macro, the grid or the clock tree, so a chip built around 1.0 takes 1.1, 1.2 or 1.3 without a change at its boundary; the chain lengths, netlist, parasitics and timing views change with 1.1 (``runs/eco_clip_count.rst``), the netlist, parasitics, timing views and spare list with 1.2 (``runs/spares.rst``), and with 1.3 the netlist, parasitics, timing views, the spare list's states and the masks of ``Metal2`` to ``Metal5`` and ``Via1`` to ``Via4`` (``runs/read_clear.rst``).

Connections
===========

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Chip-level rule
   * - Carrier stream
     - west
     - The demodulator's FFT output after cancellation, before equalization, Mode 3, carriers of a symbol in ascending index order, at most one per cycle. Carrier 5616 must be sent, because it starts the solve. A unit-gain channel should give scattered pilots of magnitude near 5461.
   * - Carrier bus
     - west in, east out
     - Crosses the block with two cycles of latency and no logic.
   * - Received samples
     - north
     - One sample at most every 16 ``core_clk`` cycles. At 512/63 MS/s and 133.33 MHz the mean interval is 16.4 cycles, so intervals of 16 and 17 alternate.
   * - Reference samples
     - east
     - The remodulator's transmit samples, at the same rate, at most one every 16 cycles. The strobe may keep any phase to the received strobe, and may start long after it.
   * - Cancelled samples
     - west
     - Three cycles after each received sample.
   * - AHB-Lite
     - south
     - 32-bit slave, word transfers only, 4 KB of address space. An access that reaches the core has 7 to 9 wait states, and a ``TWIDDLE`` read that ends with OKAY 8 to 10 (specification, section Control).

.. include:: pins.rst

Timing budgets
==============

The budget of a port is the share of the clock period that the block leaves to the chip, which is the input delay before an input pin or the output delay after an output pin.
Budgets count from the mean clock arrival at the block's registers, not from the clock pin, and every minimum delay is 0 ns.
The functional ports have the budgets of :doc:`interface` (section Ports) in both modes, and the scan ports have the scan port delay of each mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Mode ``func``
     - Mode ``shift``
   * - Carrier stream in
     - core_clk
     - 3.0 ns of 7.5 ns (40%)
     - 3.0 ns of 40 ns (7.5%)
   * - Carrier bus in and out
     - core_clk
     - 3.4 ns of 7.5 ns (45%)
     - 3.4 ns of 40 ns (8.5%)
   * - Received samples in
     - core_clk
     - 3.0 ns of 7.5 ns (40%)
     - 3.0 ns of 40 ns (7.5%)
   * - Reference samples in
     - core_clk
     - 3.8 ns of 7.5 ns (51%)
     - 3.8 ns of 40 ns (9.5%)
   * - Cancelled samples out
     - core_clk
     - 3.0 ns of 7.5 ns (40%)
     - 3.0 ns of 40 ns (7.5%)
   * - AHB-Lite in and out, and ``hreset_n``
     - hclk
     - 9.0 ns of 20 ns (45%)
     - 9.0 ns of 40 ns (22.5%)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - core_clk
     - 3.0 ns of 7.5 ns (40%), outputs held low
     - 10.0 ns of 40 ns (25%)
   * - ``scan_in[8]``, ``scan_out[8]``
     - hclk
     - 3.0 ns of 20 ns (15%), output held low
     - 10.0 ns of 40 ns (25%)
   * - ``core_rst_n``
     - none
     - no budget, see Clocks and resets
     - no budget
   * - ``scan_en``, ``test_mode``
     - none
     - held low
     - held high

The constraints are arranged by clock and interface:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/clocks.sdc``
     - both clocks, their uncertainty (setup 200 ps on core_clk and 500 ps on hclk, hold 50 ps on both) and the 5% OCV derates (0.95 early, 1.05 late, on cells and nets)
   * - ``constraints/ports.sdc``
     - every port's input or output delay, the driver of every input (``sg13g2_buf_4``) and the load of every output (10 fF)
   * - ``constraints/func.sdc``
     - periods of 7.5 ns and 20 ns in mode ``func``, the scan port delay of 3.0 ns, and ``scan_en`` and ``test_mode`` at 0
   * - ``constraints/shift.sdc``
     - periods of 40 ns for both clocks in mode ``shift``, the scan port delay of 10.0 ns, and ``scan_en`` and ``test_mode`` at 1
   * - ``constraints/crossings.sdc``
     - the bounds of the clock crossing and of ``core_rst_n``, 7.5 ns each, in both modes

A chip net whose driver is weaker than ``sg13g2_buf_4``, or whose load on an output is above 10 fF, must take the difference out of the chip's share.
The hand-off SDC of each mode holds the same budgets, each referred to the register nearest the mean clock arrival at both corners (``-reference_pin``).
Sign-off puts that mean arrival 1.90 ns (slow) and 0.81 ns (fast) after the ``core_clk`` pin, and 0.50 ns and 0.21 ns after the ``hclk`` pin, in release 1.1 (run ``signoff_clip_count``) as in release 1.0 (run ``signoff_release``, 1.89 ns and 0.81 ns, 0.49 ns and 0.21 ns).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Active edge
     - Pin
   * - ``core_clk``
     - 133.33 MHz (7.5 ns)
     - 25 MHz (40 ns)
     - rising
     - south edge
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - rising
     - south edge

The two are asynchronous and cross only inside the block.
Every flop and SRAM of the block is clocked on the rising edge, and the constraints take a 50% duty cycle.
Both pins are on the south edge, at the positions of the pin table.
In scan shift both clocks run at 25 MHz, and the block times them as two clocks of the same period.
No scan chain passes from one clock to the other.

``core_rst_n`` may assert at any time and is synchronized inside.
``hreset_n`` must be released synchronously to ``hclk`` (its release is timed as an input with the AHB budget).
Both must stay low for at least four cycles of their own clock.
A master whose write data register is reset by ``hreset_n`` may change ``ahb_hwdata`` as soon as ``hreset_n`` falls.
An access that is under way when ``hreset_n`` falls reaches the core whole or not at all, and which of the two depends on when the fall comes (specification, section Resets).
Software that resets the bus in the middle of a write can read the register back to learn whether the write landed.
``hclk`` must run throughout a core reset, the power-up reset included, and for at least two ``hclk`` cycles after ``core_rst_n`` rises, because the block withdraws a bus request only at ``hclk`` edges (:doc:`interface`, section Resets).
A core reset ends any waiting AHB access with ERROR.
An AHB reset leaves the canceller running.

``core_rst_n`` has no budget against either clock.
The block bounds its own path from the pin to every flop that the pin reaches to 7.5 ns, which in test mode means every core flop.

Software
========

After power-up, software waits for ``STATUS.READY``, writes the twiddle table (256 words, c = round(8191 cos(2 pi i / 1024)) in bits 13:0 and s = round(8191 sin(2 pi i / 1024)) in bits 29:16), sets ``LOOP_DELAY``, ``PATH_DELAY`` and ``STEP``, and then sets ``CONTROL.SOLVER_ENABLE``.

``LOOP_DELAY`` (D) is the coupling delay, in samples, of tap 0.
The filter covers delays D to D + TAPS - 1.
``PATH_DELAY`` (P) is the delay, in samples, from a cancelled sample leaving the block to the remodulator's copy of it entering as a reference sample, including the demodulator, the remodulator and any fixed pipeline between them.
A wrong P makes the solver look for the echo at the wrong delay, and the taps then do not converge.
The pilots lie at every third carrier, so the solver cannot tell a delay near 0, 2731 or 5461 from the received signal itself.
Every delay from P + D to P + D + TAPS - 1, taken mod 8192, must therefore lie outside 8184 to 8 (through 0), 2724 to 2737 and 5455 to 5468.
A tap whose delay lies in one of these bands converges on the received signal instead of the echo, and the canceller then adds an interferer.
The bands and the leakage formula they come from are given in :doc:`specification`, section Transform.
The cancellation of :doc:`specification`, section Tap update, was shown with every tap delay from 108 to 418 samples, and is given only there.
Nearer to 0, 2731 and 5461 the leakage lowers it, and the clearances in section Transform's table are estimates from the leakage alone: for a coupling echo 9.1 dB below the received signal (0.35 in amplitude), runs at the clearances it gives for 15 dB ended 11.0 to 12.7 dB below the echo next to 2731 (``runs/leakage.rst``).
Delays of several thousand samples lower it too (13.6 to 14.0 dB below a 0.35 echo at P = 6800 and D = 64).

To reload the table, software clears ``SOLVER_ENABLE``, waits for ``STATUS.SOLVE_BUSY`` to read 0, writes the table and sets the enable again.
A core reset does not clear the table.

From release 1.1, ``CLIP_COUNT`` (offset 0x024) counts the cancelled samples that left at full scale on either part since the last write to it or the last core reset, and holds at 65,535.
A count that rises from one read to the next while the taps are converged means that the coupling loop is near instability: software can lower ``STEP`` or stop the solver before the repeater oscillates.
Any write clears it; an AHB reset alone leaves it.
From release 1.3, a read of ``CLIP_COUNT_RC`` (0x028) returns the same count and restarts it at the core edge that captures the read data, and ``ERRORS_RC`` (0x02C) does the same for the four fields of ``ERRORS``, so software that reads a view loses no event between its read and a clear (:doc:`interface`, section Read-and-clear views).
A view read that reaches the core across an AHB reset restarts its count and loses the value with the bus response; it is the one case in which two reads in a row do not account for every event short of saturation.
In releases before 1.3 both offsets are unmapped and answer ERROR.
In release 1.0 the offset is unmapped and answers ERROR, so software can tell the two releases apart.

Memories
========

The block contains six single-port SRAMs of the kit, all clocked by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Instance in the netlist and DEF
     - Macro
     - Words used
     - Contents
     - Lower-left corner (um), orientation
   * - ``u_pilot_history.u_history_bank0.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 234
     - pilot history, two pilots per word
     - (12.00, 1069.74), N
   * - ``u_pilot_history.u_history_bank1.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 234
     - pilot history, two pilots per word
     - (826.08, 1069.74), N
   * - ``u_pilot_history.u_history_bank2.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 234
     - pilot history, two pilots per word
     - (12.00, 11.34), FS
   * - ``u_pilot_history.u_history_bank3.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 234
     - pilot history, two pilots per word
     - (826.08, 11.34), FS
   * - ``u_tap_solver.u_twiddle_generator.u_twiddle_table.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256
     - quarter-wave twiddle table
     - (602.88, 680.40), N
   * - ``u_echo_filter.u_delay_line.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256
     - reference-sample delay line
     - (1482.24, 669.06), N

Each macro sits in a wrapper (``sram_256x64`` or ``sram_256x32``) whose ``u_macro`` is the macro itself.
The wrappers tie every test pin of the macro to a constant, so the block contains no memory BIST and the BIST port of each macro is out of use.
The macros are in no scan chain.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Tied to
   * - ``A_BIST_EN``
     - 0, so the macro always takes its functional port
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all bits 0
   * - ``A_DLY``
     - 1, as the kit's macro description asks

In the hand-off netlist every tied pin has a tie cell of its own (``sg13g2_tielo``, and ``sg13g2_tiehi`` for ``A_DLY``).
The macros are single-port, so there is no ``B_DLY``.
``A_BM`` is the functional write mask and is driven by the logic.

Test
====

``test_mode`` high bypasses the core reset synchronizer, so that ``core_rst_n`` resets every core flop directly.
``scan_en`` high selects shift on every scan flop and opens every clock gate.
There are eight ``core_clk`` chains (``scan_in[7:0]`` to ``scan_out[7:0]``) and one ``hclk`` chain (``scan_in[8]`` to ``scan_out[8]``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - core_clk
     - 616
   * - 1
     - core_clk
     - 615
   * - 2
     - core_clk
     - 617
   * - 3
     - core_clk
     - 614
   * - 4
     - core_clk
     - 620
   * - 5
     - core_clk
     - 620
   * - 6
     - core_clk
     - 621
   * - 7
     - core_clk
     - 615
   * - 8
     - hclk
     - 100

The lengths are those of the ECO's chain report (``build/eco/clip_count/layout/scan_chains.log``), which release 1.2 keeps, and they add up to the 5,038 chained scan flops of the hand-off netlist.
The netlist of release 1.2 also holds 74 spare scan flops, which are on no chain and whose clocks are tied low (section Spare cells).
The ECO's 17 new flops joined chains 3 (1 flop), 4 (5), 5 (5) and 6 (6); release 1.0's chains 3 to 6 held 613, 615, 615 and 615 flops.
The scan shift simulation (``make scan-shift``), run on the hand-off netlist of the same layout as ``make signoff`` runs it, measured the same nine lengths.

Both inputs must be low in operation.
Each ``scan_out`` is then held low, because the last flop of its chain reaches the pin through a gate on ``scan_en``, and ``scan_in`` is not read.
For shift, both inputs are high, both clocks run at 25 MHz, and ``core_rst_n`` must be held high, since in test mode it resets every core flop directly.
Only the modes ``func`` and ``shift`` are constrained and signed off, so a capture cycle with ``scan_en`` low and ``test_mode`` high is not timed as a mode of its own.

Power
=====

The block's supply pins are the TopMetal1 stripes of VDD and VSS in the pin table.
TopMetal2 is left to the chip.
The static drop limit of 3% per rail is shared between the block and the chip grid above it, since their drops add.
The chip must run TopMetal2 straps east to west across the block's TopMetal1 stripes, at least 10 um wide and at most 150 um apart per net, VDD and VSS alternating, fed from both the west and the east, with a TopVia2 array at every crossing.
Fed only at those crossings, the release 1.2 layout drops 0.228% on VDD and 0.235% on VSS at the workload's power of the run ``signoff_spares`` (``runs/spares.rst``; release 1.1 the same, release 1.0: 0.227% and 0.235%), within its share of 0.5% per rail, so the chip grid, its straps over the block included, may drop 2.5% per rail (:doc:`specification`, section Power).

Hand-off views
==============

The top-level owner receives the GDS, the LEF abstract, the final netlist, the SPEF, Liberty timing models at the slow and fast corners, and the SDC of each mode, all from the run that signs the block off.
``make signoff`` builds them into ``build/handoff``, every one from the DEF that the read-and-clear configuration's sign-off reads (``build/read_clear/layout/6_final.def``), with the views of release 1.2 in ``build/handoff_1.2``, of release 1.1 in ``build/handoff_1.1`` and of release 1.0 in ``build/handoff_1.0``; ``make handoff`` alone writes the 1.0 views into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner and mode
     - Made from
   * - ``loop_canceller.gds``
     - layout
     -
     - the final DEF merged with the kit's cell and SRAM layouts
   * - ``loop_canceller.lef``
     - abstract
     -
     - written from the final DEF, with the antenna areas of each pin (below)
   * - ``loop_canceller.v``
     - netlist
     -
     - written from the final DEF, without fill cells
   * - ``loop_canceller_slow.spef``, ``loop_canceller_fast.spef``
     - parasitics
     - slow, fast
     - one extraction of the final DEF with the platform's rules at nominal, its capacitance scaled by 1.12 (slow) and 0.88 (fast)
   * - ``loop_canceller_slow.lib``
     - timing model
     - slow (1.08 V, 125 C), mode ``func``
     - the final DEF with the slow SPEF, under the functional hand-off SDC without its driving cells
   * - ``loop_canceller_fast.lib``
     - timing model
     - fast (1.32 V, -40 C, SRAMs at -55 C), mode ``func``
     - the final DEF with the fast SPEF, under the functional hand-off SDC without its driving cells
   * - ``loop_canceller_func.sdc``, ``loop_canceller_shift.sdc``
     - constraints
     - ``func``, ``shift``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` read with both corners' parasitics, with each port budget referred to a register
   * - ``loop_canceller_spares.tsv``
     - spare list
     -
     - generated from the final DEF and the change's record by ``scripts/spare_list.py``: each spare free or used, with the nets on its pins (section Spare cells)
   * - ``loop_canceller_mask_changes.txt``
     - mask change list
     -
     - generated by ``scripts/mask_changes.py`` from the 1.2 and 1.3 GDS, layer by layer (section Spare cells)
   * - ``manifest.txt``
     - manifest
     -
     - the sums of the views and of the database they come from (below)

The parasitics are extracted as sign-off extracts them, and the corners keep sign-off's form: the values of the nominal extraction stand unchanged and the corner is set by ``*C_UNIT 1.12 PF`` or ``*C_UNIT 0.88 PF``.
A chip tool must therefore accept a SPEF whose ``*C_UNIT`` is other than 1 PF.
The typical corner has no views.
The Liberty models cover mode ``func`` only, so scan shift at the chip is timed from the netlist and SPEF.

The setup and hold checks of the Liberty models include the block's 5% OCV derates, but their clock-to-output arcs do not.
A chip session must therefore apply its own derates to the block instance, as it does to its own cells (``runs/handoff_timing.rst``).

The manifest starts with the line ``loop_canceller hand-off views`` and holds these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``signed off``
     - ``yes``, or ``no`` with the reasons. ``make handoff`` writes ``no, written by make handoff outside make signoff``. Signing (``make handoff-sign``, the first step after the whole sign-off run of ``make signoff``) writes ``yes`` only when that run ended with SIGNOFF PASS and exit status 0, read this DEF, and the views, the database, the commit and a clean tree are as they were when the views were written. A recording run (``SIGNOFF_FLAGS=--record``) writes its figures into ``runs/signoff.csv`` before the signing, so a tree whose only change is that file, in rows of the run's own configuration that hold the run's own figures, counts as clean, and the field ``tree at signing`` says so (``make handoff-sign-record-fails``).
   * - ``commit``
     - the commit at which the views were written
   * - ``tree``
     - ``clean``, or ``uncommitted changes`` with a sha256 of them
   * - ``written``
     - the time of writing, UTC
   * - ``built from``
     - the DEF the views come from
   * - ``release``, ``eco``, ``eco 2``, ``configuration``
     - the release the views belong to (1.3), the patches of the functional changes with their sha256 (``eco/clip_count.patch`` of 1.1 and ``eco/read_clear.patch`` of 1.3), and the sign-off configuration that judges the layout
   * - ``patch``, ``patch 2``, ``patch 3``
     - for release 2.0, the three patches of the derivative's sources with their sha256, in the order applied (``eco/clip_count.patch``, ``eco/read_clear.patch``, ``eco/t48.patch``)
   * - ``base 1.2``, ``base 1.1``, ``base 1.0``
     - the released layouts that this one was made from, each DEF with its sha256
   * - ``sign-off run``, ``sign-off report``
     - the log and the report of the sign-off run, added by signing
   * - ``verdict``, ``exit status``
     - the last line of that log and the run's exit status
   * - ``run date``, ``signed``
     - the time of that log and of signing, UTC
   * - ``tree at signing``
     - present only when a recording run's rows were the tree's one change at signing

Below the fields, the section ``database`` gives the sha256, key and path of each file of the sign-off configuration (the synthesized netlist, the final DEF and the GDS, and the released DEF that the layout started from as ``frozen.start``), and the section ``views`` the sha256 and name of each view.
The GDS is written without time stamps, so a rebuild from the same DEF gives the same file and the manifest proves every view.

Every signal pin of the LEF abstract carries the antenna areas of the cells that its net meets inside the block, summed from the kit's cell LEF, so that the chip router can judge the nets that enter or leave the block.
An input pin has the gate area (``ANTENNAGATEAREA``) of every gate on its net, mostly a port buffer or a delay cell that hold repair put in its place, and the diffusion area of an antenna diode where its net has one.
An output pin has the diffusion area (``ANTENNADIFFAREA``) of the cell that drives it.
``ahb_htrans[0]``, which the block does not read, meets no cell and has a gate area of 0.
The partial metal and cut areas of the wires inside the block, as the abstract gives them, also stand on each pin.
``make handoff`` fails when a signal pin is left without its area.

Spare cells
===========

Release 1.2 holds 37 groups of 32 spare cells, so that a later change of function can be made in the metal and via layers alone.
A group holds 25 spares (two each of ``inv_2``, ``nand2_2``, ``nor2_2``, ``buf_2``, ``buf_4``, ``dlygate4sd3_1`` and ``sdfrbpq_1``, one each of ``and2_2``, ``or2_2``, ``xor2_1``, ``xnor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_1``, ``nand3_1``, ``buf_8``, ``slgcp_1`` and ``tiehi``) and the seven ``tielo`` cells that tie their 50 inputs, at most eight on each.
Spare outputs are open, and a spare flop has its clock, data, scan inputs and reset tied low, so it holds 0 and is on no chain (:doc:`specification`, section Release 1.2 spare cells).

The spare list ``loop_canceller_spares.tsv`` gives every spare and tie cell with its kind, place (lower-left corner in um), orientation, group and the tie cell on each input.
The reach below was measured on the final DEF by ``make spare-reach`` (run ``signoff_spares``); it is the distance, Manhattan and centre to centre, from a placed standard cell or a register to the nearest spare of each kind, and a row that names several kinds gives the largest figure among them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
     - Cells, largest (um)
     - Cells, 95% (um)
     - Registers, largest (um)
   * - ``inv_2``, ``nand2_2``, ``nor2_2``
     - 74 each
     - 240.3
     - 187.7
     - 237.3
   * - ``and2_2``, ``or2_2``, ``xor2_1``, ``xnor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_1``, ``nand3_1``
     - 37 each
     - 244.7
     - 196.0
     - 244.6
   * - ``buf_2``, ``buf_4``
     - 74 each
     - 242.3
     - 185.1
     - 242.3
   * - ``buf_8``
     - 37
     - 230.9
     - 192.2
     - 230.0
   * - ``dlygate4sd3_1``
     - 74
     - 247.1
     - 185.0
     - 247.1
   * - ``sdfrbpq_1``
     - 74
     - 233.7
     - 184.3
     - 233.5
   * - ``slgcp_1``
     - 37
     - 234.8
     - 191.3
     - 234.8
   * - ``tiehi``
     - 37
     - 247.7
     - 195.3
     - 247.1

Every placed cell is within 250 um of a spare of each kind. The furthest lie inside the TMCC decoder (near 410, 860 um) and among the solver's second-half registers (near 570, 490 um), midway between groups of the grid.
The register file (groups 12 and 15), the AHB slave (07 and 08) and the TMCC decoder (17, 21, 22, 23, 30 and 32) hold groups inside the bounding boxes of their cells.
In those units 22 released nets are driven by a cell that already has eight loads, the kit's limit (3 in the register file, 2 in the AHB slave, 17 in the TMCC decoder); a change can only add a load to such a signal through a spare buffer.

A metal-only change keeps every base layer through contact: ``NWell``, ``Activ``, ``GatPoly``, ``pSD``, ``nSD``, ``ThickGateOx`` and ``Cont``, and the SRAMs' own layers.
It may change ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``.
``TopVia1`` and ``TopMetal1`` carry the supply grid and the block's supply pins, and must stay as they are.
Such a change is signed off with a ``[frozen]`` table whose start is the release 1.2 final DEF and whose ``keep`` holds ``base_layers`` (the same cells in the same places, fill included), ``pins`` and ``clock_tree``, and with equivalence proved against the changed RTL's synthesis.
``base_layers`` is the entry that holds the masks below ``Metal1``.
A change of function keeps it but not ``logic``, which allows only sizing, buffering, inverter pairs, cloned gates and swaps of like pins, and so fails on any change of function.
The spares and their tie nets are dont_touch in the database, so a change lifts that on the spares it uses and on their tie nets, and on nothing else.
A trial that rewired one spare ``buf_4`` as a repeater in this way passed sign-off's frozen check with ``base_layers`` kept, with three nets rerouted (``runs/spares.rst``).
A spare flop that a change uses must be stitched into a chain and hung on the clock and reset trees, with its chain's length updated in the chain report.

Release 1.3 is the first metal-only change of function made from the spares.
It uses 25 spare cells of groups 07 (AHB slave), 14 and 15 (register file): five ``nand2_2``, four ``nor2_2``, three ``inv_2``, three ``or2_2``, two each of ``xor2_1``, ``xnor2_1``, ``mux2_2`` and ``a21oi_2``, one ``and2_2`` and one ``nand3_1``; no spare ``tiehi`` was given a net and no cell was added, removed, moved or resized (``runs/read_clear.rst``).
The spare list in the hand-off gives each of them as used, with the nets on its pins; a later change reads it to find the free spares.

The mask change list (``loop_canceller_mask_changes.txt``) compares the 1.2 and 1.3 GDS layer by layer.
The change needs new masks for ``Metal2``, ``Metal3``, ``Metal4`` and ``Metal5`` and for ``Via1``, ``Via2``, ``Via3`` and ``Via4``, eight in all.
``Metal1``, ``TopVia1``, ``TopMetal1`` and every base layer are the same as in 1.2, so their 1.2 masks serve.

With the used spares left out, every placed cell of 1.3 is within 250 um of a free spare of each kind except six kinds near the register file, whose spares of groups 14 and 15 were used: ``nand2_2`` (farthest cell 262.6 um, 75 cells beyond 250 um), ``or2_2`` (301.0 um, 566 cells), ``xor2_1`` (292.4 um, 351), ``xnor2_1`` (287.2 um, 338), ``mux2_2`` (290.0 um, 327) and ``a21oi_2`` (307.3 um, 508), the farthest of each between 1,340 and 1,390 um in x and 390 and 445 um in y (``make spare-reach`` on the 1.3 layout).
A further change in the register file must take those kinds from groups 08 or 20, whose spares are the nearest free ones at up to about 310 um, or build them from the free ``nand2_2``, ``nor2_2`` and ``inv_2`` that remain in reach.

Release 2.0 48-tap derivative
=============================

``loop_canceller_t48`` is the block at 48 taps with three lanes, with the function, ports and register rules of release 1.3 (:doc:`interface`, section Release 2.0 at 48 taps).
It is a macro of its own on a larger outline, so a chip that takes it in place of ``loop_canceller`` needs a new floorplan around it.
The sections above hold for it except where this section says otherwise.
The figures below come from the closure layout and its whole sign-off run ``signoff_t48`` (``runs/t48.rst``).

Choosing between the macros
---------------------------

A 48-tap filter covers echoes at delays D to D + 47 samples from the loop delay D, against D to D + 31 at 32 taps, so a repeater whose coupling path spreads over more than 32 samples needs the derivative.
Otherwise the 32-tap macro is smaller and draws less power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 ``loop_canceller``
     - Release 2.0 ``loop_canceller_t48``
   * - Taps, lanes, echo span
     - 32, two, D to D + 31
     - 48, three, D to D + 47
   * - Die
     - 1,910.88 x 1,202.04 um (2.297 mm2)
     - 2,031.84 x 1,277.64 um (2.596 mm2)
   * - Synthesized cells, registers
     - 30,234 (the 1.3 copy's synthesis), 5,038 in the layout
     - 35,839, 5,967
   * - Power in the workload at 133.33 MHz, slow corner
     - 44.0 mW
     - 51.5 mW
   * - Tap update after the last carrier, limit
     - at most 59,931 cycles, 61,904
     - at most 89,883 cycles, 91,856
   * - ``CONFIG``, tap words
     - 0x0000_0220, 0x800 to 0x87C
     - 0x0000_0330, 0x800 to 0x8BC
   * - Core reset
     - ``hclk`` must run through a core reset and two cycles after it
     - ``hclk`` must run through a core reset and four cycles after it
   * - Scan chains (core, ``hclk``)
     - eight of 614 to 621 flops, one of 100
     - eight of 733 or 734 flops, one of 101
   * - Ports, edges, SRAMs, grid, clocks, modes
     - the same in both
     - the same in both

The power is sign-off's figure for the testbench's workload (run ``signoff_read_clear`` and ``signoff_t48``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.3
   * - Die
     - 2,031.84 x 1,277.64 um (2,595,960 um2)
     - 1,910.88 x 1,202.04 um (2,296,954 um2)
   * - Core, lower-left corner at (12.00, 11.34)
     - 2,007.84 x 1,254.96 um
     - 1,886.88 x 1,179.36 um

Every port keeps its edge of release 1.3, and the interfaces keep their order along each edge.
The pins are spread along the new edges, each interface within the range that the pin placer is given (``build/t48/flow/1_floorplan.log``).

.. list-table:: Pin ranges, x on the north and south edges and y on the west and east edges (um)
   :header-rows: 1

   * - Interface
     - Edge
     - Release 2.0
     - Release 1.3
   * - Received samples
     - north
     - 1,625.96 to 2,019.84
     - 1,625.96 to 1,898.88
   * - AHB-Lite, clocks, resets, test and scan
     - south
     - 1,625.96 to 2,019.84
     - 1,625.96 to 1,898.88
   * - Carrier bus in
     - west
     - 363.03 to 513.03
     - 337.32 to 487.32
   * - Carrier stream
     - west
     - 533.03 to 822.77
     - 507.32 to 772.12
   * - Cancelled samples
     - west
     - 822.77 to 1,132.52
     - 772.12 to 1,056.92
   * - Carrier bus out
     - east
     - 363.03 to 513.03
     - 337.32 to 487.32
   * - Reference samples
     - east
     - 533.03 to 705.83
     - 507.32 to 655.94

The pin table of the derivative gives the position and layer of every pin.

.. include:: pins_t48.rst

Memories and test
-----------------

.. list-table::
   :header-rows: 1

   * - Instance in the netlist and DEF
     - Lower-left corner (um), orientation
   * - ``u_pilot_history.u_history_bank0.u_macro``
     - (12.00, 1145.34), N
   * - ``u_pilot_history.u_history_bank1.u_macro``
     - (826.08, 1145.34), N
   * - ``u_pilot_history.u_history_bank2.u_macro``
     - (12.00, 11.34), FS
   * - ``u_pilot_history.u_history_bank3.u_macro``
     - (826.08, 11.34), FS
   * - ``u_tap_solver.u_twiddle_generator.u_twiddle_table.u_macro``
     - (602.88, 215.46), N
   * - ``u_echo_filter.u_delay_line.u_macro``
     - (1602.72, 718.20), N

The macros, their words and their tied pins are those of section Memories.

The nine chains keep their ports and clocks.
Chains 0 and 4 hold 734 flops, chains 1, 2, 3, 5, 6 and 7 hold 733, and the ``hclk`` chain 8 holds 101, which is 5,967 flops in all (``build/t48/flow/3_scan.log``).
The netlist also holds 86 spare scan flops, which are on no chain and have their clocks tied low.
The scan shift through the nine chains passed on the hand-off netlist (``make t48-scripts``, ``runs/t48.rst``).

Power
-----

The chip's straps follow the rule of section Power.
At a pitch of 150 um per net at least eight straps per net cross the 1,277.64 um height, since 1,277.64 / 150 = 8.5 gives eight or nine by the offset of the straps, which is the count over release 1.3 too.
Across the 2,031.84 um width a 10 um strap has 0.0145 x 2,031.84 / 10 = 2.95 ohm, against 2.77 ohm over release 1.3.
The third lane adds switching in the workload, so the drop at the straps was solved again on the derivative's layout: fed only at the strap crossings, the closure layout drops 2.50 mV (0.209%) on VDD and 3.17 mV (0.264%) on VSS at 52.0 mW, within the block's share of 0.5% per rail (``make ir-straps`` in ``make t48-scripts``, ``runs/t48.rst``).

Core reset
----------

The derivative's AHB slave follows the core's released reset instead of ``core_rst_n``, and after a core reset the core performs no access until it has seen the slave withdraw every request of that reset (:doc:`specification`, section Release 2.0 core reset across a refused access).
A refused access therefore never reaches the core, whatever the phase of the two clocks, and a read of ``ERRORS_RC`` or ``CLIP_COUNT_RC`` that got ERROR restarts nothing.
The rule asks one thing of the chip: ``hclk`` must run throughout a core reset and for at least four ``hclk`` cycles after ``core_rst_n`` rises, as it does in a chip that keeps its bus clock running.
A core reset that the slave does not see leaves every later access waiting, until a core reset that it sees.
``core_rst_n`` must still be held low for four ``core_clk`` cycles, and the AHB side ends accesses with ERROR until two ``hclk`` edges after the core has left reset, which is at most two ``core_clk`` cycles later than in release 1.3.
Release 1.3 keeps its own rule, with its case of a short core reset across a refused access, and release 1.3.1 takes the derivative's (section Releases 1.3.1 and 2.0.1).

Software
--------

Software reads the size from ``CONFIG`` and the taps from their 48 words (:doc:`interface`, section Release 2.0 at 48 taps).
A solve ends at most 89,883 cycles (674 us) after the last carrier, so software that reloads the twiddle table may wait that long for ``STATUS.SOLVE_BUSY`` to read 0.

Hand-off views
--------------

``make signoff`` writes the derivative's views into ``build/handoff_2.0``, apart from the views of releases 1.0 to 1.3, and every file is named after the macro.
The set holds ``loop_canceller_t48.gds``, ``loop_canceller_t48.lef``, ``loop_canceller_t48.v``, ``loop_canceller_t48_slow.spef``, ``loop_canceller_t48_fast.spef``, ``loop_canceller_t48_slow.lib`` and ``loop_canceller_t48_fast.lib`` (libraries ``loop_canceller_t48_slow`` and ``loop_canceller_t48_fast``), ``loop_canceller_t48_func.sdc``, ``loop_canceller_t48_shift.sdc``, the spare list ``loop_canceller_t48_spares.tsv`` and a manifest of its own, whose first line is ``loop_canceller_t48 hand-off views`` and whose release is 2.0.
There is no mask change list, since no change has been made on the derivative's layout.
The manifest names release 2.0, the three patches of the derivative's sources (``eco/clip_count.patch``, ``eco/read_clear.patch`` and ``eco/t48.patch``) and the commit, and is signed with the verdict of the whole sign-off run that read the same DEF (``runs/t48.rst``); the release run of commit b8cfdc6 signed the views of release 2.0 (``runs/release_2.0.rst``).
The hand-off timing against sign-off (``make handoff-timing`` in ``make t48-scripts``) stays within 2% of the period.

Releases 1.3.1 and 2.0.1
========================

Release 1.3.1 is to replace release 1.3 as ``loop_canceller``, and release 2.0.1 release 2.0 as ``loop_canceller_t48``.
Both mend the count of an order error, which now lands in ``ERRORS.CARRIER_ORDER`` in the cycle of its carrier, and release 1.3.1 takes release 2.0's core-reset rule (:doc:`specification`, section Releases 1.3.1 and 2.0.1; :doc:`interface`, section Releases 1.3.1 and 2.0.1).
Each is a new layout of its mended sources on the outline of the release that it replaces, with every pin at its released place (the pin tables of section Connections and of section Release 2.0 48-tap derivative hold for them), the same SRAM places, grid, clocks, modes and scan ports.
A chip built around release 1.3 or 2.0 takes the new macro without a change at its boundary, but every view is new: GDS, LEF, netlist, parasitics, timing models, SDC and spare list.
Neither release is signed off: ``make signoff`` of commit c5abb87 gave SIGNOFF PASS as a release run at all seven levels and passed every project script on release 2.0.1, but on release 1.3.1 the floorplan check fails its starting utilization, 0.473 against 0.46 plus or minus 0.01 (release 1.0's outline with the spare groups placed from the start; the netlist alone starts at 0.464), so the run does not pass as a whole (``runs/release_fix.rst``).
Until a run passes, releases 1.3 and 2.0 are the signed-off views, with the faults that their sections list.
The figures below come from the recording runs ``signoff_fix`` and ``signoff_t48_fix`` and the project's scripts on the same layouts (``runs/fix.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 ``loop_canceller``
     - Release 2.0.1 ``loop_canceller_t48``
   * - Die, pins, SRAM places
     - those of release 1.3
     - those of release 2.0
   * - Synthesized cells
     - 30,355
     - 35,668
   * - Spare groups, built in at placement
     - 38 groups, 1,178 spares and 304 tie cells
     - 41 groups, 1,271 spares and 328 tie cells
   * - Scan chains (core, ``hclk``)
     - eight of 615 to 620 flops, one of 101
     - eight of 733 or 734 flops, one of 101
   * - Setup slack at slow, func / shift
     - +0.228 / +1.750 ns
     - +0.214 / +0.817 ns
   * - Hold slack at slow / fast
     - +0.145 / +0.095 ns
     - +0.274 / +0.096 ns
   * - Power in the workload at 133.33 MHz, typical corner
     - 42.84 mW
     - 50.66 mW
   * - Drop fed only where the chip's straps cross, VDD / VSS
     - 0.240% (VDD) and 0.227% (VSS)
     - 0.235% (VDD) and 0.223% (VSS)
   * - Core reset
     - ``hclk`` must run through a core reset and four cycles after it
     - ``hclk`` must run through a core reset and four cycles after it

The spare groups are the derivative's (section Release 2.0 48-tap derivative): the spare list in the views gives each spare with its kind, place and ties, and ``make spare-reach`` measures the reach on each layout (``runs/fix.rst``).
Release 1.3.1 has no ``mask_changes`` file and no spare in use, since it is not a change of the 1.3 layout.

``make signoff`` writes the views of release 1.3.1 into ``build/handoff_1.3.1`` and those of release 2.0.1 into ``build/handoff_2.0.1``; ``make fix-signoff`` and ``make t48-fix-signoff`` build, sign and check each alone.
Each manifest names its release, the patches of its sources (``eco/clip_count.patch``, ``eco/read_clear.patch``, ``eco/reset_request.patch`` and ``eco/carrier_order.patch`` for 1.3.1; ``eco/clip_count.patch``, ``eco/read_clear.patch``, ``eco/t48.patch`` and ``eco/carrier_order.patch`` for 2.0.1) and the commit, and is signed with the verdict of the whole sign-off run that read the same DEF.
