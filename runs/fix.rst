=====================================
Releases 1.3.1 and 2.0.1, the mends
=====================================

Releases 1.3.1 (``loop_canceller``, 32 taps) and 2.0.1 (``loop_canceller_t48``, 48 taps) mend two faults of the signed releases 1.3 and 2.0 (specification, section Releases 1.3.1 and 2.0.1; design review rows J1 to J3).
This is the record of the change, its tests, the two layouts and their sign-off.

The faults
==========

``ERRORS.CARRIER_ORDER`` counted a carrier a cycle late in every release up to 2.0.
The TMCC decoder flagged an order error from the carrier's input register, so the register file counted it at the end of the cycle after the carrier, where the specification counts every error event in its own cycle.
An ``ERRORS`` write performed in the cycle of a dropped carrier read 0x00000001 afterwards, and an ``ERRORS_RC`` read took the event a read late.
The release 1.3 patch had placed the testbench's dropped carriers a cycle early (``plan_error_event``, "carriers are checked a cycle after the port") and moved the model's count to c + 1 to match, so no run could see it.

The 32-tap releases let a core reset of the minimum four cycles release the core before the AHB slave withdrew a request that the reset refused.
``make bench-reset-request-fails`` showed it on the 1.3 RTL at zero delay: 423 requests performed after rising before the release and 18 after their withdrawal, 441 in all, in the sweep of 600 requests high at a core release.
Release 2.0 had mended it in the derivative's RTL.

The change
==========

