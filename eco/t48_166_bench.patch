--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,10 @@ Testbench
 ``tb_loop_canceller`` is the self-checking top-level testbench of ``loop_canceller``.
 It was written from the specification and the interface chapter, and instantiates the design once as ``dut`` with its default ``TAPS``.
 Every input changes in the middle of a cycle, and every output is judged at the rising edge that ends the cycle.
-``core_clk`` takes its period from ``+period_ns`` (7.5 ns by default) and ``hclk`` runs at 20 ns, off the core grid.
+``core_clk`` takes its period from ``+period_ns`` (7.5 ns by default), which must lie between 6.0 and 7.5 ns and be a whole number of picoseconds, and ``hclk`` runs at 20 ns.
+The first ``hclk`` edge comes at 3.1 ns, or at the first picosecond after it that keeps every ``hclk`` edge 0.1 ns away from both edges of the core clock.
+The two clocks then keep their relation on a grid of the greatest common divisor of the periods (2.5 ns at 7.5 ns, 2.0 ns at 6.0 ns), and repeat it every few ``hclk`` cycles, which the bench calls the phases of the clocks (three at both periods).
+At any other period, or where no ``hclk`` offset keeps the edges apart, every run ends with ``BENCH FAIL`` at once.
 A run is chosen with ``+test=NAME``, prints ``BENCH PASS`` as its last line when every check held, and otherwise prints ``BENCH FAIL`` and calls ``$error``.
 Each run has a watchdog on simulated time.
 Case runs can be joined with ``+`` (``+test=pairing_phase_a+pairing_phase_b``) and then play one after the other in one simulation, each from its own core reset.
@@ -56,6 +59,8 @@ Checks in every run
      - holds the data of the last OKAY read, zero after a bus reset
    * - unknown outputs
      - ``cancel_valid``, ``bus_out_valid``, ``scan_out``, ``ahb_hreadyout`` and ``ahb_hresp`` known once the resets have acted (four-state simulation)
+   * - clock edges
+     - rising edges of ``hclk`` and ``core_clk``, and changes of ``core_rst_n`` against rising edges of ``core_clk``, at least 0.01 ns apart
 
 Acceptance of received and reference samples and carriers follows the specification, so early strobes and carriers out of order give expected ``ERRORS`` counts.
 
@@ -74,7 +79,7 @@ Runs
    * - ``ahb_protocol``
      - reset values (``STATUS`` during and after the clear), stored bits of every register, out-of-range, read-only, unmapped, misaligned and wrong-size accesses, back-to-back, SEQ, IDLE, BUSY and unselected transfers, an address phase held by a low ``HREADY``, the twiddle table and its refusal while the solver is enabled or a solve runs, every error counter with saturation and clear, ``ERRORS_RC`` with a write, byte, halfword and misaligned reads that get ERROR and, like reads of ``TWIDDLE`` and ``TAP`` words 10 and 11, leave ``ERRORS`` as it was, and a read that returns the counts and leaves zero, and refusals decided on ``hclk`` with the core clock stopped
    * - ``reset_core``
-     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset, and last, core resets of four to six core cycles across a view read or a ``TWIDDLE`` write with the core clock moved against ``hclk`` (see the view tests below)
+     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase (0 to 25 at 6.0 ns) and a second read started during the reset, and last, core resets of four to six core cycles across a view read or a ``TWIDDLE`` write with the core clock moved against ``hclk`` (see the view tests below)
    * - ``reset_ahb``
      - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read, a write and a read of each read-and-clear view while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test and the view tests below
    * - ``reset_ahb_write``
@@ -157,19 +162,24 @@ A fall from A + 3 on (offsets 3 to 9) lets the core perform the read and restart
 A read whose response ends before the fall must return the events counted from the restart before it.
 The bench's master drops a response when ``hreset_n`` falls, as a master reset by the same signal does, so in the rows K2 to K4, where the slave still ends the transfer with OKAY, only the restart is checked.
 Without an event counted between the restart before a cut read and the read's own cycle, a restart and no restart would read the same.
-The run therefore fails when fewer than 40 of the 54 cut reads have such an event, and prints the number, which was 54 in every run made for release 1.3.
+The sweep makes 18 cut reads at each phase of the clocks, 54 at 6.0 and at 7.5 ns.
+The run therefore fails when fewer than 40 in 54 of the cut reads have such an event, and prints the number, which was 54 in every run made for release 1.3 and at 6.0 ns.
 
-In ``reset_core`` a read of each view has ``core_rst_n`` asserted 0 to 22 core cycles after its address phase, and a second read starts while the core is in reset.
+In ``reset_core`` a read of each view has ``core_rst_n`` asserted 0 to 22 core cycles after its address phase (0 to 25 at 6.0 ns, through the end of the longest access), and a second read starts while the core is in reset.
 The first read may end with OKAY only up to two ``hclk`` edges after the reset is sampled and with ERROR only from then, as for the other registers, and the second read must end with ERROR.
 From the release on, outputs at full scale and early received strobes are counted, and ``CLIP_COUNT`` or ``ERRORS``, read after both responses, must hold every event counted since R0, so neither read was performed after the release.
 
-The run ends with 336 reads of each view and 336 writes of ``TWIDDLE`` words across a core reset of four, five or six core cycles (30, 37.5 and 45 ns), the specified minimum and two longer pulses.
+The run ends with 336 reads of each view and 336 writes of ``TWIDDLE`` words across a core reset of four, five or six core cycles (30, 37.5 and 45 ns at 7.5 ns), the specified minimum and two longer pulses.
 Before each access one low phase of ``core_clk`` is stretched, which moves the core edges against ``hclk``.
 The same access at the same phase then gives W, and so K1 to K4, and a view read there also restarts the count.
