--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -1,7 +1,8 @@
 # Every crossing between core_clk and hclk is a four-phase handshake. The request and the
 # acknowledge each pass a two-flop synchronizer, and the fields beside them are held until
 # the far side has seen the handshake, so each path is bounded to one core_clk period and has
-# no hold relation.
+# no hold relation. The slave's withdrawal for a core reset and the core's released reset are
+# levels that each far side samples through two flops of its own, bounded the same way.
 set crossing_bound 7.5
 
 # synthesis names the cells of its kept units through a slash
@@ -9,8 +10,8 @@
     set unit_separator .
 }
 
-# request, address, direction and write data from the AHB side, into core_clk
-set bus_side [matched [get_cells [list u_ahb_slave${unit_separator}core_request* u_ahb_slave${unit_separator}core_address* u_ahb_slave${unit_separator}core_write*]] "the AHB side's held fields"]
+# request, withdrawal, address, direction and write data from the AHB side, into core_clk
+set bus_side [matched [get_cells [list u_ahb_slave${unit_separator}core_request* u_ahb_slave${unit_separator}core_reset_withdrawn* u_ahb_slave${unit_separator}core_address* u_ahb_slave${unit_separator}core_write*]] "the AHB side's held fields"]
 set_max_delay $crossing_bound -ignore_clock_latency -from $bus_side -to [get_clocks core_clk]
 # request and held fields: asynchronous to core_clk, bounded above
 set_false_path -hold -from $bus_side -to [get_clocks core_clk]
@@ -21,6 +22,11 @@
 # acknowledge and held fields: asynchronous to hclk, bounded above
 set_false_path -hold -from $core_side -to [get_clocks hclk]
 
+# the core's released reset, which the AHB side follows
+set released_reset [matched [get_cells u_reset_sync.second_stage*] "the core's released reset"]
+set_max_delay $crossing_bound -ignore_clock_latency -from $released_reset -to [get_clocks hclk]
+set_false_path -hold -from $released_reset -to [get_clocks hclk]
+
 # core reset: asserted asynchronously, released through a synchronizer in each domain; its
 # arrival at the edge of either clock only anchors the bound
 set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -17,6 +17,7 @@
   output logic        hresp,
 
   output logic        core_request,
+  output logic        core_reset_withdrawn,
   output logic [9:0]  core_address,
   output logic        core_write,
   output logic [31:0] core_write_data,
@@ -191,6 +192,7 @@
 
   // crossing, owned by the core reset
   always_ff @(posedge hclk) begin
+    core_reset_withdrawn <= core_in_reset;
     if (core_in_reset) begin
       core_request <= 1'b0;
       core_address <= '0;
--- a/rtl/loop_canceller.sv
+++ b/rtl/loop_canceller.sv
@@ -99,6 +99,7 @@
   logic        ref_overrun;
 
   logic        core_request;
+  logic        core_reset_withdrawn;
   logic [9:0]  core_address;
   logic        core_write;
   logic [31:0] core_write_data;
@@ -242,6 +243,7 @@
     .clk                 (core_clk),
     .rst_n               (rst_n),
     .request             (core_request),
+    .reset_withdrawn     (core_reset_withdrawn),
     .address             (core_address),
     .write               (core_write),
     .write_data          (core_write_data),
@@ -278,7 +280,8 @@
   ) u_ahb_slave (
     .hclk             (hclk),
     .hreset_n         (hreset_n),
-    .core_rst_n       (core_rst_n),
+    // the slave sees the core's released reset, so it raises no request before the core leaves reset
+    .core_rst_n       (rst_n),
     .hsel             (ahb_hsel),
     .haddr            (ahb_haddr),
     .htrans           (ahb_htrans),
@@ -290,6 +293,7 @@
     .hreadyout        (ahb_hreadyout),
     .hresp            (ahb_hresp),
     .core_request     (core_request),
+    .core_reset_withdrawn (core_reset_withdrawn),
     .core_address     (core_address),
     .core_write       (core_write),
     .core_write_data  (core_write_data),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
 
   input  logic        request,
+  input  logic        reset_withdrawn,
   input  logic [9:0]  address,
   input  logic        write,
   input  logic [31:0] write_data,
@@ -64,6 +65,31 @@
     .data_out (request_seen)
   );
 
