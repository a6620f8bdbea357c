--- a/model/README.rst
+++ b/model/README.rst
@@ -39,7 +39,7 @@
 * A carrier that fails several acceptance conditions counts once in ``CARRIER_ORDER``.
 * The symbol index is checked against the index of the last accepted symbol start, even when that one was counted as wrong.
 * A segment whose loss count reaches 205 clears its mask bit at the end of cycle c + 1, as a found frame would.
-* An error event counts at the end of its own cycle (the strobe, or c_L + 1 for ``SOLVE_OVERRUN``), so an ``ERRORS`` write landing in that cycle wins. A ``CARRIER_ORDER`` event counts at the end of c + 1 for a carrier offered in cycle c, because the block checks a carrier in the cycle after the port.
+* An error event counts at the end of its own cycle (the carrier, the strobe, or c_L + 1 for ``SOLVE_OVERRUN``), so an ``ERRORS`` write landing in that cycle wins.
 * A cancelled sample at full scale counts in ``CLIP_COUNT`` at the end of the cycle after it leaves (a + 4 for a received sample accepted in cycle a), so a ``CLIP_COUNT`` write landing in a + 4 wins and one landing in a + 3 does not.
 * A read of ``CLIP_COUNT_RC`` or ``ERRORS_RC`` returns the count of its landing cycle, and the count then restarts from the events that land at the end of that cycle, so an event of that cycle starts the new count at 1.
 * A solve ended by clearing ``SOLVER_ENABLE`` reads no history word from the first cycle in which the enable reads 0, and ``SOLVE_BUSY`` is still set in that cycle.
--- a/model/loop_canceller.py
+++ b/model/loop_canceller.py
@@ -348,15 +348,15 @@
         if c < CLEAR_CYCLES:
             return
         if index > LAST_CARRIER:
-            self._count('carrier_order', 1)
+            self._count('carrier_order')
             return
         if not start:
             if not self.symbol_seen or index <= self.last_index:
-                self._count('carrier_order', 1)
+                self._count('carrier_order')
                 return
         else:
             if not self.first_symbol and symbol_index != (self.symbol_index + 1) % 4:
-                self._count('carrier_order', 1)
+                self._count('carrier_order')
             self.first_symbol = False
             self.symbol_seen = True
             self.symbol_index = symbol_index
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -425,7 +425,7 @@
     def add(self, field, e):
         model = self.model
         if field == 'carrier_order':
-            model.carrier(e - 1, 6000, 1, 1)
+            model.carrier(e, 6000, 1, 1)
         elif field == 'solve_overrun':
             self.symbol += 1
             model.carrier(e - 3, 0, 1, 1, start=True, symbol_index=self.symbol % 4)
@@ -502,7 +502,7 @@
     # each field three times, then once in L - 1, L or L + 1 of the read; over four reads every field takes
     # every offset and is alone in L once, and no two carriers meet in one cycle
     L = 1000
-    table = ((0, 1, -1, 1), (-1, 0, 1, -1), (1, -1, 0, 1), (1, -1, -1, 0))
+    table = ((0, -1, 1, -1), (1, 0, -1, 1), (-1, 1, 0, -1), (-1, 1, 1, 0))
     for turn in range(4):
         events = [(f, 400 + 40 * n + 10 * k) for n in range(3) for k, f in enumerate(ERROR_FIELDS)]
         offsets = dict(zip(ERROR_FIELDS, table[turn]))
--- a/rtl/tmcc_decoder.sv
+++ b/rtl/tmcc_decoder.sv
@@ -35,7 +35,13 @@
   logic [12:0] last_index;
   logic [1:0]  current_symbol;
   logic        in_order;
-  logic        symbol_skipped;
+
+  logic        offered;
+  logic        prior_in_symbol;
+  logic [12:0] prior_index;
+  logic [1:0]  prior_symbol;
+  logic        offered_in_order;
+  logic        offered_accepted;
 
   logic [5:0]  tmcc_position;
   logic        tmcc_carrier;