-With the address phase ending at edge A, ``core_rst_n`` falls in the ``hclk`` cycle that ends at A - 2 to A + 10, in four combinations of its place in that cycle and the phase of the core clock.
+It comes a whole number of repeats of the clocks' pattern before the access under test, 24 ``hclk`` cycles at 6.0 and at 7.5 ns.
+W is six ``hclk`` cycles plus one for each ``hclk`` edge from E3 to the first one after the perform edge, which comes two to three core periods after E3, so W must be 7 or 8 at 7.5 ns and 7 at 6.0 ns.
+With the address phase ending at edge A, ``core_rst_n`` falls in the ``hclk`` cycle that ends at A - 2 to A + 10, in four combinations of its place in that cycle (0.1, 6.6, 13.1 and 19.6 ns into it) and the phase of the core clock (0.2 ns plus 0, 1, 2 and 3 times 19/75 of the core period).
 A finer sweep covers falls sampled at A + 3 to A + 5, where the slave has raised the request and withdraws it two edges after the fall.
-There the core's fifth rising edge after the release of ``core_rst_n`` comes 0.1 to 14.6 ns after the withdrawing ``hclk`` edge, in steps of 0.5 ns.
-That edge performs a request which the 1.3 core's synchronizer took at the third edge, so below 15 ns that core sees the withdrawn request after its release.
+There the core's fifth rising edge after the release of a four-cycle ``core_rst_n`` comes 0.1 ns to two core periods after the withdrawing ``hclk`` edge, in 30 steps of a fifteenth of the core period (0.1 to 14.6 ns at 7.5 ns, 0.1 to 11.7 ns at 6.0 ns).
+For this ``core_rst_n`` falls eight core periods before the withdrawing edge, delayed by half the step's margin, so that the release and the core edges keep their places in core cycles at any period.
+That edge performs a request which the 1.3 core's synchronizer took at the third edge, so below two core periods that core sees the withdrawn request after its release.
+At a period whose clocks' grid is finer, a phase that would bring the core edges within 0.05 ns of an ``hclk`` edge or of a change of ``core_rst_n`` is moved on in steps of 0.01 ns, which never happens at 6.0 or at 7.5 ns.
 Two outputs at full scale and one to three early received strobes are counted before each view read, and from the release on outputs at full scale in R0 and R0 + 16 and early strobes in R0 + 1 to R0 + 3.
 Each write puts a new value into a word that the same access at the same phase wrote just before, and the word is read back 24 cycles after R0, since a core reset keeps the twiddle table.
 
@@ -193,8 +203,10 @@ An output at full scale counts in R0 + 4 at the earliest, so a read of ``CLIP_CO
 
 The bench places the core edges, so it knows when the core leaves reset (the second core edge after ``core_rst_n`` rises) and when the slave withdraws the request.
 A request that is still high when the core leaves reset, and that the slave withdraws only after that, is the one that a core can take after a refusal.
-The run counts these, prints the number of accesses, of refused ones, of those that raised the request and of those with the request high at the core's release, with the shortest and longest time from the release to the withdrawal, and fails when fewer than 540 have the request high then.
+A reset of four or five cycles at 6.0 ns can also end before the slave has seen the acknowledge of an access that the core performed just before the fall, and the request of that access then stays high at the core's release until the slave drops it at K3, so it counts as well.
+The run counts these, prints the number of accesses, of refused ones, of those that raised the request and of those with the request high at the core's release, with the shortest and longest time from the release to the withdrawal, and fails when fewer have the request high then than the fine sweep has accesses (540).
 On the release 1.3 RTL and on the 2.0 RTL it printed 1,008 accesses, 846 refused, 666 that raised the request and 600 with it high at the core's release, withdrawn 0.40 to 22.40 ns after it.
+On the 2.0 RTL at 6.0 ns it printed 1,008 accesses, 828 refused, 648 that raised the request and 639 with it high at the core's release, withdrawn 0.30 to 29.80 ns after it, nine of them performed before the fall.
 
 Request monitor
 ---------------
@@ -208,7 +220,7 @@ A request that fails either rule belongs to an access that a core reset refused,
 The second rule covers a request that the slave raises at E3 just after a 30 ns reset has already ended, because the slave has not yet seen the reset, and withdraws one ``hclk`` cycle later.
 With the probes in, each case must also leave the request high at the core's release exactly when the bench's own count says so.
 On the release 1.3 RTL the monitor counted 600 requests high at a core release, 423 performed after rising before the release and 18 performed after their withdrawal, and ``reset_core`` failed.
-On the 2.0 RTL it counted the same 600 requests and no late perform.
+On the 2.0 RTL it counted the same 600 requests and no late perform, and at 6.0 ns 639 requests and no late perform.
 
 A failing step reports the value read (V below) and the value expected, in these messages:
 
@@ -292,9 +304,13 @@ At the release the slave follows the core's released reset, two ``core_clk`` edg
 An AHB reset in the address-phase cycle itself is not tested, because the master's own reset withdraws that transfer.
 Pilots closer than two cycles are outside the specification and are sent only by hand (``+test=history +pilot_spacing=1``), where every tap of the next solve differs from the model.
 
