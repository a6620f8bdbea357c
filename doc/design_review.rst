=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each row below is a fault they showed with a concrete case, the change made to the plan, and the test or run that covers it.
Rows R12 to R15 come from a second reading of the plan, rows E1 to E6 from the reading of the release 1.1 plan (the ``CLIP_COUNT`` register as a functional ECO on the signed 1.0 layout), rows F1 to F3 from the reading of the release 1.2 plan (spare cells in the signed 1.1 layout), rows G1 to G3 from the reading of the release 1.3 plan (the read-and-clear views as a metal-only change of the signed 1.2 layout), rows H1 to H5 from the reading of the release 2.0 plan (the 48-tap derivative on an outline of its own), rows H6 and H7 from the reading of its first full pass, rows I1 to I4 from the reading of the release 2.1 plan (the derivative at 166.67 MHz), and rows J1 to J3 from two faults found in the signed releases 1.3 and 2.0 and the layouts that mend them (releases 1.3.1 and 2.0.1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The solver's phase ignored the centre carrier. Carrier k is bin k - 2808, so an echo at d = 10 came out of the transform turned by 154 degrees, and about half the taps moved away from the echo at every update.
     - high
     - Phase (3m - 2808) d mod 8192, pass start 5384 d and step 3 d.
     - model tests ``closed_loop_delay_8``, ``_64`` and ``_255`` (20 to 25 dB fall in 30 symbols); every tap compared after each solve in the bench runs ``workload`` and ``solve_collisions``
   * - R2
     - Pairing received and reference samples by counts kept since reset moved the applied delay by one sample after some resets, and failed at power-up, where the reference starts thousands of samples after the received stream.
     - high
     - Pairing by arrival, with the window latched at the arrival of received sample k - 2.
     - bench run ``pairing_phase_a+pairing_phase_b`` (the cases ``pairing_phase_a`` and ``pairing_phase_b``), and runs ``reference_late`` and ``reset_release``
   * - R3
     - One history read serves entries m and m + 4. A pilot written into the second half of the word between the read and the use of that half was seen by the stated rule but not by the hardware.
     - medium
     - Visibility stated per word read.
     - bench runs ``solve_collisions`` and ``history``
   * - R4
     - A throughput figure taken as the mean output interval could not fail, because the output pipe has a fixed latency.
     - medium
     - Every received sample is offered 16 cycles apart and every output is compared with a model that has no late estimate.
     - bench run ``workload`` (figure ``cycles_per_sample``)
   * - R5
     - The tap-update slack is 2,000 cycles, and 40 cycles lost per pass would miss the limit at 64 taps by 560 cycles.
     - medium
     - Passes back to back with one fill and one drain per solve. The last update lands 1872 x TAPS + 12 cycles after the last carrier, plus at most 15 cycles of frame deferral.
     - figure ``tap_update_cycles`` against the locked goal, in ``workload`` with AHB reads and pilot writes during the solve
   * - R6
     - After a one-sided reset the crossing kept stale state: an AHB reset after an odd number of accesses made the core run a phantom access, a reset during a write let the core capture half-cleared fields, and a core reset left a withdrawn request to run after release.
     - high
     - Four-phase handshake owned by the core reset. The AHB reset never touches the request or the held fields. A core-in-reset flag ends every waiting access with ERROR and withdraws it.
     - bench runs ``reset_core`` and ``reset_ahb``, each reset alone in every cycle of an outstanding read and write
   * - R7
     - The twiddle table's single port is read in every cycle of a solve, so an AHB access to it would either stall the bus for up to 674 us or steal cycles until the tap-update limit failed.
     - medium
     - Table accesses get ERROR while the solver is enabled or a solve is in progress.
     - bench run ``ahb_protocol``
   * - R8
     - With the AHB reset released through a synchronizer, a transfer in the first cycle after ``hreset_n`` rose was dropped with an OKAY response.
     - medium
     - The AHB release is immediate and timed against ``hclk``. The core side defines each port's outcome in the cycles after the core reset.
     - bench runs ``reset_core`` and ``reset_ahb``, an access on every port in the first cycle after each reset
   * - R9
     - Read literally, "every input goes to a register first" forbids the address-phase decode that ``ahb_hreadyout`` needs, so IDLE transfers would get wait states.
     - medium
     - No combinational path from an input to an output. The address-phase decode may feed the response registers.
     - bench run ``ahb_protocol`` and the protocol assertions in every run
   * - R10
     - The SRAM supply pins are Metal4 stripes along the whole macro in two bands, so straps between mirrored macros reached 3 of about 200 stripes, and VDDARRAY! was not named.
     - medium
     - Metal5 straps over the full length of every macro, crossing both bands, VDDARRAY! tied to VDD.
     - floorplan check (200 of 200 stripes on each bank and 104 of 104 on each 256x32 macro have a via to Metal5), sign-off grid, macros and ir checks on the routed layout
   * - R11
     - The SRAM inputs need about 1.05 ns of hold at the slow corner. Hold repair at the fast corner alone leaves some 600 slow-corner misses.
     - low
     - SRAM clock pins clocked earlier than their registers, hold repaired at both corners.
     - routed sign-off slack in both modes at the slow, typical and fast corners
   * - R12
     - The solver looked for the echo at the filter delay D + t, but the pilots show it at the full loop delay, which also includes the path P from the cancelled output through the remodulator to the reference input. With P = 100 and an echo at D + t = 60 the solver evaluates 60 and finds nothing.
     - high
     - Register ``PATH_DELAY`` (P). The solver uses (3m - 2808)(P + D + t) and the filter keeps D + t.
     - model tests ``closed_loop_delay_64`` (converges with the right P) and ``closed_loop_wrong_path_delay`` (P = 0 against a true 100 falls by 0.4 dB)
   * - R13
     - Pilots of a segment that stops being coherent stayed in the history, so each solve kept adding the same frozen result and drove taps to full scale in about 640 symbols.
     - medium
     - The solver counts every entry of a segment that is not in the mask snapshot as zero, and a segment leaves the mask when TMCC says its layer is differential or when it finds no frame for 205 bits.
     - model test ``mask_change_zeroes_layer``, bench runs ``tmcc_change`` and ``history``
   * - R14
     - The core reset set the AHB-side flag asynchronously. The AHB response flops, not in reset, could sample the flag on different edges, giving OKAY with invalid data or a hung state machine, which zero-delay simulation and static timing do not show.
     - medium
     - ``core_rst_n`` passes through two ``hclk`` flops that it does not reset, and only their output raises the flag and clears the AHB side of the crossing, synchronously.
     - crossings check in sign-off on the routed netlist, bench run ``reset_core``
   * - R15
     - An AHB reset that fell just before an ``hclk`` edge could let the request flop capture a new request while some held data flops loaded the new value and others kept the old one, so the core wrote a mixed value. Once assertion was synchronous, a master that resets its write data register with ``hreset_n`` could still cause it. With ``LOOP_DELAY`` at 0x40 and a write of 0xC8 in its data phase, ``hreset_n`` falls 0.3 ns before the edge that samples ``ahb_hwdata`` and the write data go to 0 at the fall. The slave passed the write to the core at that edge with a mixture of old and new bits, while its own state was already going into reset.
     - medium
     - The AHB state is reset synchronously by ``hreset_n`` OR its two-flop copy (active low), so assertion is synchronous and release stays immediate, and no enable of the crossing depends on ``hreset_n`` falling. The slave samples every access at E0, the first data-phase edge at which the crossing is idle, and raises the request three ``hclk`` edges later, the depth of the reset synchronizer, unless the AHB reset has taken effect by then. A reset that falls before E1 drops the access and a later one lets it through whole (specification, section Resets), so the master is under no obligation at reset. Each access takes three ``hclk`` cycles longer. This RTL change was made after the RTL freeze for this failing case. Closed.
     - bench run ``reset_ahb_write``
   * - E1
     - The patched copy would be synthesized and simulated from the 1.0 files. The synthesis script takes a file-list path as written when it exists from the project's root, and the patch adds no file, so ``rtl/register_file.sv`` and the others resolve to the 1.0 sources. The "patched" netlist then equals 1.0, the ECO finds no changed cone, and equivalence passes on a layout without the counter. The bench would read its cases from the 1.0 folder in the same way.
     - high
     - The copy under ``build/eco/clip_count`` is self-contained: ``scripts/eco_copy.py`` points its file list, design file and bench paths into it, and its check, which resolves each path as the synthesis script does, stops the copy's build when one lies outside it.
     - ``make eco-copy-fails`` (a file list that names ``rtl/register_file.sv`` fails the check and the synthesis); ``make bench-clip-fails`` (the copy's bench fails ``reset_ahb`` on the 1.0 RTL); the ECO's sign-off ``equiv`` check against the patched synthesis
   * - E2
     - Registering the flag inside the subtract-and-saturate stage puts two subtractors and range tests in its cone. The ECO copies cones from the new netlist, whose gate names do not match, so it would duplicate them, about 300 to 400 cells against the 150 planned.
     - medium
     - The count is taken from the output register (full scale on either part), so the new cone reads registers that exist. The estimate comes from the patched synthesis, cone by cone, before the goals are written.
     - ``make eco-cones`` writes the estimate before the layout stage; the ECO's sign-off goals hold cells added, cells removed and nets rerouted to twice it; ``runs/eco_clip_count.rst`` gives both, cone by cone
   * - E3
     - The bench already has twelve runs, the most that sign-off allows, so a thirteenth run for the counter fails the design check.
     - medium
     - The counter test joins an existing run as a further test.
     - the ECO's sign-off design and bench checks: twelve runs, the counter test inside ``reset_ahb``
   * - E4
     - The eight core chains are 613 to 617 flops. Stitching 17 clustered flops into the nearest chain gives a spread of 14 against the floorplan check's limit of 12.6, and the scan-shift script takes its lengths from the 1.0 scan log.
     - medium
     - The new flops are stitched into the two or three nearest chains, shortest first, within the floorplan check's rule, and the ECO writes the chain report that the scan-shift script reads.
     - ``make check-floorplan-final`` and ``make scan-shift`` on the ECO layout, with the chain report that the ECO stage writes (``runs/eco_clip_count.rst``)
   * - E5
     - The ECO configuration has no locked limits under its own name, so its lock check would fail, and there is no record to compare.
     - low
     - Does not hold for the lock: the lock check passes a configuration of another name that includes the locked ``loop_canceller`` limits. The record is written once under the ECO's name.
     - the ECO's sign-off lock and record checks
   * - E6
     - Risk: the 1.0 ECO stage repairs to 0.15 ns setup and 0.1 ns hold margin and re-legalizes the cells it resizes. Run again after the functional change, it would also repair 1.0 paths and move released cells, which the placement keep forbids.
     - medium
     - The ECO's repair works on new cells and nets only, with 1.0 cells fixed in size and place. A 1.0 path that would need repair is reported, not fixed by moving released cells.
     - the ECO's sign-off frozen check (placement and clock tree kept, with the removed cone cells and the new clock sinks listed) and its goals of no 1.0 cell moved or resized; the ECO stage's report of 1.0 paths short of margin (none)
   * - F1
     - The project's own checks count every scan flop. The scan-chain script requires the chain report to hold every ``sdfrbpq`` of the hand-off netlist, and the floorplan check's scan coverage compares every ``sdfrbp*`` with the flops reachable from ``scan_in``, so the two spare flops of each group fail ``make scan-shift`` and ``make check-floorplan-final``. The stage report's ``check_setup -no_clock`` stops on their tied clock pins.
     - high
     - The three checks read the spare list. A scan flop may stay off the chains and unclocked only if it is listed and its clock pin is on a tie net.
     - ``make spares-checks-fails`` (two tied flops in the placed layout: all three checks pass with both listed and fail on the one left out); scan shift, floorplan check and stage report on the 1.2 layout
   * - F2
     - The register file and the AHB slave have no placement box, so a stage that looks for a box by the unit's name finds none, places no group inside it and counts zero groups there without an error.
     - medium
     - A control unit's area is the bounding box of its placed cells, and two groups go in free sites inside it. A group joins a placement box only where its sites lie inside one.
     - the plan step stops on a unit with fewer than two groups; ``make spare-reach`` gives the groups per unit from the placed cells' boxes and ``make spare-reach-fails`` shows it failing on a register file without groups
   * - F3
     - A group with one ``buf_4`` and one ``buf_8`` cannot carry a change like 1.1, which needed 75 buffers for 247 cone cells and flops. Using a spare flop takes a clock leaf and a reset leaf, both buffers of the group. No group had a delay cell, although the worst fast hold slack (+0.079 ns) is on a scan input behind one, so a spare flop stitched into a chain could miss hold with no metal-only repair.
     - medium
     - Five buffers (two ``buf_2``, two ``buf_4``, one ``buf_8``) and two ``dlygate4sd3_1`` per group, 32 cells a group. The reach report lists the control units' released nets whose drivers already have eight loads.
     - ``make spare-reach`` (reach per spare kind, nets at eight loads); the metal-only trial in ``runs/spares.rst``
   * - G1
     - Writing the patch from the 1.3 synthesis copies the changed cones, as release 1.1 did. The views reach all 32 bits of the read data, both counters and the slave's response, some 83 registers; at eight cells per read-mux bit that is about 400 cells against 518 logic spares in the block and 84 within reach of the register file. A tapped net such as the ``ERRORS`` read select is not a signal of the 1.3 synthesis, so a proof net by net against it cannot hold.
     - high
     - The patch is written by hand on the 1.2 final netlist in the spare kinds: view read strobes ORed into the existing read selects and clear nets, and the restart of bit 0 of each of the five fields, 25 gates. They are counted by kind against named groups, with the distance from each gate's pins to its spare, before any layout step, and the patched netlist is proved equivalent to the 1.3 synthesis as a whole.
     - ``make rc-patch`` (taps, gates by kind, spares, groups and distances, estimate), ``make rc-patch-equivalence`` (the patched 1.2 netlist against the 1.3 synthesis, a full proof), sign-off ``equiv`` and goals on the 1.3 layout (``runs/read_clear.rst``)
   * - G2
     - An AHB reset after the slave has launched a view read lets the core perform it: the count restarts and the value is lost with the bus response. Software's next read returns only later events, so the rule that two reads in a row account for every event fails, and the sentence that a read has no effect in the core no longer holds.
     - medium
     - The specification and the interface state in their table of resets that such a read restarts the count and loses its value; the accounting rule names it as the one exception.
     - testbench run ``reset_ahb``: a view read of each view in every cycle of the AHB-reset sweep (offsets 1 to 9 at three clock phases, 54 reads), each checked for restart or no restart by the row of the table that its reset falls in, with events counted before every one of them
   * - G3
     - The spare ``tiehi`` cells have no net in the 1.2 layout, so sign-off does not count them there. A patch that takes one for a logic 1 gives it a net, and ``cells_added`` reads 1 against a goal of 0.
     - low
     - A patch gate's unused input stays low or is tied to one of its own used inputs; a ``tiehi`` is used only where nothing else serves, and the goal on cells added equals the number so used, with the reason. The patch uses none, so the goal is 0.
     - ``make rc-patch`` (counts spare ``tiehi`` given a net: 0) and the sign-off goals of ``signoff/loop_canceller_read_clear.toml`` on the 1.3 layout
   * - H1
     - The flow built only ``loop_canceller`` at TAPS = 32 in the 1.0 outline. Synthesis, layout setup, the equivalence jobs, the scan-shift bench and the hand-off named the top, and the floorplan always applied the 1.0 core, where 48 taps start near 51% and fail the floorplan check's 46% rule. A renamed copy would not synthesize, and an unrenamed one built with the default gave a 32-tap netlist that CI's equivalence and the testbench (which accepts 32, 48 or 64 taps) both pass. Editing these shared scripts reruns every stage, and the 1.3 patch netlist taps generated net names, so a rebuild that is not bit-identical breaks release 1.3.
     - high
     - The top module, the tap count, the file list, the constraints folder, the build folder and a settings file for the outline and boxes became make variables (``TOP``, ``TAPS``, ``RTL_LIST``, ``SDC_DIR``, ``BUILD``, ``FLOW_OUTLINE``) with the defaults of release 1.0, landed alone in commit 6b2ce3e, with the synthesis script's top module argument in 38b7cf0. ``t48.mk`` sets 48 taps, the derivative's name and its settings, and its views carry their own names.
     - the four released layouts, rebuilt after the change, gave their recorded DEFs (sha256 2c7451df, 0475a7b6, 38edeb53 and dbd477d1); the derivative's testbench reports 48 taps, held by its sign-off goal ``bench_taps`` = 48
   * - H2
     - The workload read every tap at the fixed cycle 103,200 and placed the second symbol's last pilot at 104,000, cycles chosen for a 32-tap solve that ended at 73,252. At 48 taps the first solve ends at 103,191 to 103,206, the status poll waits behind 48 queued tap reads of 24 to 35 cycles each, and the testbench would report about 91,050 to 91,600 cycles against 91,856, so the testbench and not the design would use up the margin.
     - medium
     - The readback starts 300 cycles after the first solve's last update and the second symbol's last pilot comes 800 cycles later, both placed from the solve's end in ``eco/t48.patch``. The specification gives the expected figure, about 89,900 cycles.
     - testbench run ``workload`` of the derivative (figure ``tap_update_cycles``) and its sign-off goal ``tap_update_margin_cycles``; the case generator stops when the first solve ends less than 64 cycles before the readback
   * - H3
     - Grown west at the 1.0 density, the echo filter box (about 940,000 um2 against 628,000 in 1.0) reached about x 430 to 470 um and covered the twiddle table, its capture box and the solver's place. A box keeps other cells out, so the solver would be pushed 150 to 500 um from its table, on a multiply class that had +0.325 ns.
     - medium
     - The box, the table and the solver were settled together, with the table and the solver below the carrier bus band and the box stopping at x 539.5 um. The floorplan check fails on a box that covers a macro not listed for it in the outline settings, which allow the echo filter box the delay line alone.
     - the floorplan check of ``make t48-check-floorplan`` on the derivative's placed layout (every box item passed) and on its bad input ``tests/cases/box_over_table.tcl`` (the table moved into the filter box, which failed); the solver multiply class at placement, +1.043 ns at the slow corner, the worst path of the placed layout
   * - H4
     - A placement gate that accepts a slack within 5% of the period passes a layout that, losing what release 1.0 lost after placement (0.84 to 0.94 ns), lands near -1.2 ns at sign-off. The derivative's growth is all in wiring, which the later stages add.
     - high
     - The placed setup slack at the slow corner, with scan flops, clock gates, OCV and uncertainty, must be at least +0.9 ns before the derivative's RTL freeze, and the slack is recorded at every stage.
     - the slack by stage of the first full pass (specification, section Release 2.0 48-tap derivative): +1.043 ns placed, +0.380 ns after the final stage; the derivative's sign-off run
   * - H5
     - CI took 27 minutes after the 1.1 copy's checks left it. The derivative's function checks (780 s at four jobs for one copy) and a second flow through placement would take it to 45 to 50 minutes.
     - medium
     - The frozen 1.3 copy's function checks and model tests leave CI for a target of their own (``make rc-function-checks``), and CI runs the function checks, placements, equivalence jobs and early runs of release 1.0 and of the derivative side by side.
     - CI's measured time, recorded in the README against 30 minutes
   * - H6
     - A core reset of the minimum four cycles can release the core while the AHB slave, which sees the reset through two ``hclk`` flops on ``core_rst_n``, is still withdrawing a request that the reset refused. The core performs the request while its held fields change, so a refused read of ``ERRORS_RC`` can restart the count although the bus got ERROR. The 1.3 RTL performs such requests at zero delay, and the first pass's timing query on the layout put a corrupted count within reach.
     - high
     - In the derivative's RTL the slave follows the core's released reset, raises ``core_reset_withdrawn`` in the edge that clears the request, and the register file performs nothing after a core reset until it has seen that flag through a synchronizer and one more flop (specification, section Release 2.0 core reset across a refused access). ``hclk`` must run through a core reset. The 32-tap releases keep the case listed.
     - ``make bench-reset-request-fails``: ``reset_core`` with the request monitor fails on the 1.3 RTL (441 performs of a request raised before the core's release or already withdrawn) and passes on the derivative, over 1,008 short core resets across view reads and refused ``TWIDDLE`` writes; the timing query ``make t48-reset-paths`` on the derivative's final layout
   * - H7
     - The derivative's first pass left 197 tracks of global-route overflow on 178 edges, against 14 in release 1.0, and relied on detailed routing to clear it.
     - medium
     - Each cluster was traced to its cause on the congestion map and fixed in the derivative's outline settings (section Release 2.0 48-tap derivative, Floorplan): tie cells and repeaters of the north banks' nets crowded into the north-east corner, the tap registers piled against the filter box's bottom edge with the solver's cells joined to the box, and the scan chain crossed the carrier bus band once per bus bit.
     - global routing of the derivative's final layout (``build/t48/flow/6_route.log``) and the congestion picture ``runs/t48_congestion.png``
   * - I1
     - The plan paid for solver or tap-write stages from the 1,936-cycle margin of the tap update, but the landing cycle U_t = S + 1872 (t + 1) + 8 is fixed: the model places each update there, ``reset_ahb`` reads every tap in U_t and U_t + 1, and the frame rule defers an update by the cycle. One more stage would fail the landing reads and move deferrals.
     - high
     - No stage is added between a pass's last read and U_t. The tap write reads the next update's tap a cycle ahead and the solver multiply takes the twiddle generator's last stage, so the latency stays 8 cycles (specification, section Release 2.1 166.67 MHz speed grade, Retiming plan). No visible cycle moves, so the bench patch carries no cycle parameter.
     - ``reset_ahb``'s landing reads (48 taps in U_t and U_t + 1) and the ``workload`` figures of the patched testbench on the 2.0 RTL at 7.5 ns (tap update 89,920 cycles, as in 2.0) and at 6.0 ns; the same runs on the retimed RTL at the freeze
   * - I2
     - The study and the placement gate timed the SRAMs at an ideal clock. A read then leaves -0.09 to +0.26 ns at 6.0 ns, which no RTL change mends, and the writes look better by the lead that the tree later takes from them.
     - high
     - Placement applies each SRAM's planned lead as ideal latency on its clock pin (``PLACE_MACRO_LEAD``, off for the released layouts). Each SRAM has a lead window, its floor from the read and its ceiling from the writes, measured on the placed study layout; the planned leads are the windows' middles, and no SRAM needs registers at its input pins.
     - ``make t48-166-study``: every SRAM's read and write at leads of 0 and 0.7 ns and at both ends of its window (``runs/t48_166.rst``); the clock stage's check of each lead and the first full pass come with the freeze
   * - I3
     - Registering every input at its pin would move the ``ERRORS`` overrun counts by a cycle, so ``measure_crossing``, which reads the crossing's latency from those counts, would place every access a cycle late; taken literally it would also break the zero-wait OKAY of IDLE transfers.
     - high
     - The pin rule covers the ``core_clk`` data ports and strobes. A registered strobe keeps the model's counting cycle: its event is pending for one cycle, an ``ERRORS`` or ``ERRORS_RC`` read in that cycle includes it, and a write in the strobe cycle cancels it. The AHB ports keep 2.0's structure.
     - the study's port paths by interface against their budgets (``rx_valid`` +0.386 ns, ``ref_valid`` +0.068 ns of 2.8 and 2.0 ns); ``reset_ahb`` (crossing measurement, ``ERRORS`` and ``ERRORS_RC``) at 6.0 ns on the retimed RTL at the freeze
   * - I4
     - The bench patch was to be accepted on passing the unchanged RTL, which a loosened or empty check also does, while the bad inputs ran at 7.5 ns only, the short-reset sweep's window and floor were set for 7.5 ns, and only the request monitor, outside sign-off's testbench, sees the core-reset rule.
     - high
     - Every sweep, window, floor, watchdog and bound of the testbench is derived in core cycles, and no check is removed, loosened or skipped (specification, section Release 2.1, Testbench at any core period). The patch is accepted only when every bad input fails at 6.0 ns as at 7.5 ns and sign-off's coverage and mutants at 6.0 ns are no lower than at 7.5 ns; the request monitor runs on the grade's sources in CI.
     - ``make t48-166-bench-fails``: every bad input fails at 7.5 and at 6.0 ns with the same message, and 2.0's own bench fails at 6.0 ns; ``make t48-166-request-monitor`` passes on the grade's sources at both periods, in CI; sign-off's coverage (99.88% of lines, 98.69% of branches) and mutants (28 of 30, 20 of 20) are equal at both periods; the twelve runs pass at both periods in RTL and on the synthesized netlist (``runs/t48_166.rst``)
   * - J1
     - ``ERRORS.CARRIER_ORDER`` counted an order error at the end of the cycle after its carrier, from the carrier's input register, while the specification counts every error event in its own cycle; an ``ERRORS`` write performed in the carrier's cycle did not clear it, and an ``ERRORS_RC`` read took it a read late. The testbench placed its carriers a cycle early to match the RTL, so no run saw it.
     - medium
     - The TMCC decoder checks the offered carrier at the port against the state that the carrier before it leaves, the carrier in the input register included; acceptance and every other carrier timing stay (specification, section Releases 1.3.1 and 2.0.1). The testbench places each order error in the carrier's own cycle.
     - ``reset_ahb``'s order-error test: an ``ERRORS`` write and an ``ERRORS_RC`` read performed in the cycle of each kind of order error and in the cycles either side, a dropped carrier two cycles either side of a write, and carriers a cycle apart; ``make bench-order-fails`` fails it on the 1.3 and 2.0 RTL and on a check against the stored carrier alone (``tests/cases/carrier_order_last_index.patch``)
   * - J2
     - The 32-tap releases let a core reset of the minimum length release the core before the slave withdraws a request that the reset refused, so the core could perform an access that the bus was answered ERROR for.
     - high
     - Release 1.3.1 takes release 2.0's core-reset rule (specification, section Release 2.0 48-tap derivative, Core reset across a refused access), with its proof, crossings and the integration rule on ``hclk``.
     - ``make bench-reset-request-fails``: the short-reset sweep of ``reset_core`` at the specified minimum with the request monitor fails on the 1.3 RTL and passes on the 1.3.1 and 2.0 RTL; sign-off's crossing check on release 1.3.1
   * - J3
     - Laid out again on release 1.0's outline with spare groups at placement, release 1.3.1 left one SRAM read net strung through repair buffers outside its capture box, 83 fF on a pin whose limit is 64 fF.
     - medium
     - The final stage rejoins an SRAM output to the one register that it feeds within a reach that the outline file sets (200 um on release 1.0's outline), removing the chain of single-load buffers between them (specification, section Releases 1.3.1 and 2.0.1, Layouts).
     - sign-off's electrical check on release 1.3.1; rebuilds of 1.0 and 2.0 with the changed final stage, where the reach is unset, gave their recorded DEFs and GDS

The same reading found that the integration notes advised keeping ``base_layers`` beside ``logic``, which a metal-only change of function cannot do; the notes are corrected in release 1.3 (section Spare cells).

Every run named for rows H1 to H5 was made: the rebuilds gave the recorded DEFs, the derivative's bench measured 48 taps and 89,920 cycles, its sign-off run ``signoff_t48`` passed, and CI with the derivative took 29 minutes 25 seconds in a clean clone of commit cbc89ab on an otherwise idle machine (``runs/t48.rst``).
The runs named for rows H6 and H7 were made for the closure: ``make bench-reset-request-fails`` failed the 1.3 RTL and passed the derivative, ``make t48-reset-paths`` timed the crossings on the closure layout, whose global route ended with no overflow, and its recording run ``signoff_t48`` on commit 453647d passed (``runs/t48.rst``).
For rows I1 to I4, the study, the plan and the testbench runs were made (``runs/t48_166.rst``); the runs on the retimed RTL, the clock stage's check of each SRAM's lead and the first full pass come with the grade's RTL freeze.