@@ -86,8 +92,19 @@
   // acceptance and order checks
   assign in_order = start_q || (in_symbol && carrier_index_q > last_index);
   assign carrier_accepted = valid_q && carrier_index_q <= 13'd5616 && in_order;
-  assign symbol_skipped = start_q && in_symbol && symbol_index_q != current_symbol + 2'd1;
-  assign carrier_order_error = (valid_q && !carrier_accepted) || (carrier_accepted && symbol_skipped);
+
+  // The order error counts in the carrier's own cycle, as the strobes' overruns do, so the offered carrier is
+  // checked against the state that the carrier before it leaves, which may still be in the input register.
+  // The checks are those of carrier_accepted above, with the symbol start's skip check.
+  assign offered = carrier_valid && ready;
+  assign prior_in_symbol = in_symbol || (carrier_accepted && start_q);
+  assign prior_index = carrier_accepted ? carrier_index_q : last_index;
+  assign prior_symbol = carrier_accepted && start_q ? symbol_index_q : current_symbol;
+  assign offered_in_order = carrier_symbol_start || (prior_in_symbol && carrier_index > prior_index);
+  assign offered_accepted = offered && carrier_index <= 13'd5616 && offered_in_order;
+  assign carrier_order_error = (offered && !offered_accepted)
+                            || (offered_accepted && carrier_symbol_start && prior_in_symbol
+                                && carrier_symbol_index != prior_symbol + 2'd1);
   assign carrier_symbol_q = start_q ? symbol_index_q : current_symbol;
   assign solve_request = carrier_accepted && carrier_index_q == 13'd5616;
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -76,7 +76,7 @@
    * - ``reset_core``
      - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset, and last, core resets of four to six core cycles across a view read or a ``TWIDDLE`` write with the core clock moved against ``hclk`` (see the view tests below)
    * - ``reset_ahb``
-     - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read, a write and a read of each read-and-clear view while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test and the view tests below
+     - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read, a write and a read of each read-and-clear view while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test, the order-error test and the view tests below
    * - ``reset_ahb_write``
      - a write of 0xC8 over 0x40 in ``LOOP_DELAY``, with ``hreset_n`` falling and ``ahb_hwdata`` cleared at the same instant, 40, 9.7 and 0.3 ns before E0 (the first ``hclk`` edge of the data phase), at E0, and 0.3, 9.7, 19.7, 20 (E1), 20.3, 39.7, 40.3, 60.3 and 100.3 ns after E0; after a release at least four cycles later the register, read in the first cycle, must hold 0x40 or 0xC8 and nothing else, 0x40 for a fall before E1 and 0xC8 for a fall after E1. The same write to ``ERRORS``, which any write clears, shows for each instant whether the core saw a write at all.
    * - ``history``
@@ -121,12 +121,57 @@
 In sign-off's bench check on the patched copy (``--only lock,design,bench``, four runs at a time) the twelve runs took 11.8 to 16.3 s together in three checks (the figure ``rtl_simulation_s``), 4.2 to 7.0 s of it in ``reset_ahb``, against 7.8 s in the same check before the top was added.
 The count reaches the top only once in the run, so the write in P after the view reads at the top clears a count of zero.
 
+Order-error test
+================
+
+The test runs in ``reset_ahb`` between the ``CLIP_COUNT`` test and the view tests, so that a write of ``ERRORS`` is performed in an exact core cycle P and a read of ``ERRORS_RC`` in an exact cycle R.
+A ``CARRIER_ORDER`` event counts at the end of the cycle in which its carrier is offered, as an overrun counts in the cycle of its strobe.
+Each case clears ``ERRORS``, has two dropped carriers counted, and then places one order error in a chosen cycle around the access.
+Every kind but the carrier before any symbol start follows a correct symbol start and carrier 200, 8 and 4 cycles before the error.
+The carrier before any symbol start follows a core reset and the 256 cycles until the block is ready again.
+The bench's own carrier check must count the three planned errors of each case.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Order error in cycle e
+     - Carriers
+   * - dropped carrier
+     - index 6000
+   * - out-of-order carrier
+     - index 100
+   * - repeated carrier
+     - index 200
+   * - repeated carrier in the cycle after the first
+     - index 301 in e - 1 and in e
+   * - carrier before any symbol start
+     - index 200, with no symbol start since the block became ready
+   * - symbol start whose index skips
+     - symbol index n + 2 after a start with n
+   * - symbol start with the index of the start in the cycle before
+     - a correct start in e - 1 and one with the same symbol index in e
+
+In the two kinds with a carrier in e - 1 the carrier of e must be checked against one that the block has not yet stored.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Step
+     - Expected
+   * - a write of ``ERRORS`` (0 or all ones) performed in P, with a dropped carrier in P - 2, P - 1, P, P + 1 or P + 2, and with every other kind in P - 1, P or P + 1
+     - ``ERRORS`` 0 for an error in P - 2, P - 1 or P, and 1 for an error in P + 1 or P + 2
+   * - an ``ERRORS_RC`` read performed in R, with every kind in R - 1, R or R + 1
+     - 3 and then ``ERRORS`` 0 for an error in R - 1, and 2 and then 1 for an error in R or R + 1
+
+A failing case reports the value read (V) and the value expected, as in ``ERRORS after a write performed in cycle P + 0 with a dropped carrier in P + 0: read V, expected 00000000``, ``ERRORS_RC read in cycle R with a repeated carrier in R - 1 returned V, expected 00000003`` and ``ERRORS after an ERRORS_RC read in cycle R with a repeated carrier in R - 1: read V, expected 00000000``.
+A case whose carriers did not give the planned errors reports ``...: N order errors in the carrier check, 3 planned``.
+
 Read-and-clear view tests
 =========================
 
 ``CLIP_COUNT_RC`` (0x028) and ``ERRORS_RC`` (0x02C) return ``CLIP_COUNT`` and ``ERRORS``, and at the end of the core cycle R that performs the read each count restarts from the event counted in R alone.
 An event counted in R - 1 is therefore in the value read and gone from the count after it, and one counted in R or R + 1 is in the count after the read.
-An output at full scale counts in P = n + 1 for an output in cycle n, an early received or reference strobe counts in its own cycle, a solve request while a solve runs counts in c_L + 1, and a carrier with an index above 5616 offered in cycle c counts in c + 1.
+An output at full scale counts in P = n + 1 for an output in cycle n, an early received or reference strobe counts in its own cycle, a solve request while a solve runs counts in c_L + 1, and a carrier with an index above 5616 counts in its own cycle.
 The tests in ``reset_ahb`` run after the ``CLIP_COUNT`` test, with zero taps and the crossing latency measured after the core reset.
 A solve over empty pilot banks runs during the ``ERRORS_RC`` steps, so that solve requests count in ``SOLVE_OVERRUN`` while the taps stay at zero.
 
@@ -220,7 +265,7 @@
    * - restart cycle, ``CLIP_COUNT_RC``
      - ``CLIP_COUNT_RC read in cycle R with an output counted in R - 1 returned V, expected 3`` and ``CLIP_COUNT after a CLIP_COUNT_RC read in cycle R with an output counted in R + 0: read V from 024, expected 00000001``
    * - restart cycle, ``ERRORS_RC``
-     - ``ERRORS_RC read in cycle R with CARRIER_ORDER in R + 1, SOLVE_OVERRUN in R - 1, RX_OVERRUN in R + 0, REF_OVERRUN in R + 1 returned V, expected 03030403`` and ``ERRORS after an ERRORS_RC read in cycle R with ...: read V from 018, expected 01010001``
+     - ``ERRORS_RC read in cycle R with CARRIER_ORDER in R - 1, SOLVE_OVERRUN in R + 1, RX_OVERRUN in R + 0, REF_OVERRUN in R - 1 returned V, expected 04030304`` and ``ERRORS after an ERRORS_RC read in cycle R with ...: read V from 018, expected 00010100``
    * - top
      - ``CLIP_COUNT_RC read at the top in cycle R with an output counted in R returned V, expected 65535``, ``CLIP_COUNT_RC read after the read at the top returned V, expected 2``, ``ERRORS_RC read at the top in cycle R returned V, expected FFFFFFFF``, ``ERRORS_RC read after the read at the top returned V, expected 00010101``
    * - refused write
@@ -280,6 +325,10 @@
 ``make bench-reset-request-fails`` builds the same bench with the request monitor on the 1.3 RTL and the 2.0 copy's bench with it on the 2.0 RTL.
 It requires ``reset_core`` to fail on the 1.3 RTL with ``the core performed a request raised ... before its release`` and to pass on the 2.0 RTL with no late perform.
 
+``make bench-order-fails`` builds the release 1.3.1 bench on the 1.3 RTL (the release 1.3 copy's file list) and the release 2.0.1 bench on the 2.0 RTL, which both count an order error at the end of the cycle after its carrier, and the 1.3.1 bench on its own RTL patched with ``tests/cases/carrier_order_last_index.patch``, which compares a carrier only with the last carrier that the block has stored.
+It requires ``reset_ahb`` to fail on all three, with ``ERRORS after a write performed in cycle P + 0 with a dropped carrier in P + 0: read 00000001, expected 00000000`` among the errors on the 1.3 RTL and first on the 2.0 RTL, and with ``ERRORS after a write performed in cycle P + 0 with a repeated carrier in the cycle after the first in P + 1: read 00000000, expected 00000001`` first on the changed check.
+It also requires the run to pass on the RTL of releases 1.3.1 and 2.0.1.
+
 ``make -f tb.mk bench-landing-fails`` builds the bench on a copy of the RTL patched with ``tests/cases/tap_gate_falling_edge.patch``, in which tap 14 of each lane loads on the falling clock edge, and requires ``reset_ahb`` to fail on the reads in the landing cycle.
 
 Limits
@@ -304,9 +353,7 @@
 A ``CLIP_COUNT`` write cut by an AHB reset is not tested, since the rule that decides whether a write lands is the same for every register and ``reset_ahb_write`` tests it on ``LOOP_DELAY`` and ``ERRORS``.
 The count is compared in exact cycles only with the taps at zero.
 With nonzero taps it is compared at the end of each case and around the clear in ``solve_collisions``.
-The view reads placed in exact cycles rely on the measured crossing latency as well.
-The specification does not give the cycle in which a ``CARRIER_ORDER`` event counts.
-The bench takes c + 1 for a carrier offered in cycle c, because carriers are checked in the cycle after the port, and the model reads it the same way.
+The view reads and the accesses of the order-error test placed in exact cycles rely on the measured crossing latency as well.
 A view read with ``hreset_n`` falling exactly at E1, where the outcome is left open, is not tested, since the sweep's falls come in the middle of a cycle.
 On the 1.3 RTL the core performs a withdrawn request as a read of ``CONFIG`` in zero delay (see Request monitor).
 In the 1.3 layout the held fields reach the register file up to 7.5 ns after the withdrawing edge (the bound in ``constraints/crossings.sdc``), and a withdrawal closer than that to the perform edge changes them while the core captures them, which the bench cannot show.
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -1323,15 +1323,14 @@
                           cycle_text("R", offset)));
   endtask
 