-The reads in the landing cycle rely on the crossing taking the same number of core cycles for the same phase of ``hclk`` against ``core_clk``, which holds in simulation with both clocks fixed.
-``reset_ahb`` first measures that latency for each of the three phases, with received and reference strobes in every cycle, so that the overrun counters in ``ERRORS`` tell the cycle in which a read was performed, and checks it once more before the solves.
-This needs 8 core cycles in 3 ``hclk`` cycles, so ``reset_ahb`` fails at any period other than 7.5 ns.
+The reads in the landing cycle rely on the crossing taking a fixed number of core edges after E3, the ``hclk`` edge at which the slave raises the request, which holds in simulation whatever the phase of the two clocks as long as no two edges meet.
+``reset_ahb`` first measures that number with received and reference strobes in every cycle, so that the overrun counters in ``ERRORS`` tell the cycle in which a read was performed, at up to three phases of the clocks, and requires the same number at each before a read placed from it confirms it.
+The strobes run for 240 cycles, within which the counters stay below saturation, and a phase that the next ``hclk`` edges reach only after that gets strobes of its own after a clear of ``ERRORS``.
+The bench records the core cycle count at every ``hclk`` edge, and counts the core edges to come from the period, so every access placed in an exact core cycle assumes that the core clock runs unstretched until the access is performed.
+An ``hclk`` edge every 20 ns reaches about one core cycle in three. At 7.5 ns the landing cycles lie 1,872 cycles apart, a whole number of repeats of the clocks' pattern, so each is reached as the first one is.
+At other periods a landing cycle that no ``hclk`` edge reaches is brought within reach by stretching one low phase of ``core_clk`` by whole steps of the clocks' grid, which changes no distance between the two clocks' edges.
+A period that gives more than three phases is measured at three of them, and the AHB-reset sweep of ``reset_ahb`` then runs at every phase, so it grows with the number of phases.
 The bench reaches no signal inside the design, so a ``LOOP_DELAY`` write that the core refuses (a write of zero, which is out of range) leaves no trace at the ports.
 ``reset_ahb_write`` therefore repeats every instant with a write to ``ERRORS`` to see whether the core took a write at all.
 The request monitor of ``reset_core`` is the one part of the bench that reaches inside the design, and its probes sit in a file that sign-off's bench does not list, because sign-off runs the bench on netlists too, where none of the probed names exists.
--- a/tb/tb_drive.svh
+++ b/tb/tb_drive.svh
@@ -212,13 +212,22 @@
   longint      ruler_cycle [3];
   longint      ruler_taken [3];
   bit          ruler_on = 0;
-  int          ruler_rx_base = 0;
-  int          ruler_ref_base = 0;
+  int          ruler_rx = 0;
+  int          ruler_ref = 0;
   logic [15:0] ruler_counts [longint];
 
+  // early strobes since the ruler's ERRORS clear, saturating as the counters do
+  always @(posedge core_clk)
+    if (ruler_on) begin
+      if (rx_early && ruler_rx < 255)
+        ruler_rx <= ruler_rx + 1;
+      if (ref_early && ruler_ref < 255)
+        ruler_ref <= ruler_ref + 1;
+    end
+
   always @(negedge core_clk)
     if (ruler_on)
-      ruler_counts[cyc] = {8'(expect_ref_overrun - ruler_ref_base), 8'(expect_rx_overrun - ruler_rx_base)};
+      ruler_counts[cyc] = {8'(ruler_ref), 8'(ruler_rx)};
 
   task automatic ruler_read(int at_edge, output int address_edge, output longint cycle, output longint taken);
     ahb_result_t result;
@@ -241,21 +250,57 @@
     end
   endtask
 
-  // the hclk and core_clk edges repeat their relation every 3 hclk and 8 core cycles
+  // The slave raises the request at E3, the fourth hclk edge after the address phase, and the core performs
+  // the access a fixed number of its own edges after that edge, whatever the phase of the two clocks.
+  localparam int REQUEST_EDGE = 4;
+  longint crossing_latency = -1;
+
+  // core cycle count seen at each recent hclk edge
+  longint edge_cycles [int];
+
+  always @(posedge hclk) begin
+    edge_cycles[u_ahb.hedge] = cyc;
+    if (edge_cycles.exists(u_ahb.hedge - 4096))
+      edge_cycles.delete(u_ahb.hedge - 4096);
+  end
+
+  // phase of an hclk edge against the core edges before it, in steps of the clock grid
+  function automatic int edge_phase(int number);
+    realtime moment = hclk_edge_time(number);
+    real     since = moment - (cyc_start + core_period * $floor((moment - cyc_start) / core_period));
+    return int'($floor(since / clock_grid)) % clock_phases;
+  endfunction
+
+  // core cycle count at an hclk edge: recorded for a past edge, and for a later one taken from the core edges
+  // to come, which holds while the core clock runs unstretched
+  function automatic longint cycle_at_edge(int number);
+    if (number < u_ahb.hedge) begin
+      if (!edge_cycles.exists(number)) begin
+        fail($sformatf("no core cycle recorded for hclk edge %0d", number));
+        return -1;
+      end
+      return edge_cycles[number];
+    end
+    if (core_stretch > 0.0 || !core_clock_run)
+      fail($sformatf("core cycle of hclk edge %0d planned while the core clock is stretched or stopped", number));
+    return cyc + longint'($floor((hclk_edge_time(number) - cyc_start) / core_period));
+  endfunction
+
+  // the latency is measured at every phase of the clocks' pattern, three at most, and confirmed once more
   task automatic measure_crossing();
     longint first;
     int     planned_edge;
+    int     phases = clock_phases < 3 ? clock_phases : 3;
+    int     phase_of [3];
+    longint latency [3];
     longint cycle;
     longint taken;
     longint target;
