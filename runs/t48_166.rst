=====================================================
Release 2.1 166.67 MHz speed grade, study and plan
=====================================================

Release 2.1 is the 48-tap derivative at ``core_clk`` 6.0 ns, ``loop_canceller_t48_166``.
Its sources are release 2.0's with ``eco/t48_166_bench.patch`` and ``eco/t48_166.patch`` on top, in the copy ``build/t48_166/copy`` (``make t48-166-copy``), and it is built by the release 2.0 flow with the make variables of ``t48_166.mk``, on 2.0's outline until its own is derived at the RTL freeze.
The specification gives the plan (``doc/specification.rst``, section Release 2.1 166.67 MHz speed grade), and design review rows I1 to I4 say what covers each risk.
This is the record of the study of the unchanged RTL at 6.0 ns, of the figures behind the retiming plan, and of the testbench made correct at any core period.
No RTL has changed yet but the top's name.

The flow option
===============

Placement can time the SRAMs with their planned clock lead as ideal latency on their clock pins (``PLACE_MACRO_LEAD``, ``flow/macro_lead.tcl``, commit 0f6a56a).
Unset, the placement and spare stages run as before.
With the changed scripts, placement of 1.0 and 2.0 was run again in a clone on the release run's build folder (6 layout threads), and gave byte-identical DEFs and databases, so every later stage of the released layouts has the same inputs:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``4_placed.def`` sha256, release run
     - Placed again with the option
   * - 1.0
     - 3ab7a20b
     - 3ab7a20b, database 790cd3c0 as before
   * - 2.0
     - 2c88fb3d
     - 2c88fb3d, database 723b0b98 as before

A rebuild of commit cb119c8, which holds the option and the grade's make includes, from an empty build folder in a clean clone (``make gds eco-layout spares-layout rc-layout t48-layout``, 6 layout and 8 synthesis threads, 17 min 5 s while other runs shared the machine) gave the recorded DEFs and GDS of all five released layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF sha256, recorded
     - GDS sha256, recorded
     - Rebuilt at cb119c8
   * - 1.0
     - 2c7451df
     - 7ab7a4f7
     - 2c7451df, 7ab7a4f7
   * - 1.1
     - 0475a7b6
     - a3169d35
     - 0475a7b6, a3169d35
   * - 1.2
     - 38edeb53
     - fa755a2e
     - 38edeb53, fa755a2e
   * - 1.3
     - dbd477d1
     - ab1da5b2
     - dbd477d1, ab1da5b2
   * - 2.0
     - 00e24f6b
     - 484263d6
     - 00e24f6b, 484263d6

Study
=====

The study ran on commit cb119c8 (``make t48-166-study``), with the grade's copy before the bench patch, which touches no RTL, constraint or flow file.
Synthesis took 2 min 23 s at 8 threads, the flow to the placed layout with spares 33 s at 6 threads, the timing queries 10 s.