``eco/carrier_order.patch`` (both sizes) makes the TMCC decoder check the offered carrier at the port against the state that the carrier before it leaves, taking that carrier from the input register while it is being accepted and not yet stored; acceptance stays on the registered carrier, so no other carrier timing moves.
It puts the copies' model and testbench back to the carrier's own cycle (``model/README.rst``, ``_carrier``, the model test's error events and the bench's ``plan_error_event``, with the view test's offset table reordered so that the carrier of ``CARRIER_ORDER`` never meets carrier 5616 of ``SOLVE_OVERRUN``), and adds the order-error test to ``reset_ahb``.
``eco/reset_request.patch`` (32 taps) carries release 2.0's core-reset rule to the 1.3 sources: the AHB slave, register file, top, crossing constraints and the testbench's short-reset sweep, request probe and accesses around the release, each as release 2.0 has it.

Tests
=====

The order-error test in ``reset_ahb`` clears ``ERRORS``, counts two dropped carriers and places one order error of each kind around an access performed in an exact cycle: 44 cases in 8,496 core cycles, six of them after a core reset.
An ``ERRORS`` write performed in P must leave 0 for an error in P - 2, P - 1 or P and 1 for one in P + 1 or P + 2; an ``ERRORS_RC`` read performed in R must return 3 for an error in R - 1 and 2 for one in R or R + 1, and leave 0 or 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make fix-bench``, ``make t48-fix-bench`` (commit 86e4ada's patches, 7.5 ns)
     - all twelve runs pass on each copy; tap update 59,953 cycles (32 taps) and 89,920 (48 taps), as released; ``reset_ahb`` 9.4 s and 12.9 s
   * - ``make bench-order-fails``
     - ``reset_ahb`` fails on the 1.3 RTL under the 1.3.1 bench and on the 2.0 RTL under the 2.0.1 bench, 25 errors each, every one an order error, the first ``ERRORS after a write performed in cycle P + 0 with a dropped carrier in P + 0: read 00000001, expected 00000000``; fails with 8 errors on the 1.3.1 RTL checking against the stored carrier alone (``tests/cases/carrier_order_last_index.patch``), the first on the repeated carrier in the cycle after the first; passes on the 1.3.1 and 2.0.1 RTL
   * - ``make bench-reset-request-fails``
     - ``reset_core`` fails on the 1.3 RTL with the request monitor's 441 errors alone, and passes on the 2.0 and 1.3.1 RTL with 600 requests high at a core release and 0 performed late (1,008 accesses, 846 refused)
   * - ``make fix-model-test``, ``make t48-fix-model-test``
     - 20 model tests pass on each copy and every case matches its copy's model; ``errors_read_clear`` failed on the copy's model with the count moved back to c + 1 (run by hand, reads ``04030303`` against ``04030304``)
   * - ``make fix-copy-fails``
     - the 1.3.1 copy's check fails on a file list that names the 1.3 copy's ``tmcc_decoder.sv``

The order-error test catches the forwarding mutant only with the two kinds that put a carrier in the cycle before, and a mutant that drops only the forwarding of ``in_symbol`` for the first carrier after a symbol start was not tried.
Exact cycles rest on the crossing latency that the bench measures once, as the other exact-cycle tests do.
``+inject_error`` has no kind in the new test.

Layouts
=======

Both copies are laid out again by the release 1.0 flow at 6 layout and 8 synthesis threads, with the derivative's spare groups at placement and every pin where the release they replace has it (``fix.mk``, ``flow/fix_outline.tcl``, ``flow/t48_fix_outline.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1 (``build/fix/flow``)
     - 2.0.1 (``build/t48_fix/flow``)
   * - Synthesized cells, area
     - 30,355, 957,553 um2 (the 1.3 copy: 30,234)
     - 35,668, 1,047,255 um2 (2.0: 35,839)
   * - Spare groups, cells
     - 38, 1,482 (1,178 spares and 304 tie cells)
     - 41, 1,599 (1,271 spares and 328 tie cells)
   * - Scan chains
     - eight of 615 to 620 flops, one of 101
     - eight of 733 or 734 flops, one of 101
   * - Setup slack at slow (flow), placed / clock / global route / routed / final
     - +0.268 / +0.106 / +0.145 / +0.053 / +0.137
     - +0.373 / +0.196 / +0.346 / +0.230 / +0.159
   * - Global-route overflow at the end
     - 0
     - 3 tracks on 2 edges, in the echo filter near (1,181 to 1,260, 655 to 677) um
   * - Detailed-route violations
     - 0
     - 0
   * - Final DEF / GDS sha256
     - b1387a5e / 2d3204d6
     - 4adb228b / 2675831f

Three layouts of 1.3.1 came before the kept one, each stopped by a finding:

- Commit fb6268a: final +0.450 ns, but the global route ended with 35 tracks of overflow on 34 edges, in two clusters, a band west of the delay line (y = 705 to 727 um, x = 1,260 to 1,483 um) and the channel at the east end of bank 1 (x = 1,598 um, y = 1,000 to 1,073 um), among clock leaves, repeaters and received-sample nets (``route_congestion.rpt``); release 1.0 had 14 tracks on the same outline. A preview sign-off of that layout (before the final stage's change below) failed its electrical check on bank 1's ``A_DOUT[35]``, 83.3 fF at slow against the pin's 64 fF: placement repair had strung the read net through seven buffers legalized outside the capture box, 340 um east and back to a register 160 um from the pin. The final stage now removes such chains where the outline file sets a reach (specification, section Releases 1.3.1 and 2.0.1, Layouts); it removed four buffers of that net, and the electrical check was clean. On the kept layout it removed two buffers from each of two read nets, the delay line's ``A_DOUT[27]`` and bank 2's ``A_DOUT[16]``.
- Commit 44a1d94: the rows kept free below the north capture boxes for the north banks' repeaters, as on the derivative's outline (``north_channel``, design review H7), took the overflow to 1 track and the wire from 3.78 to 3.60 m, final +0.200 ns. Its recording run passed sign-off (SIGNOFF PASS, setup +0.305 ns), but the pin-table check of its scripts failed: placed again from a changed netlist, the received-sample pins started at y = 532.98 um instead of 512.82, and the cancelled-sample pins sat 0.84 um higher, so a chip built around 1.3 could not take it without a change at its boundary. Its manifest's record check (``handoff-sign-fails``) also failed, because the bad-input test needs the configuration's rows committed before it can change them.
- Commit de538fc: every pin placed from the released pin list (``scripts/pin_positions.tcl`` writes ``flow/pins_1.0.tcl`` and ``flow/pins_2.0.tcl`` from the final DEFs 2c7451df and 00e24f6b; ``make fix-pins-fails`` stops the floorplan on a list that leaves ``rx_valid`` out). The clock stage then found no tree buffer with a free load in the twiddle table's moved window (0.663 to 0.963 ns) and stopped; the branch now keeps its first pass's tap in that case, 0.387 ns ahead of the register mean. This is the kept layout, its pin lists identical to those of releases 1.0 and 2.0.

The released layouts leave the reach, the pin list and the north channel unset, and their clock stages never took the new fallback: rebuilt with the changed scripts, 1.0 gave DEF 2c7451df and GDS 7ab7a4f7, and 2.0 DEF 00e24f6b and GDS 484263d6, as recorded.

In the first 2.0.1 layout (commit fb6268a, released pins not yet kept) the order check was the worst path: ``carrier_index[1]`` to ``CARRIER_ORDER`` bit 6, 24 cells, 3.29 ns inside the block, +0.308 ns.
The synthesized and placed netlists of both were proved equivalent to their RTL on that commit (``make fix-equivalence``, ``make t48-fix-equivalence``); the RTL has not changed since.

Sign-off
========

Recording run ``signoff_fix`` of release 1.3.1: ``make fix-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of commit de538fc, 57 min with the layout, views and scripts.
The layout rebuilt there to the DEF and GDS above.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (99.878% of lines, 98.706% of branches)
   PASS  mutants      2 of 2 items passed      (28 of 30, 20 of 20)
   PASS  slack        39 of 39 items passed    (setup +0.228 ns slow, +1.844 typical, +2.525 fast; hold +0.145 / +0.095; shift +1.750)
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        4 of 4 items passed      (42.84 mW, typical corner, workload)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loop_canceller_fix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scripts on the same layout: 17 passed, 2 failed.
``handoff-sign`` signed the manifest of ``build/handoff_1.3.1`` with the run's verdict.
``handoff-sign-fails`` failed because its record case needs the configuration's rows committed; with the recorded rows committed in the same clone it passed (own record signed, another configuration's row and an unmeasured value refused).
``check-floorplan-final`` failed on the starting utilization (below, and ``signoff/pending``).
The others passed: hand-off timing within 0.091 ns of sign-off in every mode and corner; scan shift through all nine chains at their lengths; four-state; route ratio 1.087 (window to lane) and 1.118 (reduction); clock report (core_clk insertion 1.895 ns at slow, the worst port register 0.229 ns from the mean); reset trunk; drop at the chip's straps 0.240% (VDD) and 0.227% (VSS); the pin table of the integration notes, unchanged; spare reach, every placed cell within 250 um of a free spare of each kind but one clock buffer, 251.8 um from the nearest spare ``tiehi``.

Recording run ``signoff_t48_fix`` of release 2.0.1: ``make t48-fix-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of commit 29c1c3d, 63 min with the layout, views and scripts.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (99.88% of lines, 98.71% of branches)
   PASS  mutants      2 of 2 items passed      (28 of 30, 20 of 20)
   PASS  slack        39 of 39 items passed    (setup +0.214 ns slow, carrier_index[1] to CARRIER_ORDER bit 6; +1.746 typical, +2.356 fast; hold +0.274 / +0.096; shift +0.817)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        4 of 4 items passed      (50.66 mW, typical corner, workload)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loop_canceller_t48_fix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scripts on the same layout: 17 passed, 2 failed.
``handoff-sign-fails`` failed for the reason above and passed with the rows committed in the clone.
``pin-table-check`` compared the 2.0.1 LEF's table with ``doc/pins_t48.rst`` and differed only in the header line that names the LEF, since ``fix.mk`` named the 2.0.1 LEF there; with the 2.0 LEF named (commit 269c0ec), it passed, the pins being the released ones.
The others passed: hand-off timing within 0.055 ns of sign-off in every mode and corner; floorplan check; scan shift; four-state; route ratio 1.075 and 1.079; clock report (core_clk insertion 2.020 ns at slow, the worst port register 0.121 ns from the mean); reset trunk; drop at the straps 0.235% (VDD) and 0.223% (VSS); spare reach, every placed cell within 250 um of a free spare of each kind.

What failed or went unchecked
=============================

- ``check-floorplan-final`` fails on release 1.3.1: its starting utilization, with the spare groups placed from the start, is 0.473 against the 0.46 plus or minus 0.01 that the check holds. The outline is release 1.0's, fixed at that release's RTL freeze at 0.460 without spares; the 1.3.1 netlist alone starts at 0.464. The layout routes with 1 track of overflow and no violation. Listed in ``signoff/pending``.
- The speed grade's sources (release 2.1, in progress) are release 2.0's and do not carry ``eco/carrier_order.patch`` yet; its study was made on the unchanged 2.0 RTL.
- ``make signoff``, which builds and signs all seven layouts, was run end to end as release runs at commit c5abb87 (``release_fix.rst``): SIGNOFF PASS at every level, but the floorplan check above fails on 1.3.1, so the run fails and neither release is signed off.
- CI passed its 27 steps in 30 min 38 s on an idle machine (clean clone of commit 91ae4f9), 38 s over its 30 minutes.