-    if (core_period * 8.0 != hclk_period * 3.0)
-      fail($sformatf("the crossing is measured for 8 core_clk cycles in 3 hclk cycles, not at %0.3f ns",
-                     core_period));
     ahb_write(ADDR_ERRORS, 32'h0);
     wait_core(20);
     ruler_counts.delete();
-    ruler_rx_base = expect_rx_overrun;
-    ruler_ref_base = expect_ref_overrun;
+    ruler_rx = 0;
+    ruler_ref = 0;
     ruler_on = 1;
     first = cyc + 4;
     for (longint c = first; c < first + 240; c++) begin
@@ -264,29 +309,59 @@
         plan_ref(c);
     end
     wait_core_cycle(first + 24);
-    for (int n = 0; n < 3; n++) begin
+    for (int n = 0; n < phases; n++) begin
       planned_edge = u_ahb.hedge + 2;
-      while (n > 0 && (planned_edge - ruler_edge[0]) % 3 != n)
+      phase_of[n] = (n * clock_phases) / phases;
+      while (edge_phase(planned_edge + REQUEST_EDGE) != phase_of[n])
         planned_edge++;
+
+      // a phase that comes after the overrun streams end gets streams of its own, started just before it
+      if (cycle_at_edge(planned_edge + REQUEST_EDGE) + 24 > first + 236) begin
+        wait_core_cycle(first + 250);
+        ruler_on = 0;
+        ahb_write(ADDR_ERRORS, 32'h0);
+        wait_core(20);
+        planned_edge = u_ahb.hedge + 4;
+        while (edge_phase(planned_edge + REQUEST_EDGE) != phase_of[n])
+          planned_edge++;
+        first = cycle_at_edge(planned_edge) - 16;
+        if (first < cyc + 4)
+          first = cyc + 4;
+        ruler_counts.delete();
+        ruler_rx = 0;
+        ruler_ref = 0;
+        ruler_on = 1;
+        for (longint c = first; c < first + 240; c++) begin
+          plan_rx(c);
+          if (c >= first + 8)
+            plan_ref(c);
+        end
+      end
       ruler_read(planned_edge, ruler_edge[n], ruler_cycle[n], ruler_taken[n]);
       wait_hclk(4);
     end
-    for (int n = 0; n < 3; n++)
-      $display("crossing: read taken at hclk edge %0d (core cycle %0d) is performed in core cycle %0d",
-               ruler_edge[n], ruler_taken[n], ruler_cycle[n]);
-    for (int n = 0; n < 3; n++)
-      for (int m = 0; m < n; m++)
-        if ((ruler_edge[n] - ruler_edge[m]) % 3 == 0 || (ruler_cycle[n] - ruler_cycle[m]) % 8 == 0)
-          fail($sformatf("crossing measured at hclk edges %0d and %0d, core cycles %0d and %0d",
-                         ruler_edge[m], ruler_edge[n], ruler_cycle[m], ruler_cycle[n]));
-
-    // the latency repeats with the phase
-    target = ruler_cycle[0] + 8 * ((cyc + 24 - ruler_cycle[0]) / 8);
-    planned_edge = crossing_edge(target);
-    ruler_read(planned_edge, planned_edge, cycle, taken);
-    if (cycle != target)
-      fail($sformatf("ERRORS read from hclk edge %0d was performed in core cycle %0d, expected %0d",
-                     planned_edge, cycle, target));
+    for (int n = 0; n < phases; n++) begin
+      latency[n] = ruler_cycle[n] - cycle_at_edge(ruler_edge[n] + REQUEST_EDGE);
+      $display("crossing: read taken at hclk edge %0d (core cycle %0d, phase %0d of %0d) is performed in core cycle %0d, %0d core edges after the request",
+               ruler_edge[n], ruler_taken[n], phase_of[n], clock_phases, ruler_cycle[n], latency[n]);
+    end
+    crossing_latency = latency[0];
+    for (int n = 0; n < phases; n++)
+      if (ruler_cycle[n] < 0 || latency[n] != latency[0]) begin
+        fail($sformatf("crossing measured at hclk edges %0d and %0d takes %0d and %0d core edges after the request",
+                       ruler_edge[0], ruler_edge[n], latency[0], latency[n]));
+        crossing_latency = -1;
+      end
+
+    // a read placed in an exact cycle from the measured latency
+    if (crossing_latency >= 0) begin
+      target = reachable_cycle(cyc + 24);
+      planned_edge = crossing_edge(target);
+      ruler_read(planned_edge, planned_edge, cycle, taken);
+      if (cycle != target)
+        fail($sformatf("ERRORS read from hclk edge %0d was performed in core cycle %0d, expected %0d",
+                       planned_edge, cycle, target));
+    end
     wait_core_cycle(first + 250);
     ruler_on = 0;
     ahb_write(ADDR_ERRORS, 32'h0);
@@ -294,20 +369,52 @@
 
   // address-phase hclk edge of a read performed in the given core cycle, or -1 if none is
   function automatic int crossing_edge(longint cycle);
-    for (int n = 0; n < 3; n++)
-      if (cycle >= ruler_cycle[n] && (cycle - ruler_cycle[n]) % 8 == 0)
-        return ruler_edge[n] + 3 * int'((cycle - ruler_cycle[n]) / 8);
-    return -1;
+    int number;
+    if (crossing_latency < 0)
+      return -1;
+    number = u_ahb.hedge + 2;
+    if (cycle - crossing_latency > cyc)
+      number += int'($floor((core_edge_time(cycle - crossing_latency) - hclk_edge_time(number + REQUEST_EDGE))
+                            / hclk_period));
+    if (number < u_ahb.hedge + 2)
+      number = u_ahb.hedge + 2;
+    while (crossing_cycle(number) < cycle)
+      number++;
+    return crossing_cycle(number) == cycle ? number : -1;
   endfunction
 
-  // core cycle that performs a read taken at the given hclk edge, or -1 before the measured ones
+  // core cycle that performs a read taken at the given hclk edge
   function automatic longint crossing_cycle(int address_edge);
-    for (int n = 0; n < 3; n++)
-      if (address_edge >= ruler_edge[n] && (address_edge - ruler_edge[n]) % 3 == 0)
-        return ruler_cycle[n] + 8 * longint'((address_edge - ruler_edge[n]) / 3);
-    return -1;
+    if (crossing_latency < 0)
+      return -1;
+    return cycle_at_edge(address_edge + REQUEST_EDGE) + crossing_latency;
+  endfunction
+
+  // time of a core edge to come, with the clock running unstretched
+  function automatic realtime core_edge_time(longint number);
+    return cyc_start + core_period * real'(number - cyc);
   endfunction
 
+  // A stretch of whole grid steps keeps every hclk edge at the same distances from the core edges, and
+  // brings a core cycle that no hclk edge reaches within reach of one.
+  task automatic reach_cycle(longint cycle);
+    realtime edge_time;
+    realtime after;
+    real     stretch;
+    if (crossing_edge(cycle) >= 0)
+      return;
+    wait_core(1);
+    edge_time = core_edge_time(cycle - crossing_latency);
+    after = hclk_edge_time(u_ahb.hedge + 2 + int'($floor((edge_time - hclk_edge_time(u_ahb.hedge + 2)) / hclk_period)) + 1)
+            - edge_time;
+    stretch = clock_grid * $floor((after - core_period) / clock_grid + 1.0);
+    core_stretch = stretch;
+    wait_core(2);
+    if (crossing_edge(cycle) < 0)
+      fail($sformatf("core cycle %0d is out of reach of the crossing after the core clock was stretched by %0.3f ns",
+                     cycle, stretch));
+  endtask
+
   function automatic string register_name(logic [11:0] address);
     case (address)
       ADDR_ERRORS: return "ERRORS";
--- a/tb/tb_loop_canceller.sv
+++ b/tb/tb_loop_canceller.sv
@@ -15,26 +15,124 @@ module tb_loop_canceller;
   logic   hclk = 1'b0;
   bit     core_clock_run = 1;
   real    core_stretch = 0.0;
+  bit     clocks_set = 0;
+
+  // The bench handles core periods of 6.0 to 7.5 ns in whole picoseconds. The two clocks' edges then
+  // keep their relation on a grid of clock_grid ns, and repeat it every clock_phases hclk cycles.
+  localparam real CORE_PERIOD_MIN = 6.0;
+  localparam real CORE_PERIOD_MAX = 7.5;
+  // closest that an hclk edge may come to a core edge
+  localparam real EDGE_CLEARANCE = 0.01;
+  real    core_half = 3.75;
+  real    hclk_offset = 3.1;
+  real    clock_grid = 2.5;
+  int     clock_phases = 3;
+  string  clock_problem = "";
+
+  function automatic longint picoseconds(real value);
+    return longint'($floor(value * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint gcd(longint a, longint b);
+    while (b != 0) begin
+      longint r = a % b;
+      a = b;
+      b = r;
+    end
+    return a;
+  endfunction
+
+  // distance of a time from the nearest multiple of the grid
+  function automatic real off_grid(real value, real grid);
+    real r = value - grid * $floor(value / grid);
+    return r < grid - r ? r : grid - r;
+  endfunction
+
+  // hclk starts at 3.1 ns, or at the first picosecond after it that keeps its edges 0.1 ns, or a quarter of the
+  // clocks' grid where that is less, from both edges of the core clock
+  function automatic void set_clocks();
+    longint core_ps = picoseconds(core_period);
+    longint grid_ps;
+    real    clearance;
+    if (core_period * 1000.0 - real'(core_ps) > 1.0e-6 || real'(core_ps) - core_period * 1000.0 > 1.0e-6) begin
+      clock_problem = $sformatf("core period %0.4f ns is not a whole number of picoseconds", core_period);
+      return;
+    end
+    if (core_period < CORE_PERIOD_MIN - 1.0e-9 || core_period > CORE_PERIOD_MAX + 1.0e-9) begin
+      clock_problem = $sformatf("core period %0.3f ns is outside the %0.1f to %0.1f ns that the bench handles",
+                                core_period, CORE_PERIOD_MIN, CORE_PERIOD_MAX);
+      return;
+    end
+    core_period = real'(core_ps) / 1000.0;
+    core_half = real'(core_ps / 2) / 1000.0;
+    grid_ps = gcd(core_ps, picoseconds(hclk_period));
+    clock_grid = real'(grid_ps) / 1000.0;
+    clock_phases = int'(core_ps / grid_ps);
+    clearance = clock_grid / 4.0 < 0.1 ? clock_grid / 4.0 : 0.1;
+    for (longint shift = 0; shift <= grid_ps && clearance >= EDGE_CLEARANCE; shift++) begin
+      real offset = 3.1 + real'(shift) / 1000.0;
+      if (off_grid(offset - core_half, clock_grid) >= clearance - 1.0e-9 && off_grid(offset, clock_grid) >= clearance - 1.0e-9) begin
+        hclk_offset = offset;
+        return;
+      end
+    end
+    clock_problem = $sformatf("at a core period of %0.3f ns the clocks' edges meet on a grid of %0.3f ns", core_period,
+                              clock_grid);
+  endfunction
 
   // a stretch lengthens one low phase, which moves every later core edge against hclk
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 7.5;
-    forever begin
-      #(core_period / 2.0);
-      if (core_clk || core_clock_run)
-        core_clk = ~core_clk;
-      if (!core_clk && core_stretch > 0.0) begin
-        #(core_stretch);
-        core_stretch = 0.0;
+    set_clocks();
+    clocks_set = 1;
+    if (clock_problem == "")
+      forever begin
+        #(core_half);
+        if (core_clk || core_clock_run)
+          core_clk = ~core_clk;
+        #(core_period - core_half);
+        if (core_clk || core_clock_run)
+          core_clk = ~core_clk;
+        if (!core_clk && core_stretch > 0.0) begin
+          #(core_stretch);
+          core_stretch = 0.0;
+        end
       end
-    end
   end
 
-  // hclk starts off the core grid so that the two edges never coincide at 7.5 ns
   initial begin
-    #3.1;
-    forever #(hclk_period / 2.0) hclk = ~hclk;
+    wait (clocks_set);
+    if (clock_problem == "") begin
+      #(hclk_offset);
+      forever #(hclk_period / 2.0) hclk = ~hclk;
+    end
+  end
+
+  // rising edges of the two clocks, and core_rst_n against core_clk, never meet in one time step
+  realtime core_rise = -1.0;
+  realtime hclk_rise = -1.0;
+  realtime core_reset_moved = -1.0;
+
+  function automatic void edges_apart(realtime other, string what);
+    if (other >= 0.0 && $realtime - other < EDGE_CLEARANCE)
+      fail($sformatf("%s within %0.3f ns of each other at %0.3f ns", what, $realtime - other, $realtime));
+  endfunction
+
+  always @(posedge core_clk) begin
+    core_rise = $realtime;
+    edges_apart(hclk_rise, "hclk and core_clk rising edges");
+    edges_apart(core_reset_moved, "core_rst_n and a core_clk rising edge");
+  end
+
+  always @(posedge hclk) begin
+    hclk_rise = $realtime;
+    edges_apart(core_rise, "core_clk and hclk rising edges");
+  end
+
+  always @(core_rst_n) begin
+    core_reset_moved = $realtime;
+    edges_apart(core_rise, "a core_clk rising edge and core_rst_n");
   end
 
   // design ports
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -35,7 +35,15 @@
       void'($urandom(seed));
     void'($value$plusargs("pilot_spacing=%d", spacing));
     split_runs(test);
-    $display("test %s, core_clk %0.3f ns, hclk %0.3f ns", test, core_period, hclk_period);
+    wait (clocks_set);
+    if (clock_problem != "") begin
+      $display("test %s, core_clk %0.4f ns", test, core_period);
+      fail(clock_problem);
+      finish_run();
+    end
+    $display("test %s, core_clk %0.3f ns, hclk %0.3f ns from %0.3f ns, %0d phases on a %0.3f ns grid", test,
+             core_period, hclk_period, hclk_offset, clock_phases, clock_grid);
+    watchdog_cycles(270_000);
 
     // resets held off, for the unknown-output check
     if (inject == 6) begin
@@ -77,6 +85,11 @@
     finish_run();
   end
 
+  // watchdogs count core cycles, so that they follow the period
+  function automatic void watchdog_cycles(longint cycles);
+    watchdog_ns = real'(cycles) * core_period;
+  endfunction
+
   initial begin
     forever begin
       #1000.0;
@@ -110,7 +123,7 @@
   endtask
 
   task automatic run_workload();
-    watchdog_ns = 30_000_000.0;
+    watchdog_cycles(4_000_000);
     play_case("workload", 0, 1);
     if (stim_count == 0)
       return;
@@ -634,6 +647,19 @@
     return offset < 0 ? $sformatf("A - %0d", -offset) : $sformatf("A + %0d", offset);
   endfunction
 
+  // An access waits six hclk cycles and one for each hclk edge from E3 to the first one after the perform
+  // edge, which is the third core edge after E3 and comes two to three core periods after it.
+  function automatic int register_waits(bit longest);
+    if (longest)
+      return 6 + int'($ceil(3.0 * core_period / hclk_period));
+    return 7 + int'($floor(2.0 * core_period / hclk_period));
+  endfunction
+
+  // a core reset asserted in every core cycle from the address phase through the end of the longest access
+  function automatic int last_reset_offset();
+    return int'($floor((real'(register_waits(1) + 1) - 0.5) * hclk_period / core_period));
+  endfunction
+
   function automatic realtime hclk_edge_time(int number);
     return u_ahb.rise_time + real'(number - u_ahb.hedge + 1) * hclk_period;
   endfunction