.. list-table:: Size against release 2.0 (2.0 from the release run's build folder)
   :header-rows: 1

   * - Figure
     - 2.0 at 7.5 ns
     - 2.1 study at 6.0 ns
   * - Synthesized cells
     - 35,839
     - 36,391 (+1.5%)
   * - Synthesized area with the SRAMs
     - 1,047,102 um2
     - 1,056,116 um2 (+0.9%)
   * - Synthesis's own worst slack (ideal clocks, fan-out wires)
     - -2.211 ns
     - -2.745 ns
   * - Placed cells with spares
     - 45,878
     - 47,687
   * - Placed design area, utilization
     - 1,209,329 um2, 48%
     - 1,222,605 um2, 49%
   * - Placed WNS / TNS, slow corner
     - +1.094 / 0 ns
     - +0.068 / 0 ns

The placement repair aims at 0.9 ns (``place_setup_margin`` of 2.0's outline); it began at -0.364 ns with 2,072 endpoints short of its margin, resized 5,621 cells, inserted 926 buffers and ended at +0.049 ns ("Unable to repair all setup violations"), which detailed placement left at +0.068 ns.
No endpoint fails at placement, and 1,895 lie below +1.0 ns.
Fast setup is +1.170 ns, and hold at the ideal clocks +0.298 ns (slow) and +0.092 ns (fast).

Classes
-------

``build/scripts/t48_166/study/report.txt`` groups the endpoints below +1.0 ns by the classes of ``scripts/path_classes.py``, with the worst path of each:

.. code-block:: text

   class                  failing  listed  worst   worst path
   port                   0        44      +0.068  ref_valid -> u_register_file.ref_overrun_count[6], 12 cells, 1.454 ns in cells, 0.069 ns in wires
   lane multiply          0        97      +0.110  g_lane[1].u_lane.sample_operand[10] -> g_lane[1].u_lane.product_im[23], 36 cells, 5.339 ns, 0.023 ns
   SRAM read              0        312     +0.229  u_history_bank0.u_macro/A_DOUT[24] -> u_history_bank0.read_data[24], 4 cells, 5.933 ns, 0.008 ns
   tap write              0        1158    +0.246  u_echo_filter.update_pending -> g_lane[2].u_lane.g_tap[3].tap_value[5], 43 cells, 5.190 ns, 0.028 ns
   solver multiply        0        74      +0.385  u_tap_solver.history_pipe[3][2] -> u_tap_solver.product_ii[26], 26 cells, 5.051 ns, 0.013 ns
   SRAM input             0        4       +0.442  u_tmcc_decoder.carrier_index_q[0] -> u_twiddle_table.u_macro/A_WEN, 35 cells, 4.013 ns, 0.111 ns
   other                  0        69      +0.489  u_tmcc_decoder.carrier_index_q[2] -> u_pilot_extractor.entry_1[9], 28 cells, 4.940 ns, 0.007 ns
   register readback      0        32      +0.491  u_tmcc_decoder.carrier_index_q[0] -> u_register_file.read_data[27], 44 cells, 4.809 ns, 0.119 ns
   tap solver             0        37      +0.527  u_twiddle_table.read_data[10] -> u_twiddle_generator.sine_turn[23], 26 cells, 4.796 ns, 0.127 ns
   lane reduction         0        34      +0.538  u_echo_filter.product_first -> g_lane[1].u_lane.lane_sum_re[28], 26 cells, 4.858 ns, 0.033 ns
   echo filter            0        23      +0.649  u_echo_filter.input_entry -> u_echo_filter.result_i[0], 25 cells, 4.775 ns, 0.006 ns
   window to lane         0        7       +0.697  u_echo_filter.slot[3] -> g_lane[1].u_lane.sample_operand[18], 14 cells, 4.490 ns, 0.157 ns
   tap update step shift  0        4       +0.768  u_tap_solver.step_snapshot[2] -> u_tap_solver.tap_update_delta_re[15], 21 cells, 4.647 ns, 0.013 ns

Of the class "other", 5 endpoints are the pilot entry (the index times 2731), 55 lie behind the carrier order compare (39 TMCC vote counts, 12 ``ERRORS`` counts, the solver's ``busy``, the acknowledge, the error and the pilot's valid flag), and the rest are the TMCC layer decision and ``SOLVE_COUNT``.
The SRAM input and register readback classes also start at the carrier index and pass the same compare, built by synthesis as a ripple chain of 2.4 ns, before the solver start.
The two ``scan_in`` paths in the port class end at the scan data input of a capture flop of history bank 2 (+0.833 and +0.978 ns).

SRAM reads and writes
---------------------

Each SRAM's read (into its capture register) and write (every input pin, from a ``core_clk`` launch) were timed at leads of 0 and 0.7 ns; the slack moved by exactly the lead in both directions, as it must with an ideal lead, and the window follows:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read slack at lead 0
     - Write slack at lead 0
     - Floor
     - Ceiling
     - Worst write
   * - Delay line
     - +0.002
     - +2.270
     - 0.00
     - 2.27
     - the history's clear flag to ``A_WEN``, 11 cells
   * - History bank 0
     - -0.471
     - +2.118
     - 0.47
     - 2.12
     - ``solver_enable`` to ``A_WEN``, 15 cells
   * - History bank 1
     - -0.054
     - +1.823
     - 0.05
     - 1.82
     - ``solver_enable`` to ``A_DIN[36]``, 20 cells
   * - History bank 2
     - -0.003
     - +1.610
     - 0.00
     - 1.61
     - ``solver_enable`` to ``A_WEN``, 14 cells
   * - History bank 3
     - -0.022
     - +1.882
     - 0.02
     - 1.88
     - ``solver_enable`` to ``A_WEN``, 13 cells
   * - Twiddle table
     - -0.160
     - +1.142
     - 0.16
     - 1.14
     - carrier index through the order compare and the solver start to ``A_WEN``, 35 cells

The same queries at both ends of each window gave the read at -0.004 to +0.002 ns at the floor and the write at -0.002 to +0.003 ns at the ceiling, with the other side at the window's width (``srams.tsv``).
Bank 0's read passes four cells (5.933 ns) where the others pass one or two (5.445 to 5.619 ns).
With the carrier index's paths set false in a one-off query, the twiddle table's worst write is ``solver_enable`` to ``A_WEN`` at +1.948 ns, the ceiling once the plan's twiddle refusal is in.

Ports
-----

.. code-block:: text

   interface         failing  worst   inside  budget  worst path
   carrier_inputs    0        +2.104  0.315   2.800   carrier_valid -> u_tmcc_decoder.valid_q, 2 cells
   bus_inputs        0        +1.807  0.192   2.400   bus_in_data[12] -> u_carrier_bus_pipe.stage_west_data[12], 1 cell
   bus_outputs       0        +1.672  0.728   2.400   u_carrier_bus_pipe.stage_east_data[50] -> bus_out_data[50], 3 cells
   received_inputs   0        +0.386  2.050   2.800   rx_valid -> u_register_file.rx_overrun_count[6], 11 cells
   reference_inputs  0        +0.068  1.523   2.000   ref_valid -> u_register_file.ref_overrun_count[6], 12 cells
   cancel_outputs    0        +1.600  1.200   2.800   u_echo_filter.cancel_q[11] -> cancel_q[11], 4 cells
   ahb_inputs        0        +7.176  2.908   10.500  hreset_n -> u_ahb_slave.core_write_data[23], 14 cells
   ahb_outputs       0        +9.588  0.912   10.500  u_ahb_slave.hrdata[22] -> ahb_hrdata[22], 3 cells

The budget is the period less the locked input or output delay and the setup uncertainty; "inside" is the path's delay within the block, from the port or from the launching clock edge.
Only the received and reference strobes run logic before their first register.

Crossings
---------

.. code-block:: text

   crossing                          slack   delay  path
   request and withdrawal            +5.215  0.396  u_ahb_slave.core_request -> u_request_sync.first_stage, 1 cell
   held fields (bound 9.0 ns)        +2.269  6.396  u_ahb_slave.core_address[1] -> u_register_file.read_data[5], 21 cells
   acknowledge, error and read data  +4.173  1.478  u_register_file.error -> u_ahb_slave.hrdata[26], 9 cells
   released reset                    +5.080  0.552  u_reset_sync.second_stage -> u_core_reset_sync.first_stage, 2 cells
   core reset port                   +5.274  0.474  core_rst_n -> u_reset_sync.second_stage/RESET_B, 2 cells

The held fields reach the read data at 6.396 ns, against 5.967 ns on 2.0's final layout; synthesis at the derived bound of 9.0 ns built the path slower than at 2.0's bound of 7.5 ns.
Against one core period this path would fail, which is why the bound was derived again (specification, section Crossing bounds).

Early sign-off
--------------

``signoff run signoff/loop_canceller_t48_166.toml --early build/t48_166/flow/4_placed.def`` (4 jobs, 1 min 29 s) passed everything that an early run judges:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 87 s
   PASS  constrained  19 of 19 items passed, 87 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  sdc          21 of 21 items passed, 88 s
   figures: timed_endpoints=37228 exceptions=14 excepted_endpoints=17240 max_delays_ns=15
   SIGNOFF PARTIAL loop_canceller_t48_166 (not signed off): 4 passed; not applicable: placement

An early run times no path, so the study's slack is the flow's, at ideal clocks and placement parasitics.

Testbench at any core period
============================

``eco/t48_166_bench.patch`` (sha256 884d8485, commit e1a0462) changes ``tb/tb_loop_canceller.sv``, ``tb/tb_drive.svh``, ``tb/tb_runs.svh`` and ``tb/README.rst`` only; the request monitor, the model and the case generator needed no change.
It was made against 2.0's sources, and ``eco/t48_166.patch`` was made again on top of it.
The runs below are on the bench copy (2.0 RTL, top ``loop_canceller_t48``) unless noted, on a machine shared with other runs.

Twelve runs
-----------

``make t48-166-bench BENCH_PERIOD_NS=7.5`` and ``=6.0``, built as sign-off builds the bench; the time is each run's wall time, against sign-off's 40 s for all twelve:

.. code-block:: text

   run                              7.5 ns                   6.0 ns
   workload                         2.164 s    199,620 cyc   1.366 s    199,942 cyc
   solve_collisions                 2.237 s    236,836       1.724 s    237,159
   pairing_phase_a+pairing_phase_b  2.415 s    221,842       2.613 s    222,476
   reference_late                   1.613 s    110,964       1.098 s    111,289
   filter_limits                    1.412 s    137,012       0.892 s    137,336
   tmcc_change                      1.331 s    127,476       0.841 s    127,799
   ahb_protocol                     0.212 s     21,799       0.332 s     26,240
   reset_core                       1.679 s    172,024       2.300 s    209,966
   reset_ahb                       10.881 s  1,278,324       9.717 s  1,285,412
   reset_ahb_write                  0.027 s      4,018       0.060 s      4,749
   reset_release                    2.789 s    332,650       2.261 s    333,576
   history                          3.043 s    399,386       2.597 s    401,846
   sum                             29.8 s                    25.8 s

Every run passed with no error at both periods (a later rerun of the final patch took 25.5 and 22.0 s in all).
``workload`` printed ``cycles_per_sample 16``, ``sample_latency_cycles 3``, ``bus_latency_cycles 2`` and ``taps 48`` at both, and ``tap_update_cycles`` 89,920 at 7.5 ns, 2.0's record, and 89,912 at 6.0 ns (an upper bound read by polling over the crossing).
At 7.5 ns every run has the same core cycles, AHB transfers, samples checked and figures as the unpatched bench, except that the random bus traffic of ``reset_ahb`` draws 10 transfers differently, because its crossing reads land on other ``hclk`` edges.
The crossing was measured at 2 core edges after the request's ``hclk`` edge at all three phases of the clocks at both periods, and ``reset_ahb`` read all 48 taps in U_t and in U_t + 1 at both.
``reset_core`` swept 1,008 short core resets at both periods (846 refused, 666 raising the request, 600 high at the release at 7.5 ns, 2.0's figures; 828, 648 and 639 at 6.0 ns).
The four-state run ``xprop`` passed at both periods.

Sign-off's coverage and mutants with the patched bench (``-j 4``):

.. list-table::
   :header-rows: 1

   * - Period
     - Configuration
     - Lines
     - Branches
     - Mutants, all and control
   * - 7.5 ns
     - ``signoff/loop_canceller_t48_166.toml -D copy=bench_copy``
     - 99.878% (818 of 819)
     - 98.689% (301 of 305)
     - 28 of 30, 20 of 20
   * - 6.0 ns
     - the grade's copy with the same patches
     - 99.878% (818 of 819)
     - 98.689% (301 of 305)
     - 28 of 30, 20 of 20

The two survivors are the same at both periods and as in 2.0: ``pending_valid`` inverted in ``pilot_history.sv`` line 76 and bit 6 of the clear count in line 102 (``runs/mutants.rst``).
Coverage took 238 and 242 s and mutants about 11 and 14 minutes on the shared machine.

Synthesized netlist
-------------------

``make t48-166-bench-netlist BENCH_PERIOD_NS=7.5`` and ``=6.0`` run the twelve runs on the grade's synthesized netlist (the 2.0 RTL under the grade's name, synthesized at 6.0 ns), four at a time, with cell models that Yosys writes from the slow Liberty, the kit's clock-gate and SRAM models, and no delays.
All twelve passed at both periods, with ``tap_update_cycles`` 89,920 at 7.5 ns and 89,912 at 6.0 ns and the other figures as in RTL; ``reset_ahb`` took 103 s at 7.5 ns on the quick build.
A first build with the kit's own cell models failed every run, with ``bus_out_data`` zero where the bus passed data and responses without a transfer, because those models keep their flops in primitives that Verilator does not clock.
Sign-off's own gate-level check (``signoff run signoff/loop_canceller_t48_166.toml --only gatesim``, on the grade's sources) needs the final netlist as well, which does not exist before routing, and reports an error for it; the runs of its synthesized-netlist part passed at 6.0 ns from three random starts and all ones in a run on the patch of sha256 d7b3210c.

The unpatched bench at 6.0 ns
-----------------------------

``make t48-166-bench-unpatched-fails``: ``reset_ahb`` of 2.0's own bench fails at 6.0 ns, first with

.. code-block:: text

   ERROR core 8736 (52413.1 ns): the crossing is measured for 8 core_clk cycles in 3 hclk cycles, not at 6.000 ns

and then with accesses performed in other cycles than it expects and the landing reads, 60 errors printed.

Bad inputs at both periods
--------------------------

``make t48-166-bench-fails`` runs every bad input of the derivative's bench on the patched bench at 7.5 and at 6.0 ns, and each must fail with its message at both.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message at 7.5 and at 6.0 ns
   * - every ``+inject_error`` kind of ``bench-inject`` (17 items)
     - the comparison of the value turned wrong, for example ``TAP[0] read in core cycle U_t + 0 returned 00000000, expected 00000001``
   * - tap 14 of each lane loaded on the falling edge (``tap_gate_falling_edge.patch``)
     - ``TAP[14] read in core cycle U_t + 0 returned 0fe1001e, expected 00000000``
   * - a ``CLIP_COUNT`` write losing to an output of its own cycle (``clip_count_clear_loses_t48.patch``)
     - ``CLIP_COUNT after a write of 00000001 performed in cycle P + 0: read 00000004 from 024, expected 00000000``
   * - the 1.0 RTL
     - ``read of 024 ended with ERROR``
   * - a view read restarting at zero (``read_clear_restart_loses.patch``)
     - ``CLIP_COUNT after a CLIP_COUNT_RC read in cycle R with an output counted in R + 0: read 00000000 from 024, expected 00000001``
   * - the 1.2 RTL
     - ``CLIP_COUNT_RC read planned for hclk edge N (core cycle C) was taken at edge N with ERROR``
   * - held fields kept through a core reset, on the 1.3 RTL (``reset_view_keep_fields.patch``)
     - ``ERRORS_RC read after the ERRORS_RC read with a core reset of 4 cycles sampled at A + 3, ... returned 00020000, expected 00030000, every event since R0``
   * - the request monitor on the 1.3 RTL
     - ``the core performed a request raised ... ns before its release`` (441 errors at 7.5 ns, 2.0's record; 499 at 6.0 ns)
   * - the six hand-written mutants of the 1.3 logic on the 2.0 RTL
     - each caught by ``reset_ahb``

``reset_view_keep_fields.patch`` passes on the 2.0 RTL at both periods, because the 2.0 core performs no refused request, so it is carried on the 1.3 RTL.
At 6.0 ns the 1.3 RTL also fails ``reset_core`` at the ports (19 errors, views restarted and refused ``TWIDDLE`` writes landed by late performs), where at 7.5 ns its late performs are invisible reads; the request monitor's target therefore requires the monitor's errors and the errors of the same run without the monitor to add up to the total.
``+inject_error=9`` is described in ``tb/README.rst`` but is not in ``tb.mk``'s list, and was not run; ``t48-cases-fails`` does not involve the bench.
The final patch (884d8485) gave the same failures at both periods: at 6.0 ns in the clean-clone CI run of commit a07186f (every bad input, 1,472 s), and at 7.5 ns in a working-area run of all of them three at a time on commit fbbb37d (18 min 44 s).

Request monitor on the grade's sources
--------------------------------------

``make t48-166-request-monitor`` builds ``reset_core`` with ``tb/tb_request_probe.sv`` on the grade's copy and runs it at both periods; both passed, with 600 (7.5 ns) and 639 (6.0 ns) requests high at a core release and none performed late or after its withdrawal.
At 6.0 ns the monitor showed nine short resets that end before the slave sees the acknowledge of an access that the core performed just before the fall; the request is then still high at the release, which the bench's own count did not predict.
The count now includes them.

Checks and bounds that the patch touches
----------------------------------------

.. code-block:: text

   check or bound                  before (7.5 ns only)                after (7.5 / 6.0 ns)
   core period                     any, correct at 7.5 ns only         6.0 to 7.5 ns in whole ps, else BENCH FAIL at time 0
   hclk offset                     3.1 ns                              3.1 ns, or the first ps after it that keeps the edges apart
   edge guard                      none                                hclk against core_clk and core_rst_n against core_clk >= 0.01 ns
   clocks' grid and phases         8 core in 3 hclk cycles             gcd of the periods (2.5 / 2.0 ns), 3 / 3 phases
   measure_crossing                per-phase tables of period 8        core edges after the request edge, at every phase up to three (2 / 2)
   landing reads                   reachable at 7.5 ns only            a landing cycle no hclk edge reaches is reached by stretching one low phase
   AHB-reset sweep of reset_ahb    start mod 3                         start mod phases (3 / 3)
   view sweep floor                40 of 54                            40 in every 54 of 18 x phases (40 of 54 / 40 of 54)
   reset_core offsets              0 to 22 core cycles                 0 to floor((Wmax + 0.5) x 20 / T) (22 / 25)
   short-reset wait states W       7 or 8                              6 + [floor(2T/20) + 1, ceil(3T/20)] (7 or 8 / 7)
   coarse core phases              0.2 + 1.9 n ns                      0.2 + 1.9 n T / 7.5 ns
   fine sweep window               0.1 to 14.6 ns in 0.5 ns steps      0.1 + n 2T/30, n < 30 (0.1 to 14.6 / 0.1 to 11.7 ns)
   hazards high at the release     refused requests                    and performed requests not yet dropped (600 / 639)
   hazard floor                    540                                 the fine sweep's accesses (540 / 540)
   watchdogs                       2, 30, 10, 20, 2, 20, 30, 1 ms      270,000 to 4,000,000 core cycles, reset_ahb times phases / 3

The poll guard of 64 cycles, the AHB transfer watchdog of 200 us, the solve wait of 1872 x taps + 4,000 cycles and the ``hclk``-relative instants of ``reset_ahb`` and ``reset_ahb_write`` were left as they were, since none depends on the core period.

Other periods
-------------

Quick builds of the patched bench ran single runs at other periods: ``reset_ahb`` and ``reset_core`` passed at 6.2 ns (31 phases) on the final code, and at 6.5 ns (13 phases) and 7.0 ns (7 phases) on earlier drafts; ``reset_ahb`` failed at 7.3 ns (73 phases) on a draft before the last change of the crossing measurement and was not run again.
The other runs were tried at 6.0 and 7.5 ns only.
The bench ended at once with BENCH FAIL at 5.0 and 8.0 ns (outside the range), 6.0005 and 7.5001 ns (not a whole picosecond) and 6.001 and 6.05 ns (no ``hclk`` offset keeps the edges apart on their grid).

CI
==

A clean clone of commit a07186f through ``.ci/run`` with an empty ``HOME`` passed all 27 steps in 49 min 10 s, with the grade's function checks at 6.0 ns in 480 s (beside 1.0's), its study in 120 s, and every bad input of its testbench at 6.0 ns, the injected errors and the six hand mutants among them, on the final patch in 1,472 s.
That is over CI's 30 minutes.
The injected errors need the bench's optimised build, which took 22 minutes there, and the hand mutants ran one after the other.
Commit 5c5d1a9 therefore runs the grade's bad RTL at 6.0 ns three at a time in CI and leaves the injected errors and hand mutants to ``make t48-166-bench-fails``, as CI did for the released benches; the released 1.3 and 2.0 benches' bad inputs (334 s) left CI for their own targets, since the locked bench fails the same bad inputs; and the grade's study runs beside the 2.0 placement.
A clean clone of commit 5c5d1a9 through ``.ci/run`` with an empty ``HOME`` then passed all 26 steps in 24 min 48 s on an otherwise idle machine: the function checks 525 s, the placements with the study 141 s, the grade's bad RTL at 6.0 ns with 2.0's bench failing and the request monitor 386 s.

What failed or went unchecked
=============================

* The plan's slack figures are estimates from the study's cell delays with the planned logic taken out, not from a placement of changed RTL.
* The study places on 2.0's outline; the grade's outline is derived at the freeze.
* The SRAM windows rest on ideal leads at placement; the tree's real leads, wiring and extraction come with the first full pass, and the clock stage does not yet check the windows.
* The testbench refuses some periods inside 6.0 to 7.5 ns, those whose clocks' grid is 50 ps or finer (6.05, 6.15 and so on, and any period off the 0.01 ns steps), since it finds no ``hclk`` offset that keeps the edges apart there; every 0.1 ns step is accepted.
* The testbench is correct at 6.0 and 7.5 ns by every run; at other periods only single runs were tried, and ``reset_ahb`` at 7.3 ns was not run on the final patch. At periods of more than three phases the crossing is measured at three of them and the AHB-reset sweep of ``reset_ahb`` grows with the phases (31 phases: 1.57 million cycles against 1.29 million).
* At 6.0 ns some landing reads of ``reset_ahb`` reach their cycle by stretching one low phase of ``core_clk`` by whole steps of the clocks' grid; the count of stretches is not printed. The design is judged at zero delay, but in those windows the clock does not run at a fixed period.
* The crossing measurement takes the request edge (the fourth ``hclk`` edge after the address phase) from 2.0's AHB slave, which the plan keeps; a slave that raised it at another edge would fail the measurement and need a bench change.
* Sign-off's gate-level check needs the final netlist as well, which the grade does not have yet; the 7.5 ns gate-level runs are the project's own, on one start from zeros.
