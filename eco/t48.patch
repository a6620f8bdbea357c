--- a/design.json
+++ b/design.json
@@ -1,5 +1,5 @@
 {
-  "top": "loop_canceller",
+  "top": "loop_canceller_t48",
   "files": [
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -250,10 +250,6 @@
     loop_delay, path_delay, step = 20, 100, 2
     case.setup(8, loop_delay, path_delay, step)
 
-    end = 196000
-    case.samples(0, end // 16)
-    case.samples(256 + 5, (end - 256) // 16, kind=KIND_REF)
-
     cycle = case.acquire(300)
     echoes = {path_delay + loop_delay + 2: 0.25, path_delay + loop_delay + 7: -0.1 + 0.15j,
               path_delay + loop_delay + 30: 0.05j}
@@ -267,15 +263,22 @@
     for t in (0, 2, 7, 30, 31):
         case.read(first + 1872 * (t + 1) + 936, lc.TAP + 4 * t)
 
-    c_last = case.pilot_symbol(50000, pilots, late=(lc.LAST_PILOT, 104000))
+    # the readback starts 300 cycles after the first solve's last update, so that the status poll sees
+    # that solve end before the queued reads hold the bus, and the second symbol ends during the readback
+    readback = first + lc.PASS_CYCLES * lc.TAPS + 8 + 300
+    c_last = case.pilot_symbol(50000, pilots, late=(lc.LAST_PILOT, readback + 800))
     for t in range(lc.TAPS):
-        case.read(103200, lc.TAP + 4 * t)
+        case.read(readback, lc.TAP + 4 * t)
     first = c_last + 4
     for t in (1, 2, 7, 20, 30):
         case.read(first + 1872 * (t + 1) + 936, lc.TAP + 4 * t)
-    case.read(first + 1872 * 40, lc.STATUS)
+    case.read(first + lc.PASS_CYCLES * (lc.TAPS + 1), lc.STATUS)
     case.pilot_symbol(150000, pilots, last=False)
 
+    end = first + lc.PASS_CYCLES * (lc.TAPS + 2)
+    case.samples(0, end // 16)
+    case.samples(256 + 5, (end - 256) // 16, kind=KIND_REF)
+
     def expect(result):
         model = result['model']
         if model.errors_word() != 0:
@@ -284,6 +287,9 @@
             raise RuntimeError('workload: %d solves, mask 0x%x' % (len(result['solves']), model.mask))
         if not any(result['taps']):
             raise RuntimeError('workload: taps stayed zero')
+        if result['solves'][0][1] + 64 >= readback:
+            raise RuntimeError('workload: the first solve ends in cycle %d, too close to the readback in %d'
+                               % (result['solves'][0][1], readback))
     case.checks = [expect]
     return case
 
@@ -490,6 +496,10 @@
 
     # clip count read, cleared by a write of any value and read again, between two clipped samples
     quiet = first2 + lc.PASS_CYCLES * 20 + 1000
+    # the three accesses need 2,500 cycles without a clipped output, so they move past any that the taps give
+    clipped = [c for c, i, q in simulate(case, TIMINGS[0])['cancel'] if i in lc.FULL_SCALE or q in lc.FULL_SCALE]
+    while any(quiet <= c <= quiet + 2500 for c in clipped):
+        quiet = max(c for c in clipped if c <= quiet + 2500) + 100
     case.read(quiet, lc.CLIP_COUNT)
     case.write(quiet + 700, lc.CLIP_COUNT, 0x1234_5678)
     case.read(quiet + 2400, lc.CLIP_COUNT)
--- a/model/loop_canceller.py
+++ b/model/loop_canceller.py
@@ -5,7 +5,7 @@
 
 import numpy as np
 
-TAPS = 32
+TAPS = 48
 LAST_CARRIER = 5616
 LAST_PILOT = 5613
 ENTRIES = 1872
--- a/rtl/loop_canceller.sv
+++ b/rtl/loop_canceller.sv
@@ -1,5 +1,5 @@
-module loop_canceller #(
-  parameter int TAPS = 32
+module loop_canceller_t48 #(
+  parameter int TAPS = 48
 ) (
   input  logic        core_clk,
   input  logic        hclk,
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,7 +72,7 @@
    * - ``ahb_protocol``
      - reset values (``STATUS`` during and after the clear), stored bits of every register, out-of-range, read-only, unmapped, misaligned and wrong-size accesses, back-to-back, SEQ, IDLE, BUSY and unselected transfers, an address phase held by a low ``HREADY``, the twiddle table and its refusal while the solver is enabled or a solve runs, every error counter with saturation and clear, ``ERRORS_RC`` with a write, byte, halfword and misaligned reads that get ERROR and, like reads of ``TWIDDLE`` and ``TAP`` words 10 and 11, leave ``ERRORS`` as it was, and a read that returns the counts and leaves zero, and refusals decided on ``hclk`` with the core clock stopped
    * - ``reset_core``
-     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset (see the view tests below)
+     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset, and last, core resets of four to six core cycles across a view read with the core clock moved against ``hclk`` (see the view tests below)
    * - ``reset_ahb``
      - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read, a write and a read of each read-and-clear view while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test and the view tests below
    * - ``reset_ahb_write``
@@ -161,6 +161,34 @@
 The first read may end with OKAY only up to two ``hclk`` edges after the reset is sampled and with ERROR only from then, as for the other registers, and the second read must end with ERROR.
 From the release on, outputs at full scale and early received strobes are counted, and ``CLIP_COUNT`` or ``ERRORS``, read after both responses, must hold every event counted since R0, so neither read was performed after the release.
 
+The run ends with 336 reads of each view across a core reset of four, five or six core cycles (30, 37.5 and 45 ns), the specified minimum and two longer pulses.
+Before each read one low phase of ``core_clk`` is stretched, which moves the core edges against ``hclk``.
+A read of the same view at the same phase then restarts the count and gives W, and so K1 to K4.
+With the address phase ending at edge A, ``core_rst_n`` falls in the ``hclk`` cycle that ends at A - 2 to A + 10, in four combinations of its place in that cycle and the phase of the core clock.
+A finer sweep covers falls sampled at A + 3 to A + 5, where the slave has raised the request and withdraws it two edges after the fall.
+There the core's fifth rising edge after the release comes 0.1 to 14.6 ns after the withdrawing ``hclk`` edge, in steps of 0.5 ns.
+That edge performs a request which the core's synchronizer took at the third edge, so below 15 ns the core sees the withdrawn request after its release.
+Two outputs at full scale and one to three early received strobes are counted before each read, and from the release on outputs at full scale in R0 and R0 + 16 and early strobes in R0 + 1 to R0 + 3.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Core reset first sampled at
+     - Expected
+   * - A - 2 to K1 (edge X)
+     - ERROR in the cycles that end at X + 3 and X + 4
+   * - K2 or later
+     - OKAY at K4 with the events counted before the read
+   * - any edge
+     - the view read that starts the next case, 24 cycles or more after R0, returns every event since R0
+
+A withdrawn request that the core sees after its release is performed in R0 + 2, or in R0 + 3 when its synchronizer resolves late.
+A view read there would restart ``ERRORS`` and lose the early strobe of R0 + 1.
+An output at full scale counts in R0 + 4 at the earliest, so a read of ``CLIP_COUNT_RC`` there would restart a count of zero, which cannot be seen at the ports.
+The run prints the number of reads, of refused reads, of falls after which the core saw the withdrawn request, and of those with the withdrawal less than one core period before the perform edge.
+It fails when fewer than 90 are that close.
+On the release 1.3 RTL it printed 672 reads, 564 refused, 294 seen late and 98 within one core period (the closest 0.10 ns before the perform edge), and every check held.
+
 A failing step reports the value read (V below) and the value expected, in these messages:
 
 .. list-table::
@@ -178,6 +206,8 @@
      - ``write of 0 to CLIP_COUNT_RC: write of 028 ended with OKAY, expected ERROR`` and ``CLIP_COUNT after writes to both views and reads of other pages: read V from 024, expected 00000006``
    * - core reset
      - ``CLIP_COUNT after a CLIP_COUNT_RC read with a core reset 5 core cycles into it (ERROR) and one during the reset: read V, expected N, every event since the release``
+   * - short core reset
+     - ``ERRORS_RC read after the ERRORS_RC read with a core reset of 4 cycles sampled at A + 3, 0.10 ns into its hclk cycle, core edges 0.20 ns after the withdrawal edge (W = 8) (ERROR): returned V, expected N, every event since R0``, and for the response ``CLIP_COUNT_RC read with a core reset of 4 cycles sampled at A - 1, ... ended OKAY at A + 9, expected ERROR in the cycles that end at A + 2 and A + 3``
    * - AHB-reset sweep
      - ``ERRORS_RC read after an AHB reset 3 cycles into a read taken at hclk edge E (performed in core cycle C with its response lost) returned V, expected N, the events counted from its restart in core cycle C to cycle ...``, with ``not performed`` or ``ended before the reset`` in place of the outcome
    * - stimulus
@@ -227,7 +257,7 @@
 Limits
 ======
 
-``tap_update_cycles`` is an upper bound, because it is read by polling ``STATUS`` over the crossing, and polls wait while a case's own AHB access is due within 64 cycles (the first solve of ``workload`` measured 59,942 cycles against 59,929 in ``solves.hex``).
+``tap_update_cycles`` is an upper bound, because it is read by polling ``STATUS`` over the crossing, and polls wait while a case's own AHB access is due within 64 cycles (the first solve of ``workload`` measured 89,920 cycles against 89,883 in ``solves.hex``).
 ``reset_release`` compares outputs only from case cycle 5,504, once the window has filled, and leaves out the final ``ERRORS`` check.
 Around a core reset an AHB access may end one ``hclk`` edge either way: OKAY is accepted up to two edges after the reset is first sampled, and ERROR not before that.
 An AHB reset in the address-phase cycle itself is not tested, because the master's own reset withdraws that transfer.
@@ -247,4 +277,6 @@
 The specification does not give the cycle in which a ``CARRIER_ORDER`` event counts.
 The bench takes c + 1 for a carrier offered in cycle c, because carriers are checked in the cycle after the port, and the model reads it the same way.
 A view read with ``hreset_n`` falling exactly at E1, where the outcome is left open, is not tested, since the sweep's falls come in the middle of a cycle.
-No run resets the core while the slave is in its first data-phase cycle, so the slave's branch that ends such an access with ERROR (``rtl/ahb_slave.sv``, state LAUNCH) is not covered; the same ending from the HOLD and WAIT states is.
+The bench has no delays, so the slave clears the held address, direction and data at the same ``hclk`` edge as the request.
+After a short core reset the core then performs a withdrawn request as a read of ``CONFIG``, which leaves no trace at the ports.
+In the layout the held fields reach the register file up to 7.5 ns after that edge (the bound in ``constraints/crossings.sdc``), and a withdrawal closer than that to the perform edge changes them while the core captures them, which the bench cannot show.
--- a/tb/tb_loop_canceller.sv
+++ b/tb/tb_loop_canceller.sv
@@ -14,7 +14,9 @@
   logic   core_clk = 1'b0;
   logic   hclk = 1'b0;
   bit     core_clock_run = 1;
+  real    core_stretch = 0.0;
 
+  // a stretch lengthens one low phase, which moves every later core edge against hclk
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 7.5;
@@ -22,6 +24,10 @@
       #(core_period / 2.0);
       if (core_clk || core_clock_run)
         core_clk = ~core_clk;
+      if (!core_clk && core_stretch > 0.0) begin
+        #(core_stretch);
+        core_stretch = 0.0;
+      end
     end
   end
 
@@ -68,7 +74,7 @@
   logic [8:0]  scan_in;
   logic [8:0]  scan_out;
 
-  loop_canceller dut (
+  loop_canceller_t48 dut (
     .core_clk             (core_clk),
     .hclk                 (hclk),
     .core_rst_n           (core_rst_n),
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -565,6 +565,169 @@
                      register_name(clip ? ADDR_CLIP_COUNT : ADDR_ERRORS)));
   endtask
 
+  // short core resets across a view read
+  int     short_cases = 0;
+  int     short_refused = 0;
+  int     short_late = 0;
+  int     short_close = 0;
+  real    short_margin = 1.0e9;
+  longint short_from = -1;
+  string  short_last;
+
+  function automatic real wrap(real value, real period);
+    return value - period * $floor(value / period);
+  endfunction
+
+  function automatic string edge_text(int offset);
+    return offset < 0 ? $sformatf("A - %0d", -offset) : $sformatf("A + %0d", offset);
+  endfunction
+
+  function automatic realtime hclk_edge_time(int number);
+    return u_ahb.rise_time + real'(number - u_ahb.hedge + 1) * hclk_period;
+  endfunction
+
+  // core rising edges phase ns after hclk edge number, and on the same grid after every later hclk edge
+  task automatic core_phase_to(int number, real phase);
+    realtime target = hclk_edge_time(number) + phase;
+    real     error;
+    @(posedge core_clk);
+    core_stretch = wrap(target - $realtime, core_period);
+    wait_core(2);
+    error = wrap(cyc_start - target + core_period / 2.0, core_period) - core_period / 2.0;
+    if (error > 0.002 || error < -0.002)
+      fail($sformatf("core edge at %0.3f ns, %0.3f ns off the planned phase", cyc_start, error));
+  endtask
+
+  // The read's address phase ends at edge A, and the fall is first sampled at edge A + row, offset ns
+  // after the edge before it. The core edges come phase ns after the edge at which the slave withdraws
+  // the request. A view read at the same phase first restarts the count and gives the wait states W, and
+  // it must return every event since R0 of the case before, or a read was performed after that release.
+  task automatic reset_core_short_view(logic [11:0] address, int hold, int row, real offset, real phase);
+    bit          clip = address == ADDR_CLIP_COUNT_RC;
+    ahb_result_t settle;
+    ahb_result_t result;
+    int          start = u_ahb.hedge + 30;
+    int          fall_edge = start + row;
+    int          id;
+    int          waits;
+    bit          refused;
+    longint      first;
+    longint      fall_cycle;
+    realtime     fall;
+    realtime     withdrawal;
+    realtime     perform_edge;
+    real         margin;
+    logic [31:0] expect_value;
+    string       what;
+
+    core_phase_to(fall_edge + 2, phase);
+    ahb_wait(u_ahb.push_access(0, address, 0, 0, start - 24), settle);
+    expect_value = view_events(clip, short_from, settle.end_core_cycle);
+    if (settle.error || settle.address_edge != start - 24 || !(settle.waits inside {7, 8}))
+      fail($sformatf("%s read at hclk edge %0d before a short core reset ended %s at edge %0d after %0d wait states",
+                     register_name(address), start - 24, response_text(settle.error), settle.end_edge, settle.waits));
+    else if (short_from >= 0 && settle.rdata !== expect_value)
+      fail($sformatf("%s read after the %s: returned %h, expected %h, every event since R0", register_name(address),
+                     short_last, settle.rdata, expect_value));
+    waits = settle.waits;
+    refused = row <= waits - 2;
+    while (clip_log.size() != 0 && clip_log[0] < settle.end_core_cycle)
+      void'(clip_log.pop_front());
+    while (rx_overrun_log.size() != 0 && rx_overrun_log[0] < settle.end_core_cycle)
+      void'(rx_overrun_log.pop_front());
+
+    // two outputs at full scale and one to three early strobes before the read
+    first = cyc + 6;
+    plan_rx(first, 12'h7FF, 12'h000);
+    for (int n = 1; n <= 1 + short_cases % 3; n++)
+      plan_rx(first + n);
+    plan_rx(first + 16, 12'h800, 12'h000);
+
+    id = u_ahb.push_access(0, address, 0, 0, start);
+    while (u_ahb.hedge < fall_edge - 1)
+      @(negedge hclk);
+    fall = hclk_edge_time(fall_edge - 1) + offset;
+    withdrawal = hclk_edge_time(fall_edge + 2);
+    #(fall - $realtime);
+    core_rst_n = 1'b0;
+    r0 = NEVER;
+    fall_cycle = cyc;
+    if (u_ahb.hedge != fall_edge)
+      fail($sformatf("core reset planned before hclk edge %0d fell before edge %0d", fall_edge, u_ahb.hedge));
+    #(real'(hold) * core_period);
+    core_rst_n = 1'b1;
+    r0 = cyc + 2;
+
+    // events from R0 on: outputs at full scale in R0 and R0 + 16, early strobes in R0 + 1 to R0 + 3
+    plan_rx(r0, 12'h7FF, 12'h7FF);
+    for (int n = 1; n <= 3; n++)
+      plan_rx(r0 + n);
+    plan_rx(r0 + 16, 12'h800, 12'h7FF);
+
+    // the fifth core edge after the release performs a request that the core sees high from its third
+    if (refused && row >= 3) begin
+      perform_edge = withdrawal + phase + 4.0 * core_period
+                     + core_period * $ceil((fall + real'(hold) * core_period - withdrawal - phase) / core_period);
+      margin = perform_edge - withdrawal;
+      if (margin < 15.0)
+        short_late++;
+      if (margin < core_period)
+        short_close++;
+      if (margin < short_margin)
+        short_margin = margin;
+    end
+    what = $sformatf("%s read with a core reset of %0d cycles sampled at %s, %0.2f ns into its hclk cycle, core edges %0.2f ns after the withdrawal edge (W = %0d)",
+                     register_name(address), hold, edge_text(row), offset, phase, waits);
+
+    ahb_wait(id, result);
+    if (refused) begin
+      short_refused++;
+      if (!result.error || result.error_first_edge != fall_edge + 3 || result.end_edge != fall_edge + 4)
+        fail($sformatf("%s ended %s at %s, expected ERROR in the cycles that end at %s and %s", what,
+                       response_text(result.error), edge_text(result.end_edge - start), edge_text(row + 3),
+                       edge_text(row + 4)));
+    end else begin
+      expect_value = view_events(clip, settle.end_core_cycle, fall_cycle);
+      if (result.error || result.end_edge != start + waits + 1 || result.rdata !== expect_value)
+        fail($sformatf("%s ended %s at %s with %h, expected OKAY at %s with %h", what, response_text(result.error),
+                       edge_text(result.end_edge - start), result.rdata, edge_text(waits + 1), expect_value));
+    end
+
+    wait_core_cycle(r0 + 24);
+    short_from = r0;
+    short_last = $sformatf("%s (%s)", what, response_text(result.error));
+    short_cases++;
+  endtask
+
+  // Rows cover every hclk cycle of the read from A - 2 to past K4 at four phases. The fine sweep places
+  // the core's fifth edge after the release 0.1 to 14.6 ns after the withdrawal, for falls from E2 to
+  // K1, where the request is high when the slave withdraws it.
+  task automatic reset_core_short_views();
+    rx_stream = 0;
+    ref_stream = 0;
+    view_log_on = 1;
+    wait_core(40);
+    for (int view = 0; view < 2; view++) begin
+      logic [11:0] address = view == 0 ? ADDR_CLIP_COUNT_RC : ADDR_ERRORS_RC;
+      for (int hold = 4; hold <= 6; hold++)
+        for (int row = -2; row <= 10; row++)
+          for (int n = 0; n < 4; n++)
+            reset_core_short_view(address, hold, row, 0.1 + 6.5 * n, 0.2 + 1.9 * n);
+      for (int hold = 4; hold <= 5; hold++)
+        for (int row = 3; row <= 5; row++)
+          for (int step = 0; step < 30; step++) begin
+            real margin = 0.1 + 0.5 * step;
+            reset_core_short_view(address, hold, row, margin / 2.0, wrap(margin, core_period));
+          end
+    end
+    expect_read(ADDR_ERRORS_RC, view_events(0, short_from, cyc), $sformatf("ERRORS_RC read after the %s", short_last));
+    view_log_on = 0;
+    $display("short core resets across view reads: %0d reads, %0d refused, %0d with the request seen by the core after its release, %0d of them withdrawn less than one core period before the perform edge (smallest %0.2f ns)",
+             short_cases, short_refused, short_late, short_close, short_margin);
+    if (short_close < 90)
+      fail($sformatf("only %0d short core resets put the withdrawal within one core period of the perform edge", short_close));
+  endtask
+
   task automatic run_reset_core();
     watchdog_ns = 10_000_000.0;
     rx_phase = 3;
@@ -585,6 +748,7 @@
       reset_core_across_view(ADDR_CLIP_COUNT_RC, offset);
       reset_core_across_view(ADDR_ERRORS_RC, offset);
     end
+    reset_core_short_views();
     wait_core(100);
   endtask
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,6 +7,7 @@
 Regenerate all cases with ``make cases`` (or ``python3 model/generate_cases.py``, or name single cases as arguments), and compare the folders on disk with a fresh generation with ``python3 model/generate_cases.py --check``.
 The generator is deterministic, because every case draws its data from its own fixed seed.
 Do not edit the files by hand.
+The release 2.0 copy carries no case in its patch. ``make t48-copy`` writes every case at 48 taps with the copy's own generator once the patches are applied, and ``make t48-model-test`` compares them with a fresh generation.
 
 .. list-table:: Files of a case
    :header-rows: 1