@@ -650,6 +676,20 @@
       fail($sformatf("core edge at %0.3f ns, %0.3f ns off the planned phase", cyc_start, error));
   endtask
 
+  // A phase is moved on in steps of 0.005 ns until the core edges keep 0.05 ns, or a quarter of the clocks' grid
+  // where that is less, from every hclk edge and from the changes of core_rst_n, which come offset ns after an
+  // hclk edge three cycles before the phase's own.
+  function automatic real phase_clear_of(real phase, real offset);
+    real clearance = clock_grid / 4.0 < 0.05 ? clock_grid / 4.0 : 0.05;
+    for (int step = 0; step < 200; step++) begin
+      real moved = phase + 0.005 * step;
+      if (off_grid(moved, clock_grid) >= clearance - 1.0e-9
+          && off_grid(offset - 3.0 * hclk_period - moved, core_period) >= clearance - 1.0e-9)
+        return moved;
+    end
+    return phase;
+  endfunction
+
   // first core edge after a time, on the grid that core_phase_to set up
   function automatic realtime core_edge_after(realtime grid, realtime moment);
     return grid + core_period * $floor((moment - grid) / core_period + 1.0);
@@ -665,7 +705,8 @@
     bit          clip = address == ADDR_CLIP_COUNT_RC;
     ahb_result_t settle;
     ahb_result_t result;