+  // After a core reset nothing is performed until the slave's withdrawal has been seen. The slave
+  // drops a request that the reset refused at the edge that raises reset_withdrawn, and the extra
+  // stage covers the request synchronizer resolving one cycle after this one.
+  logic withdrawn_seen;
+  logic withdrawn_settled;
+  logic access_armed;
+
+  sync_2ff u_withdrawn_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .clear    (1'b0),
+    .data_in  (reset_withdrawn),
+    .data_out (withdrawn_seen)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      withdrawn_settled <= 1'b0;
+      access_armed <= 1'b0;
+    end else begin
+      withdrawn_settled <= withdrawn_seen;
+      access_armed <= access_armed || withdrawn_settled;
+    end
+  end
+
   // access decode
   logic [1:0] twiddle_wait;
   logic       perform;
@@ -74,7 +100,7 @@
   logic       write_register;
   logic       out_of_range;
 
-  assign perform = request_seen && !acknowledge && twiddle_wait == 2'b00;
+  assign perform = request_seen && access_armed && !acknowledge && twiddle_wait == 2'b00;
   assign register_access = address[9:8] == 2'b00;
   assign twiddle_select = address[9:8] == 2'b01;
   assign tap_select = address[9];
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,6 +33,8 @@
      - replay of a case folder of ``tests/cases`` and its comparisons
    * - ``tb_runs.svh``
      - the runs, the figures and the verdict
+   * - ``tb_request_probe.sv``
+     - probes inside the design for the request monitor of ``reset_core``, compiled only by ``make bench-reset-request-fails``
 
 Checks in every run
 ===================
@@ -72,7 +74,7 @@
    * - ``ahb_protocol``
      - reset values (``STATUS`` during and after the clear), stored bits of every register, out-of-range, read-only, unmapped, misaligned and wrong-size accesses, back-to-back, SEQ, IDLE, BUSY and unselected transfers, an address phase held by a low ``HREADY``, the twiddle table and its refusal while the solver is enabled or a solve runs, every error counter with saturation and clear, ``ERRORS_RC`` with a write, byte, halfword and misaligned reads that get ERROR and, like reads of ``TWIDDLE`` and ``TAP`` words 10 and 11, leave ``ERRORS`` as it was, and a read that returns the counts and leaves zero, and refusals decided on ``hclk`` with the core clock stopped
    * - ``reset_core``
-     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset (see the view tests below)
+     - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, AHB accesses taken around the release, and a read of each read-and-clear view with ``core_rst_n`` asserted at every core cycle from 0 to 22 after its address phase and a second read started during the reset, and last, core resets of four to six core cycles across a view read or a ``TWIDDLE`` write with the core clock moved against ``hclk`` (see the view tests below)
    * - ``reset_ahb``
      - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read, a write and a read of each read-and-clear view while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test and the view tests below
    * - ``reset_ahb_write``
@@ -108,8 +110,8 @@
      - 1 for a write in P - 2 or P - 1, and 0 for a write in P, P + 1 or P + 2
    * - ten outputs at full scale, 16 cycles apart, while ``hreset_n`` is held low for 60 ``hclk`` cycles, with at least four outputs inside the reset
      - 10, read in the first ``hclk`` cycle after the release
-   * - three outputs counted and read back, two more, a core reset that drops a third, and outputs at full scale in R0 - 1, R0 and R0 + 1, four times with the read's address phase one edge before the release and up to two edges after it
-     - ERROR for an address phase before the release, OKAY from two edges after it, and 1 on every OKAY, because only the output of R0 is accepted
+   * - three outputs counted and read back, two more, a core reset that drops a third, and outputs at full scale in R0 - 1, R0 and R0 + 1, five times with the read's address phase one edge before the release of ``core_rst_n`` and up to three edges after it
+     - ERROR for an address phase before the release, OKAY from the second ``hclk`` edge after the first one that samples the core's released reset, and 1 on every OKAY, because only the output of R0 is accepted
    * - 65,534 outputs at full scale, 16 cycles apart, then six more placed against single accesses
      - 65,534, then 65,535 in P + 1 of the 65,535th and of the 65,536th output, 65,535 from ``CLIP_COUNT_RC`` read in P of the 65,537th and 2 from the next ``CLIP_COUNT_RC`` read in P + 1 of the 65,538th, 0 after a write in P of the 65,539th, and 1 in P + 1 of the next
    * - every step
@@ -161,6 +163,53 @@
 The first read may end with OKAY only up to two ``hclk`` edges after the reset is sampled and with ERROR only from then, as for the other registers, and the second read must end with ERROR.
 From the release on, outputs at full scale and early received strobes are counted, and ``CLIP_COUNT`` or ``ERRORS``, read after both responses, must hold every event counted since R0, so neither read was performed after the release.
 
+The run ends with 336 reads of each view and 336 writes of ``TWIDDLE`` words across a core reset of four, five or six core cycles (30, 37.5 and 45 ns), the specified minimum and two longer pulses.
+Before each access one low phase of ``core_clk`` is stretched, which moves the core edges against ``hclk``.
+The same access at the same phase then gives W, and so K1 to K4, and a view read there also restarts the count.
+With the address phase ending at edge A, ``core_rst_n`` falls in the ``hclk`` cycle that ends at A - 2 to A + 10, in four combinations of its place in that cycle and the phase of the core clock.
+A finer sweep covers falls sampled at A + 3 to A + 5, where the slave has raised the request and withdraws it two edges after the fall.
+There the core's fifth rising edge after the release of ``core_rst_n`` comes 0.1 to 14.6 ns after the withdrawing ``hclk`` edge, in steps of 0.5 ns.
+That edge performs a request which the 1.3 core's synchronizer took at the third edge, so below 15 ns that core sees the withdrawn request after its release.
+Two outputs at full scale and one to three early received strobes are counted before each view read, and from the release on outputs at full scale in R0 and R0 + 16 and early strobes in R0 + 1 to R0 + 3.
+Each write puts a new value into a word that the same access at the same phase wrote just before, and the word is read back 24 cycles after R0, since a core reset keeps the twiddle table.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Core reset first sampled at
+     - Expected
+   * - A - 2 to K1 (edge X)
+     - ERROR in the cycles that end at X + 3 and X + 4
+   * - K2 or later
+     - OKAY at K4, for a view read with the events counted before the read
+   * - any edge, view read
+     - the view read that starts the next case, 24 cycles or more after R0, returns every event since R0
+   * - any edge, ``TWIDDLE`` write
+     - the word holds the value written when the write ended with OKAY, or when the core performed it before the fall (in row K1, with P before the fall), and the earlier value otherwise
+
+A withdrawn request that the core sees after its release is performed in R0 + 2, or in R0 + 3 when its synchronizer resolves late.
+A view read there would restart ``ERRORS`` and lose the early strobe of R0 + 1.
+An output at full scale counts in R0 + 4 at the earliest, so a read of ``CLIP_COUNT_RC`` there would restart a count of zero, which cannot be seen at the ports.
+
+The bench places the core edges, so it knows when the core leaves reset (the second core edge after ``core_rst_n`` rises) and when the slave withdraws the request.
+A request that is still high when the core leaves reset, and that the slave withdraws only after that, is the one that a core can take after a refusal.
+The run counts these, prints the number of accesses, of refused ones, of those that raised the request and of those with the request high at the core's release, with the shortest and longest time from the release to the withdrawal, and fails when fewer than 540 have the request high then.
+On the release 1.3 RTL and on the 2.0 RTL it printed 1,008 accesses, 846 refused, 666 that raised the request and 600 with it high at the core's release, withdrawn 0.40 to 22.40 ns after it.
+
+Request monitor
+---------------
+
+The bench has no delays, so the slave clears the held address, direction and data at the same ``hclk`` edge as the request.
+A withdrawn request that the core performs after a short core reset is then a read of ``CONFIG``, which leaves no trace at the ports, whether it was a view read or a write.
+The request monitor sees it inside the design.
+``tb_request_probe.sv`` binds the register file's ``perform``, the slave's ``core_request`` and the core's synchronized reset (``u_reset_sync.rst_n_out``) onto hooks in ``tb_runs.svh``, and the bench records the time of every rise and fall of the request and of every release of the core.
+At every core edge that ends a cycle with ``perform`` high, the request must have risen after the core's latest release, and it must still be high.
+A request that fails either rule belongs to an access that a core reset refused, and the run fails with the access, the reset length and the phase of the case.
+The second rule covers a request that the slave raises at E3 just after a 30 ns reset has already ended, because the slave has not yet seen the reset, and withdraws one ``hclk`` cycle later.
+With the probes in, each case must also leave the request high at the core's release exactly when the bench's own count says so.
+On the release 1.3 RTL the monitor counted 600 requests high at a core release, 423 performed after rising before the release and 18 performed after their withdrawal, and ``reset_core`` failed.
+On the 2.0 RTL it counted the same 600 requests and no late perform.
+
 A failing step reports the value read (V below) and the value expected, in these messages:
 
 .. list-table::
@@ -178,6 +227,10 @@
      - ``write of 0 to CLIP_COUNT_RC: write of 028 ended with OKAY, expected ERROR`` and ``CLIP_COUNT after writes to both views and reads of other pages: read V from 024, expected 00000006``
    * - core reset
      - ``CLIP_COUNT after a CLIP_COUNT_RC read with a core reset 5 core cycles into it (ERROR) and one during the reset: read V, expected N, every event since the release``
+   * - short core reset
+     - ``ERRORS_RC read after the ERRORS_RC read with a core reset of 4 cycles sampled at A + 3, 0.10 ns into its hclk cycle, core edges 0.20 ns after the withdrawal edge (W = 8) (ERROR): returned V, expected N, every event since R0``, for the response ``CLIP_COUNT_RC read with a core reset of 4 cycles sampled at A - 1, ... ended OKAY at A + 9, expected ERROR in the cycles that end at A + 2 and A + 3``, and for a write ``TWIDDLE[5] write with a core reset of 4 cycles sampled at A + 4, ... (W = 7) (ERROR), read back expecting the value before the write: read V from 414, expected N``
+   * - request monitor
+     - ``the core performed a request raised 17.70 ns before its release (request at ... ns, release at ... ns) in the CLIP_COUNT_RC read with a core reset of 4 cycles sampled at A + 4, 0.10 ns into its hclk cycle, core edges 0.20 ns after the withdrawal edge (W = 7)``, or ``the core performed a request withdrawn 0.20 ns before the perform edge (raised at ... ns, after its release at ... ns) in the ...``, and for the count ``...: 0 requests high at the core's release, expected 1``
    * - AHB-reset sweep
      - ``ERRORS_RC read after an AHB reset 3 cycles into a read taken at hclk edge E (performed in core cycle C with its response lost) returned V, expected N, the events counted from its restart in core cycle C to cycle ...``, with ``not performed`` or ``ended before the reset`` in place of the outcome
    * - stimulus
@@ -222,6 +275,11 @@
 ``make bench-rc-fails`` builds the release 1.3 bench on the 1.2 RTL (the release 1.1 copy's file list), where both views are unmapped, and on the 1.3 RTL patched with ``tests/cases/read_clear_restart_loses.patch``, in which a view read restarts its count at zero and drops the event of its own cycle.
 It requires ``reset_ahb`` to fail on both, with ``CLIP_COUNT_RC read planned for hclk edge ... with ERROR`` and the same for ``ERRORS_RC`` on the 1.2 RTL, and with ``CLIP_COUNT after a CLIP_COUNT_RC read in cycle R with an output counted in R + 0: read 00000000 from 024, expected 00000001`` and an ``ERRORS after an ERRORS_RC read in cycle R`` line on the changed restart.
 
+``make bench-reset-view-fails`` builds the release 1.3 bench with the short core resets (``tests/cases/reset_view_bench.patch`` and ``tests/cases/reset_request_bench.patch``) and requires ``reset_core`` to pass on the 1.3 RTL, with its count line, and to fail with ``tests/cases/reset_view_keep_fields.patch``, whose AHB slave keeps the held fields through a core reset.
+
+``make bench-reset-request-fails`` builds the same bench with the request monitor on the 1.3 RTL and the 2.0 copy's bench with it on the 2.0 RTL.
+It requires ``reset_core`` to fail on the 1.3 RTL with ``the core performed a request raised ... before its release`` and to pass on the 2.0 RTL with no late perform.
+
 ``make -f tb.mk bench-landing-fails`` builds the bench on a copy of the RTL patched with ``tests/cases/tap_gate_falling_edge.patch``, in which tap 14 of each lane loads on the falling clock edge, and requires ``reset_ahb`` to fail on the reads in the landing cycle.
 
 Limits
@@ -230,6 +288,7 @@
 ``tap_update_cycles`` is an upper bound, because it is read by polling ``STATUS`` over the crossing, and polls wait while a case's own AHB access is due within 64 cycles (the first solve of ``workload`` measured 59,942 cycles against 59,929 in ``solves.hex``).
 ``reset_release`` compares outputs only from case cycle 5,504, once the window has filled, and leaves out the final ``ERRORS`` check.
 Around a core reset an AHB access may end one ``hclk`` edge either way: OKAY is accepted up to two edges after the reset is first sampled, and ERROR not before that.
+At the release the slave follows the core's released reset, two ``core_clk`` edges after ``core_rst_n`` rises, so the accesses placed around the release in ``reset_core`` and in the ``CLIP_COUNT`` test must end with OKAY from the second ``hclk`` edge after the first one that samples it, and with ERROR before ``core_rst_n`` rises, and either in between.
 An AHB reset in the address-phase cycle itself is not tested, because the master's own reset withdraws that transfer.
 Pilots closer than two cycles are outside the specification and are sent only by hand (``+test=history +pilot_spacing=1``), where every tap of the next solve differs from the model.
 
@@ -238,6 +297,8 @@
 This needs 8 core cycles in 3 ``hclk`` cycles, so ``reset_ahb`` fails at any period other than 7.5 ns.
 The bench reaches no signal inside the design, so a ``LOOP_DELAY`` write that the core refuses (a write of zero, which is out of range) leaves no trace at the ports.
 ``reset_ahb_write`` therefore repeats every instant with a write to ``ERRORS`` to see whether the core took a write at all.
+The request monitor of ``reset_core`` is the one part of the bench that reaches inside the design, and its probes sit in a file that sign-off's bench does not list, because sign-off runs the bench on netlists too, where none of the probed names exists.
+Sign-off's runs of ``reset_core`` therefore check the short core resets at the ports and count the requests high at the core's release from the planned edges, without the monitor.
 A fall exactly at E0 or E1 meets the clock edge in the same time step, so the simulator decides the order; at E1 either outcome is accepted.
 The ``CLIP_COUNT`` reads and writes placed in exact core cycles rely on the crossing latency in the same way, and ``reset_ahb`` measures it again after its core reset.
 A ``CLIP_COUNT`` write cut by an AHB reset is not tested, since the rule that decides whether a write lands is the same for every register and ``reset_ahb_write`` tests it on ``LOOP_DELAY`` and ``ERRORS``.
@@ -247,4 +308,5 @@
 The specification does not give the cycle in which a ``CARRIER_ORDER`` event counts.
 The bench takes c + 1 for a carrier offered in cycle c, because carriers are checked in the cycle after the port, and the model reads it the same way.
 A view read with ``hreset_n`` falling exactly at E1, where the outcome is left open, is not tested, since the sweep's falls come in the middle of a cycle.
-No run resets the core while the slave is in its first data-phase cycle, so the slave's branch that ends such an access with ERROR (``rtl/ahb_slave.sv``, state LAUNCH) is not covered; the same ending from the HOLD and WAIT states is.
+On the 1.3 RTL the core performs a withdrawn request as a read of ``CONFIG`` in zero delay (see Request monitor).
+In the 1.3 layout the held fields reach the register file up to 7.5 ns after the withdrawing edge (the bound in ``constraints/crossings.sdc``), and a withdrawal closer than that to the perform edge changes them while the core captures them, which the bench cannot show.
--- a/tb/tb_drive.svh
+++ b/tb/tb_drive.svh
@@ -314,7 +314,7 @@
       ADDR_CLIP_COUNT: return "CLIP_COUNT";
       ADDR_CLIP_COUNT_RC: return "CLIP_COUNT_RC";
       ADDR_ERRORS_RC: return "ERRORS_RC";
-      default: return $sformatf("register %h", address);
+      default: return address[11:10] == 2'b01 ? $sformatf("TWIDDLE[%0d]", address[9:2]) : $sformatf("register %h", address);
     endcase
   endfunction
 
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
 
--- a/tb/tb_request_probe.sv
+++ b/tb/tb_request_probe.sv
@@ -0,0 +1,34 @@
+module tb_request_probe (
+  input logic core_clk,
+  input logic perform,
+  input logic request,
+  input logic core_reset_n
+);
+
+  initial
+    tb_loop_canceller.request_probes = 1;
+
+  always @(posedge request)
+    tb_loop_canceller.probe_request(1'b1);
+
+  always @(negedge request)
+    tb_loop_canceller.probe_request(1'b0);
+
+  always @(posedge core_reset_n)
+    tb_loop_canceller.probe_release(request);
+
+  // the value before the edge, which is the cycle that the edge ends
+  always @(posedge core_clk)
+    if (perform)
+      tb_loop_canceller.probe_perform(request);
+
+endmodule
+
+// White-box probes, compiled only by make bench-reset-request-fails. Sign-off's bench reaches no signal
+// inside the design, and a netlist has none of these names.
+bind tb_loop_canceller tb_request_probe u_request_probe (
+  .core_clk     (core_clk),
+  .perform      (dut.u_register_file.perform),
+  .request      (dut.u_ahb_slave.core_request),
+  .core_reset_n (dut.u_reset_sync.rst_n_out)
+);
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -474,12 +474,20 @@
     ref_stream = 1;
   endtask
 
+  // The slave follows the core's released reset, which rises at the second core edge after the port, and
+  // takes accesses from the second hclk edge after the first one that samples it high.
+  function automatic int slave_ready_edge(realtime port_release);
+    realtime released = port_release + 1.5 * core_period;
+    return u_ahb.hedge + int'($floor((released - u_ahb.rise_time) / hclk_period)) + 2;
+  endfunction
+
   // access around the core reset release
   task automatic reset_core_release_access(bit write, int slot);
     ahb_result_t result;
     logic [31:0] step;
     int          id;
     int          rise;
+    int          ready;
     core_reset_at = cyc + 2;
     wait_core(20);
     rise = u_ahb.hedge + 4;
@@ -489,15 +497,16 @@
     @(negedge core_clk);
     core_rst_n = 1'b1;
     r0 = cyc + 2;
+    ready = slave_ready_edge($realtime);
     ahb_wait(id, result);
     wait_core(4);
     ahb_read(ADDR_STEP, step);
     if (result.address_edge < rise && !result.error)
       fail($sformatf("access taken at hclk edge %0d ended OKAY, the core reset ended before edge %0d",
                      result.address_edge, rise));
-    if (result.address_edge >= rise + 2 && result.error)
-      fail($sformatf("access taken at hclk edge %0d ended ERROR, the core reset ended before edge %0d",
-                     result.address_edge, rise));
+    if (result.address_edge >= ready && result.error)
+      fail($sformatf("access taken at hclk edge %0d ended ERROR, the core left reset before edge %0d",
+                     result.address_edge, ready - 2));
     if (write && step !== (result.error ? 32'd3 : 32'd5))
       fail($sformatf("write answered %s, STEP then reads %0d", result.error ? "ERROR" : "OKAY", step));
     if (!write && !result.error && result.rdata !== 32'd3)
@@ -565,6 +574,264 @@
                      register_name(clip ? ADDR_CLIP_COUNT : ADDR_ERRORS)));
   endtask
 
+  // Request monitor. tb_request_probe.sv binds perform, the request and the released core reset onto these
+  // hooks, and only make bench-reset-request-fails compiles it: sign-off's bench reaches nothing inside the
+  // design, and its netlist runs have none of these names.
+  bit      request_probes = 0;
+  realtime request_rise = -1.0;
+  realtime request_fall = -1.0;
+  realtime core_release = -1.0;
+  int      requests_at_release = 0;
+  int      performed_before_release = 0;
+  int      performed_withdrawn = 0;
+  string   request_context = "";
+  bit      request_high = 0;
+
+  function automatic void probe_request(bit high);
+    if (high && !request_high)
+      request_rise = $realtime;
+    else if (!high && request_high)
+      request_fall = $realtime;
+    request_high = high;
+  endfunction
+
+  function automatic void probe_release(bit requested);
+    core_release = $realtime;
+    if (requested)
+      requests_at_release++;
+  endfunction
+
+  // a request that rose before the latest release, or that was withdrawn before the perform edge, belongs to
+  // an access that the reset refused
+  function automatic void probe_perform(bit requested);
+    string where = request_context == "" ? $sformatf("run %s", test) : request_context;
+    if (request_rise < core_release) begin
+      performed_before_release++;
+      fail($sformatf("the core performed a request raised %0.2f ns before its release (request at %0.2f ns, release at %0.2f ns) in the %s",
+                     core_release - request_rise, request_rise, core_release, where));
+    end else if (!requested) begin
+      performed_withdrawn++;
+      fail($sformatf("the core performed a request withdrawn %0.2f ns before the perform edge (raised at %0.2f ns, after its release at %0.2f ns) in the %s",
+                     $realtime - request_fall, request_rise, core_release, where));
+    end
+  endfunction
+
+  // short core resets across a view read or a TWIDDLE write
+  int     short_cases = 0;
+  int     short_refused = 0;
+  int     short_raised = 0;
+  int     short_hazards = 0;
+  real    short_gap_min = 1.0e9;
+  real    short_gap_max = -1.0e9;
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
+  // first core edge after a time, on the grid that core_phase_to set up
+  function automatic realtime core_edge_after(realtime grid, realtime moment);
+    return grid + core_period * $floor((moment - grid) / core_period + 1.0);
+  endfunction
+
+  // The access's address phase ends at edge A, and the fall is first sampled at edge A + row, offset ns
+  // after the edge before it. The core edges come phase ns after the edge at which the slave withdraws
+  // the request. The same access at the same phase first gives the wait states W. A view read then
+  // restarts the count and must return every event since R0 of the case before, or a read was performed
+  // after that release. A TWIDDLE write keeps its word through the core reset, so the word is read back.
+  task automatic reset_core_short_access(bit write, logic [11:0] address, int hold, int row, real offset,
+                                         real phase);
+    bit          clip = address == ADDR_CLIP_COUNT_RC;
+    ahb_result_t settle;
+    ahb_result_t result;
+    int          start = u_ahb.hedge + 30;
+    int          fall_edge = start + row;
+    int          id;
+    int          waits;
+    int          measured;
+    bit          refused;
+    bit          landed;
+    bit          hazard;
+    longint      first;
+    longint      fall_cycle;
+    realtime     fall;
+    realtime     raise;
+    realtime     withdrawal;
+    realtime     grid;
+    realtime     perform_edge;
+    realtime     release_edge;
+    logic [31:0] before_value = 32'h5A00_0000 | 32'(short_cases);
+    logic [31:0] written = ~before_value;
+    logic [31:0] expect_value;
+    string       what;
+
+    core_phase_to(fall_edge + 2, phase);
+    ahb_wait(u_ahb.push_access(write, address, before_value, 0, start - 24), settle);
+    if (settle.error || settle.address_edge != start - 24 || !(settle.waits inside {7, 8}))
+      fail($sformatf("%s %s at hclk edge %0d before a short core reset ended %s at edge %0d after %0d wait states",
+                     register_name(address), access_text(write), start - 24, response_text(settle.error),
+                     settle.end_edge, settle.waits));
+    else if (!write && short_from >= 0 && settle.rdata !== view_events(clip, short_from, settle.end_core_cycle))
+      fail($sformatf("%s read after the %s: returned %h, expected %h, every event since R0", register_name(address),
+                     short_last, settle.rdata, view_events(clip, short_from, settle.end_core_cycle)));
+    waits = settle.waits;
+    refused = row <= waits - 2;
+    while (clip_log.size() != 0 && clip_log[0] < settle.end_core_cycle)
+      void'(clip_log.pop_front());
+    while (rx_overrun_log.size() != 0 && rx_overrun_log[0] < settle.end_core_cycle)
+      void'(rx_overrun_log.pop_front());
+    what = $sformatf("%s %s with a core reset of %0d cycles sampled at %s, %0.2f ns into its hclk cycle, core edges %0.2f ns after the withdrawal edge (W = %0d)",
+                     register_name(address), access_text(write), hold, edge_text(row), offset, phase, waits);
+    request_context = what;
+    measured = requests_at_release;
+
+    // two outputs at full scale and one to three early strobes before a view read
+    if (!write) begin
+      first = cyc + 6;
+      plan_rx(first, 12'h7FF, 12'h000);
+      for (int n = 1; n <= 1 + short_cases % 3; n++)
+        plan_rx(first + n);
+      plan_rx(first + 16, 12'h800, 12'h000);
+    end
+
+    id = u_ahb.push_access(write, address, written, 0, start);
+    while (u_ahb.hedge < fall_edge - 1)
+      @(negedge hclk);
+    fall = hclk_edge_time(fall_edge - 1) + offset;
+    raise = hclk_edge_time(start + 4);
+    withdrawal = hclk_edge_time(fall_edge + 2);
+    grid = withdrawal + phase;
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
+    if (!write) begin
+      plan_rx(r0, 12'h7FF, 12'h7FF);
+      for (int n = 1; n <= 3; n++)
+        plan_rx(r0 + n);
+      plan_rx(r0 + 16, 12'h800, 12'h7FF);
+    end
+
+    // The request rises at E3 unless the slave has seen the reset by then, and the core performs it at the
+    // third core edge after E3. The core leaves reset at the second core edge after the port's release, and
+    // the hazard is a request still high then, before the slave withdraws it.
+    perform_edge = core_edge_after(grid, raise) + 2.0 * core_period;
+    release_edge = core_edge_after(grid, fall + real'(hold) * core_period) + core_period;
+    if (perform_edge <= hclk_edge_time(start + waits - 3) || perform_edge >= hclk_edge_time(start + waits - 2))
+      fail($sformatf("%s: the perform edge at %0.2f ns is not in the hclk cycle before K1", what, perform_edge));
+    landed = !refused || (row == waits - 2 && perform_edge < fall);
+    hazard = refused && row >= 3 && raise < release_edge && release_edge < withdrawal;
+    if (refused && row >= 3)
+      short_raised++;
+    if (hazard) begin
+      short_hazards++;
+      if (withdrawal - release_edge < short_gap_min)
+        short_gap_min = withdrawal - release_edge;
+      if (withdrawal - release_edge > short_gap_max)
+        short_gap_max = withdrawal - release_edge;
+    end
+
+    ahb_wait(id, result);
+    if (refused) begin
+      short_refused++;
+      if (!result.error || result.error_first_edge != fall_edge + 3 || result.end_edge != fall_edge + 4)
+        fail($sformatf("%s ended %s at %s, expected ERROR in the cycles that end at %s and %s", what,
+                       response_text(result.error), edge_text(result.end_edge - start), edge_text(row + 3),
+                       edge_text(row + 4)));
+    end else if (write) begin
+      if (result.error || result.end_edge != start + waits + 1)
+        fail($sformatf("%s ended %s at %s, expected OKAY at %s", what, response_text(result.error),
+                       edge_text(result.end_edge - start), edge_text(waits + 1)));
+    end else begin
+      expect_value = view_events(clip, settle.end_core_cycle, fall_cycle);
+      if (result.error || result.end_edge != start + waits + 1 || result.rdata !== expect_value)
+        fail($sformatf("%s ended %s at %s with %h, expected OKAY at %s with %h", what, response_text(result.error),
+                       edge_text(result.end_edge - start), result.rdata, edge_text(waits + 1), expect_value));
+    end
+
+    wait_core_cycle(r0 + 24);
+    if (request_probes && requests_at_release - measured != int'(hazard))
+      fail($sformatf("%s: %0d requests high at the core's release, expected %0d", what,
+                     requests_at_release - measured, hazard));
+    if (write)
+      expect_read(address, landed ? written : before_value,
+                  $sformatf("%s (%s), read back %s", what, response_text(result.error),
+                            landed ? "expecting the value written" : "expecting the value before the write"));
+    short_from = r0;
+    short_last = $sformatf("%s (%s)", what, response_text(result.error));
+    short_cases++;
+  endtask
+
+  // Rows cover every hclk cycle of the access from A - 2 to past K4 at four phases. The fine sweep places
+  // the core's fifth edge after the release 0.1 to 14.6 ns after the withdrawal, for falls from E2 to K1,
+  // where the request is high when the slave withdraws it.
+  task automatic reset_core_short_resets();
+    rx_stream = 0;
+    ref_stream = 0;
+    view_log_on = 1;
+    wait_core(40);
+    for (int kind = 0; kind < 3; kind++) begin
+      bit          write = kind == 2;
+      logic [11:0] address = kind == 0 ? ADDR_CLIP_COUNT_RC : ADDR_ERRORS_RC;
+      for (int hold = 4; hold <= 6; hold++)
+        for (int row = -2; row <= 10; row++)
+          for (int n = 0; n < 4; n++) begin
+            if (write)
+              address = ADDR_TWIDDLE + 12'(4 * (short_cases % 256));
+            reset_core_short_access(write, address, hold, row, 0.1 + 6.5 * n, 0.2 + 1.9 * n);
+          end
+      for (int hold = 4; hold <= 5; hold++)
+        for (int row = 3; row <= 5; row++)
+          for (int step = 0; step < 30; step++) begin
+            real margin = 0.1 + 0.5 * step;
+            if (write)
+              address = ADDR_TWIDDLE + 12'(4 * (short_cases % 256));
+            reset_core_short_access(write, address, hold, row, margin / 2.0, wrap(margin, core_period));
+          end
+      if (kind == 1)
+        expect_read(ADDR_ERRORS_RC, view_events(0, short_from, cyc), $sformatf("ERRORS_RC read after the %s", short_last));
+    end
+    request_context = "";
+    view_log_on = 0;
+    $display("short core resets across view reads and TWIDDLE writes: %0d accesses, %0d refused, %0d raised the request, %0d with it high at the core's release and withdrawn %0.2f to %0.2f ns after it",
+             short_cases, short_refused, short_raised, short_hazards, short_gap_min, short_gap_max);
+    if (request_probes)
+      $display("request monitor: %0d requests high at a core release in the run, %0d performed after rising before the release, %0d performed after their withdrawal",
+               requests_at_release, performed_before_release, performed_withdrawn);
+    else
+      $display("request monitor: not compiled into this bench, which reaches no signal inside the design");
+    if (short_hazards < 540)
+      fail($sformatf("only %0d short core resets left the request high at the core's release", short_hazards));
+  endtask
+
   task automatic run_reset_core();
     watchdog_ns = 10_000_000.0;
     rx_phase = 3;
@@ -579,12 +846,13 @@
         reset_core_across_access(write[0], offset);
     reset_core_first_cycles();
     for (int write = 0; write < 2; write++)
-      for (int slot = 0; slot < 4; slot++)
+      for (int slot = 0; slot < 5; slot++)
         reset_core_release_access(write[0], slot);
     for (int offset = 0; offset <= 22; offset++) begin
       reset_core_across_view(ADDR_CLIP_COUNT_RC, offset);
       reset_core_across_view(ADDR_ERRORS_RC, offset);
     end
+    reset_core_short_resets();
     wait_core(100);
   endtask
 
@@ -913,6 +1181,7 @@
     longint      first;
     int          id;
     int          rise;
+    int          ready;
     ahb_write(ADDR_CLIP_COUNT, 32'h0);
     first = cyc + 8;
     for (int n = 0; n < 3; n++)
@@ -933,6 +1202,7 @@
     @(negedge core_clk);
     core_rst_n = 1'b1;
     r0 = cyc + 2;
+    ready = slave_ready_edge($realtime);
     plan_rx(r0 - 1, 12'h800, 12'h800);
     plan_rx(r0, 12'h7FF, 12'h7FF);
     plan_rx(r0 + 1, 12'h7FF, 12'h000);
@@ -940,9 +1210,9 @@
     if (result.address_edge < rise && !result.error)
       fail($sformatf("CLIP_COUNT read taken at hclk edge %0d ended OKAY, the core reset ended before edge %0d",
                      result.address_edge, rise));
-    if (result.address_edge >= rise + 2 && result.error)
-      fail($sformatf("CLIP_COUNT read taken at hclk edge %0d ended ERROR, the core reset ended before edge %0d",
-                     result.address_edge, rise));
+    if (result.address_edge >= ready && result.error)
+      fail($sformatf("CLIP_COUNT read taken at hclk edge %0d ended ERROR, the core left reset before edge %0d",
+                     result.address_edge, ready - 2));
     if (!result.error && result.rdata !== 32'd1)
       fail($sformatf("CLIP_COUNT read taken at hclk edge %0d after a core reset returned %h, expected 1",
                      result.address_edge, result.rdata));
@@ -955,6 +1225,9 @@
     ahb_result_t result;
     longint      access_cycle;
     ahb_write(ADDR_CLIP_COUNT, 32'h0);
+
+    // start from a falling core edge, or the first two outputs can come 15 cycles apart
+    wait_core(1);
     for (int n = 0; n < 65534; n++) begin
       plan_rx(cyc + 1, n % 2 ? 12'h800 : 12'h7FF, 12'(n));
       wait_core(16);
@@ -1013,7 +1286,7 @@
     foreach (offsets[n])
       clip_clear_collision(offsets[n], clears[n]);
     clip_ahb_reset();
-    for (int slot = 0; slot < 4; slot++)
+    for (int slot = 0; slot < 5; slot++)
       clip_core_reset(slot);
     clip_top();
     if (clip_outputs - seen != clip_planned)