-  // one event of an ERRORS field counted at the end of cycle e: a carrier index above 5616 offered in e - 1
-  // (carriers are checked a cycle after the port), a solve request while the solve started by view_checks
-  // runs, or an early received or reference strobe
+  // one event of an ERRORS field counted at the end of cycle e: a carrier index above 5616 offered in e, a
+  // solve request while the solve started by view_checks runs, or an early received or reference strobe
   int          view_symbol = 0;
   string       field_names [4] = '{"CARRIER_ORDER", "SOLVE_OVERRUN", "RX_OVERRUN", "REF_OVERRUN"};
 
   function automatic void plan_error_event(int field, longint e);
     case (field)
-      0: plan_carrier(e - 1, 0, 2'd0, 6000);
+      0: plan_carrier(e, 0, 2'd0, 6000);
       1: begin
         view_symbol++;
         plan_carrier(e - 3, 1, 2'(view_symbol), 0);
@@ -1349,9 +1348,10 @@
   endfunction
 
   // each field counted three times, then once more in R - 1, R or R + 1; over four reads every field takes
-  // every offset and is alone in R once, and the carriers of CARRIER_ORDER and SOLVE_OVERRUN never meet
+  // every offset and is alone in R once, and the carrier of CARRIER_ORDER never meets carrier 5616 of
+  // SOLVE_OVERRUN, which comes a cycle before that count
   task automatic view_errors_restart(int turn);
-    int          table_offsets [4][4] = '{'{0, 1, -1, 1}, '{-1, 0, 1, -1}, '{1, -1, 0, 1}, '{1, -1, -1, 0}};
+    int          table_offsets [4][4] = '{'{0, -1, 1, -1}, '{1, 0, -1, 1}, '{-1, 1, 0, -1}, '{-1, 1, 1, 0}};
     int          offsets [4];
     logic [31:0] expect_value = '0;
     logic [31:0] expect_after = '0;
@@ -1465,6 +1465,124 @@
       fail($sformatf("%0d outputs at full scale during the view tests, %0d planned", clip_outputs - seen, planned));
   endtask
 
+  // Order errors. Each counts at the end of the cycle in which its carrier is offered, so an ERRORS write
+  // performed in that cycle wins, and an ERRORS_RC read performed in it returns the count without the event
+  // and restarts from it. Two dropped carriers are counted before every access, so that a clear shows.
+  string      order_kinds [7] = '{"a dropped carrier", "an out-of-order carrier", "a repeated carrier",
+                                  "a repeated carrier in the cycle after the first", "a carrier before any symbol start",
+                                  "a symbol start whose index skips",
+                                  "a symbol start with the index of the start in the cycle before"};
+  logic [1:0] order_symbol = 0;
+  int         order_cases = 0;
+  int         order_resets = 0;
+
+  // A kind other than the carrier before any symbol start has a symbol start in e - 8 and carrier 200 in
+  // e - 4 before it. Kinds 3 and 6 put a correct carrier in e - 1, which is still in the block's input
+  // register when the carrier of e is checked.
+  function automatic void plan_order_error(int kind, longint e);
+    plan_carrier(e - 40, 0, order_symbol, 6000);
+    plan_carrier(e - 30, 0, order_symbol, 7000);
+    if (kind != 4) begin
+      order_symbol++;
+      plan_carrier(e - 8, 1, order_symbol, 10);
+      plan_carrier(e - 4, 0, order_symbol, 200);
+    end
+    case (kind)
+      0: plan_carrier(e, 0, order_symbol, 6000);
+      1: plan_carrier(e, 0, order_symbol, 100);
+      2, 4: plan_carrier(e, 0, order_symbol, 200);
+      3: begin
+        plan_carrier(e - 1, 0, order_symbol, 301);
+        plan_carrier(e, 0, order_symbol, 301);
+      end
+      5: begin
+        order_symbol += 2;
+        plan_carrier(e, 1, order_symbol, 10);
+      end
+      default: begin
+        order_symbol++;
+        plan_carrier(e - 1, 1, order_symbol, 10);
+        plan_carrier(e, 1, order_symbol, 10);
+      end
+    endcase
+  endfunction
+
+  // a carrier before any symbol start needs a block that has become ready again
+  task automatic order_start(int kind, output int counted);
+    if (kind == 4) begin
+      core_reset();
+      wait_core_cycle(r0 + 260);
+      order_resets++;
+    end
+    ahb_write(ADDR_ERRORS, 32'h0);
+    wait_core(8);
+    counted = expect_carrier_order;
+    order_cases++;
+  endtask
+
+  // the bench's own carrier check must count the three planned errors
+  task automatic order_end(longint e, int counted, string what);
+    wait_core_cycle(e + 4);
+    if (expect_carrier_order - counted != 3)
+      fail($sformatf("%s: %0d order errors in the carrier check, 3 planned", what, expect_carrier_order - counted));
+  endtask
+
+  task automatic order_write_collision(int kind, int offset);
+    ahb_result_t result;
+    logic [31:0] value;
+    logic [31:0] expect_value = offset > 0 ? 32'd1 : 32'd0;
+    longint      write_cycle;
+    int          counted;
+    string       what;
+    order_start(kind, counted);
+    write_cycle = reachable_cycle(cyc + 80);
+    what = $sformatf("ERRORS after a write performed in cycle P + 0 with %s in %s", order_kinds[kind],
+                     cycle_text("P", offset));
+    plan_order_error(kind, write_cycle + offset);
+    access_at(1, ADDR_ERRORS, write_cycle, kind % 2 ? 32'hFFFF_FFFF : 32'h0, result);
+    order_end(write_cycle + offset, counted, what);
+    ahb_read(ADDR_ERRORS, value);
+    if (value !== expect_value)
+      fail($sformatf("%s: read %h, expected %h", what, value, expect_value));
+  endtask
+
+  task automatic order_view_restart(int kind, int offset);
+    ahb_result_t result;
+    logic [31:0] value;
+    logic [31:0] expect_value = offset < 0 ? 32'd3 : 32'd2;
+    logic [31:0] expect_after = offset < 0 ? 32'd0 : 32'd1;
+    longint      read_cycle;
+    int          counted;
+    string       where;
+    order_start(kind, counted);
+    read_cycle = reachable_cycle(cyc + 80);
+    where = $sformatf("%s in %s", order_kinds[kind], cycle_text("R", offset));
+    plan_order_error(kind, read_cycle + offset);
+    access_at(0, ADDR_ERRORS_RC, read_cycle, 0, result);
+    if (!result.error && result.rdata !== expect_value)
+      fail($sformatf("ERRORS_RC read in cycle R with %s returned %h, expected %h", where, result.rdata,
+                     expect_value));
+    order_end(read_cycle + offset, counted, $sformatf("ERRORS_RC read in cycle R with %s", where));
+    ahb_read(ADDR_ERRORS, value);
+    if (value !== expect_after)
+      fail($sformatf("ERRORS after an ERRORS_RC read in cycle R with %s: read %h, expected %h", where, value,
+                     expect_after));
+  endtask
+
+  task automatic order_checks();
+    longint first = cyc;
+    for (int offset = -2; offset <= 2; offset++)
+      order_write_collision(0, offset);
+    for (int kind = 1; kind < 7; kind++)
+      for (int offset = -1; offset <= 1; offset++)
+        order_write_collision(kind, offset);
+    for (int kind = 0; kind < 7; kind++)
+      for (int offset = -1; offset <= 1; offset++)
+        order_view_restart(kind, offset);
+    $display("order-error test: %0d cases in %0d core cycles, %0d of them after a core reset", order_cases, cyc - first,
+             order_resets);
+  endtask
+
   task automatic run_reset_ahb();
     logic [31:0] solved [MAX_TAPS];
     logic [31:0] values [MAX_TAPS];
@@ -1549,6 +1667,7 @@
     for (int i = 0; i < 256; i += 51)
       expect_read(ADDR_TWIDDLE + 12'(4 * i), twiddle_written[i], $sformatf("TWIDDLE[%0d] after a core reset", i));
     clip_count_checks();
+    order_checks();
     view_checks();
   endtask
 