-    int          start = u_ahb.hedge + 30;
+    int          settle_edges = clock_phases * ((24 + clock_phases - 1) / clock_phases);
+    int          start = u_ahb.hedge + 6 + settle_edges;
     int          fall_edge = start + row;
     int          id;
     int          waits;
@@ -678,6 +719,7 @@
     realtime     fall;
     realtime     raise;
     realtime     withdrawal;
+    realtime     request_drop;
     realtime     grid;
     realtime     perform_edge;
     realtime     release_edge;
@@ -686,11 +728,13 @@
     logic [31:0] expect_value;
     string       what;
 
+    phase = phase_clear_of(phase, offset);
     core_phase_to(fall_edge + 2, phase);
-    ahb_wait(u_ahb.push_access(write, address, before_value, 0, start - 24), settle);
-    if (settle.error || settle.address_edge != start - 24 || !(settle.waits inside {7, 8}))
+    ahb_wait(u_ahb.push_access(write, address, before_value, 0, start - settle_edges), settle);
+    if (settle.error || settle.address_edge != start - settle_edges
+        || !(settle.waits inside {[register_waits(0) : register_waits(1)]}))
       fail($sformatf("%s %s at hclk edge %0d before a short core reset ended %s at edge %0d after %0d wait states",
-                     register_name(address), access_text(write), start - 24, response_text(settle.error),
+                     register_name(address), access_text(write), start - settle_edges, response_text(settle.error),
                      settle.end_edge, settle.waits));
     else if (!write && short_from >= 0 && settle.rdata !== view_events(clip, short_from, settle.end_core_cycle))
       fail($sformatf("%s read after the %s: returned %h, expected %h, every event since R0", register_name(address),
@@ -742,21 +786,24 @@
 
     // The request rises at E3 unless the slave has seen the reset by then, and the core performs it at the
     // third core edge after E3. The core leaves reset at the second core edge after the port's release, and
-    // the hazard is a request still high then, before the slave withdraws it.
+    // the hazard is a request still high then, before the slave withdraws it. A reset that ends before the
+    // slave has seen the acknowledge of an access performed just before the fall leaves that request high
+    // too, until the slave drops it at K3.
     perform_edge = core_edge_after(grid, raise) + 2.0 * core_period;
     release_edge = core_edge_after(grid, fall + real'(hold) * core_period) + core_period;
     if (perform_edge <= hclk_edge_time(start + waits - 3) || perform_edge >= hclk_edge_time(start + waits - 2))
       fail($sformatf("%s: the perform edge at %0.2f ns is not in the hclk cycle before K1", what, perform_edge));
     landed = !refused || (row == waits - 2 && perform_edge < fall);
-    hazard = refused && row >= 3 && raise < release_edge && release_edge < withdrawal;
+    request_drop = refused ? withdrawal : hclk_edge_time(start + waits);
+    hazard = row >= 3 && raise < release_edge && release_edge < request_drop;
     if (refused && row >= 3)
       short_raised++;
     if (hazard) begin
       short_hazards++;
-      if (withdrawal - release_edge < short_gap_min)
-        short_gap_min = withdrawal - release_edge;
-      if (withdrawal - release_edge > short_gap_max)
-        short_gap_max = withdrawal - release_edge;
+      if (request_drop - release_edge < short_gap_min)
+        short_gap_min = request_drop - release_edge;
+      if (request_drop - release_edge > short_gap_max)
+        short_gap_max = request_drop - release_edge;
     end
 
     ahb_wait(id, result);
@@ -790,13 +837,19 @@
     short_cases++;
   endtask
 
-  // Rows cover every hclk cycle of the access from A - 2 to past K4 at four phases. The fine sweep places
-  // the core's fifth edge after the release 0.1 to 14.6 ns after the withdrawal, for falls from E2 to K1,
-  // where the request is high when the slave withdraws it.
+  // Rows cover every hclk cycle of the access from A - 2 to past K4 at four phases of the core clock. The
+  // fine sweep places the core's fifth edge after the release 0.1 ns to two core periods after the withdrawal,
+  // in 30 steps, for falls from E2 to K1, where the request is high when the slave withdraws it. There the fall
+  // comes eight core periods, less half the margin, before the withdrawal, so that every step keeps its place
+  // in core cycles at any period.
   task automatic reset_core_short_resets();
+    int fine_cases = 0;
     rx_stream = 0;
     ref_stream = 0;
     view_log_on = 1;
+    if (register_waits(1) + 2 > 10 || register_waits(0) - 2 < 5)
+      fail($sformatf("wait states of %0d to %0d leave the rows A - 2 to A + 10 and the fine rows A + 3 to A + 5",
+                     register_waits(0), register_waits(1)));
     wait_core(40);
     for (int kind = 0; kind < 3; kind++) begin
       bit          write = kind == 2;
@@ -806,15 +859,17 @@
           for (int n = 0; n < 4; n++) begin
             if (write)
               address = ADDR_TWIDDLE + 12'(4 * (short_cases % 256));
-            reset_core_short_access(write, address, hold, row, 0.1 + 6.5 * n, 0.2 + 1.9 * n);
+            reset_core_short_access(write, address, hold, row, 0.1 + 6.5 * n, 0.2 + 1.9 * n * core_period / 7.5);
           end
       for (int hold = 4; hold <= 5; hold++)
         for (int row = 3; row <= 5; row++)
           for (int step = 0; step < 30; step++) begin
-            real margin = 0.1 + 0.5 * step;
+            real margin = 0.1 + 2.0 * core_period * step / 30.0;
             if (write)
               address = ADDR_TWIDDLE + 12'(4 * (short_cases % 256));
-            reset_core_short_access(write, address, hold, row, margin / 2.0, wrap(margin, core_period));
+            reset_core_short_access(write, address, hold, row, 3.0 * hclk_period - 8.0 * core_period + margin / 2.0,
+                                    wrap(margin, core_period));
+            fine_cases++;
           end
       if (kind == 1)
         expect_read(ADDR_ERRORS_RC, view_events(0, short_from, cyc), $sformatf("ERRORS_RC read after the %s", short_last));
@@ -828,12 +883,13 @@
                requests_at_release, performed_before_release, performed_withdrawn);
     else
       $display("request monitor: not compiled into this bench, which reaches no signal inside the design");
-    if (short_hazards < 540)
-      fail($sformatf("only %0d short core resets left the request high at the core's release", short_hazards));
+    if (short_hazards < fine_cases)
+      fail($sformatf("only %0d short core resets left the request high at the core's release, fewer than the %0d of the fine sweep",
+                     short_hazards, fine_cases));
   endtask
 
   task automatic run_reset_core();
-    watchdog_ns = 10_000_000.0;
+    watchdog_cycles(1_400_000);
     rx_phase = 3;
     ref_phase = 11;
     rx_stream = 1;
@@ -842,13 +898,13 @@
     model_from = 0;
     wait_core_cycle(r0 + 300);
     for (int write = 0; write < 2; write++)
-      for (int offset = 0; offset <= 22; offset++)
+      for (int offset = 0; offset <= last_reset_offset(); offset++)
         reset_core_across_access(write[0], offset);
     reset_core_first_cycles();
     for (int write = 0; write < 2; write++)
       for (int slot = 0; slot < 5; slot++)
         reset_core_release_access(write[0], slot);
-    for (int offset = 0; offset <= 22; offset++) begin
+    for (int offset = 0; offset <= last_reset_offset(); offset++) begin
       reset_core_across_view(ADDR_CLIP_COUNT_RC, offset);
       reset_core_across_view(ADDR_ERRORS_RC, offset);
     end
@@ -895,7 +951,9 @@
     for (int t = 0; t < taps; t++) begin
       ahb_result_t result;
       longint      landing = last_carrier + 12 + 1872 * (t + 1);
-      int          planned_edge = crossing_edge(landing + shift);
+      int          planned_edge;
+      reach_cycle(landing + shift);
+      planned_edge = crossing_edge(landing + shift);
       ahb_wait(u_ahb.push_access(0, ADDR_TAP + 12'(4 * t), 0, 0, planned_edge), result);
       if (result.error || result.address_edge != planned_edge)
         fail($sformatf("TAP[%0d] read planned for hclk edge %0d was taken at edge %0d with %s", t, planned_edge,
@@ -941,9 +999,9 @@
     int          start;
     wait_hclk(10);
 
-    // hclk and core_clk edges repeat their relation every three hclk cycles at 7.5 ns
+    // hclk and core_clk edges repeat their relation every clock_phases hclk cycles
     start = u_ahb.hedge + 3;
-    while (start % 3 != phase)
+    while (start % clock_phases != phase)
       start++;
     id = u_ahb.push_access(write, ADDR_PATH_DELAY, written, 0, start);
     u_ahb.reset_hold = 5;
@@ -1014,7 +1072,7 @@
     view_read_at(address, reachable_cycle(cyc + 40), "before an AHB reset");
     wait_hclk(10);
     start = u_ahb.hedge + 3;
-    while (start % 3 != phase)
+    while (start % clock_phases != phase)
       start++;
     id = u_ahb.push_access(0, address, 0, 0, start);
     u_ahb.reset_hold = 5;
@@ -1471,7 +1529,7 @@
     logic [31:0] path_delay = 32'd30;
     longint      last_carrier;
     int          checked;
-    watchdog_ns = 20_000_000.0;
+    watchdog_cycles(2_700_000 * (clock_phases > 3 ? clock_phases : 3) / 3);
 
     // taps from two solves, read in the landing cycle of each update and one cycle later
     load_twiddles();
@@ -1502,7 +1560,7 @@
     wait_core(16 * 80);
     for (int write = 0; write < 2; write++)
       for (int offset = 1; offset <= 9; offset++)
-        for (int phase = 0; phase < 3; phase++)
+        for (int phase = 0; phase < clock_phases; phase++)
           reset_ahb_across_access(write[0], offset, phase, path_delay);
 
     // view reads in the same sweep, with counted events in every cycle range
@@ -1510,17 +1568,18 @@
     early_strobes = 1;
     rx_stream_full_scale = 1;
     for (int offset = 1; offset <= 9; offset++)
-      for (int phase = 0; phase < 3; phase++) begin
+      for (int phase = 0; phase < clock_phases; phase++) begin
         reset_ahb_across_view(ADDR_CLIP_COUNT_RC, offset, phase);
         reset_ahb_across_view(ADDR_ERRORS_RC, offset, phase);
       end
     view_log_on = 0;
     early_strobes = 0;
     rx_stream_full_scale = 0;
-    $display("AHB-reset sweep of the views: %0d outputs at full scale, %0d and %0d early strobes, %0d of 54 reads with events before them",
-             clip_log.size(), rx_overrun_log.size(), ref_overrun_log.size(), view_decided);
-    if (view_decided < 40)
-      fail($sformatf("only %0d of 54 view reads in the AHB-reset sweep had counted events before them", view_decided));
+    $display("AHB-reset sweep of the views: %0d outputs at full scale, %0d and %0d early strobes, %0d of %0d reads with events before them",
+             clip_log.size(), rx_overrun_log.size(), ref_overrun_log.size(), view_decided, 18 * clock_phases);
+    if (view_decided * 54 < 40 * 18 * clock_phases)
+      fail($sformatf("only %0d of %0d view reads in the AHB-reset sweep had counted events before them", view_decided,
+                     18 * clock_phases));
     u_ahb.bus_reset(4);
     expect_read(ADDR_LOOP_DELAY, 32'd20, "LOOP_DELAY after the AHB resets");
     expect_read(ADDR_STEP, 32'd0, "STEP after the AHB resets");
@@ -1584,7 +1643,7 @@
     wait_hclk(4);
 
     start = u_ahb.hedge + 6;
-    while (start % 3 != phase)
+    while (start % clock_phases != phase)
       start++;
     id = u_ahb.push_access(1, address, 32'hC8, 0, start);
     while (u_ahb.hedge < start - 3)
@@ -1622,11 +1681,11 @@
 
   task automatic run_reset_ahb_write();
     realtime offsets [13] = '{-40.0, -9.7, -0.3, 0.0, 0.3, 9.7, 19.7, 20.0, 20.3, 39.7, 40.3, 60.3, 100.3};
-    watchdog_ns = 2_000_000.0;
+    watchdog_cycles(270_000);
     wait_core_cycle(r0 + 260);
     foreach (offsets[n]) begin
-      write_across_reset(ADDR_LOOP_DELAY, offsets[n], n % 3);
-      write_across_reset(ADDR_ERRORS, offsets[n], n % 3);
+      write_across_reset(ADDR_LOOP_DELAY, offsets[n], n % clock_phases);
+      write_across_reset(ADDR_ERRORS, offsets[n], n % clock_phases);
     end
   endtask
 
@@ -1678,7 +1737,7 @@
     logic [31:0] second_during [MAX_TAPS];
     logic [31:0] first_after [MAX_TAPS];
     logic [31:0] second_after [MAX_TAPS];
-    watchdog_ns = 20_000_000.0;
+    watchdog_cycles(2_700_000);
     rx_phase = 9;
     ref_phase = 2;
     load_twiddles();
@@ -1711,7 +1770,7 @@
 
   // reset release points
   task automatic run_reset_release();
-    watchdog_ns = 30_000_000.0;
+    watchdog_cycles(4_000_000);
     play_case("pairing_phase_a", 5, 0, 0);
     play_case("pairing_phase_b", 3, 0, 0);
     play_case("pairing_phase_b", 11, 0, 0);
@@ -1720,7 +1779,7 @@
   // four-state run
   task automatic run_xprop();
     logic [31:0] data;
-    watchdog_ns = 1_000_000.0;
+    watchdog_cycles(140_000);
     rx_stream = 1;
     ref_stream = 1;
     wait_core_cycle(r0 + 300);
