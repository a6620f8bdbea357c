diff --git a/model/README.rst b/model/README.rst
index 0dbcc35..5bd9702 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,7 +26,7 @@
    * - ``make cases-check``
      - compares the cases on disk with a fresh generation
 
-The tests compare the solver with the formulas entry by entry, the filter with the pairing rule, and the TMCC decoder with frames sent over DBPSK carriers.
+The tests compare the solver with the formulas entry by entry, the filter with the pairing rule, the TMCC decoder with frames sent over DBPSK carriers, and ``CLIP_COUNT`` with its rules for full scale, the clear and the top.
 The closed-loop tests run an ISDB-T Mode 3 transmitter at 8192 points with guard 1/8, a coupling echo from the cancelled output back into the received signal, and a demodulator FFT that feeds the carriers back to the model.
 With the register defaults the residual echo power falls by at least 15 dB in 30 symbols at D = 8, 64 and 255, and it does not fall with a wrong path delay.
 
@@ -40,6 +40,7 @@
 * The symbol index is checked against the index of the last accepted symbol start, even when that one was counted as wrong.
 * A segment whose loss count reaches 205 clears its mask bit at the end of cycle c + 1, as a found frame would.
 * An error event counts at the end of its own cycle (the carrier, the strobe, or c_L + 1 for ``SOLVE_OVERRUN``), so an ``ERRORS`` write landing in that cycle wins.
+* A cancelled sample at full scale counts in ``CLIP_COUNT`` at the end of the cycle after it leaves (a + 4 for a received sample accepted in cycle a), so a ``CLIP_COUNT`` write landing in a + 4 wins and one landing in a + 3 does not.
 * A solve ended by clearing ``SOLVER_ENABLE`` reads no history word from the first cycle in which the enable reads 0, and ``SOLVE_BUSY`` is still set in that cycle.
 * ``SOLVE_COUNT`` increments at the end of the cycle in which the last update lands.
 * A tap clear waits for the end of slot 15 of a frame, like a tap update.
diff --git a/model/generate_cases.py b/model/generate_cases.py
index b574076..017a712 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -28,7 +28,7 @@
     return cycle - TIMINGS[0].landing
 
 FINAL_REGISTERS = (lc.CONFIG, lc.CONTROL, lc.LOOP_DELAY, lc.PATH_DELAY, lc.STEP, lc.STATUS,
-                   lc.ERRORS, lc.TMCC_MASK, lc.TMCC_LAYERS)
+                   lc.ERRORS, lc.TMCC_MASK, lc.TMCC_LAYERS, lc.CLIP_COUNT)
 
 ALL_COHERENT = ((st.QPSK, 1), (st.QAM16, 7), (st.QAM64, 5))
 
@@ -488,8 +488,24 @@
         case.read(first2 + lc.PASS_CYCLES * 23 + 200 + 40 * t, lc.TAP + 4 * t)
     case.write(first2 + lc.PASS_CYCLES * 26, lc.CONTROL, 1)
 
+    # clip count read, cleared by a write of any value and read again, between two clipped samples
+    quiet = first2 + lc.PASS_CYCLES * 20 + 1000
+    case.read(quiet, lc.CLIP_COUNT)
+    case.write(quiet + 700, lc.CLIP_COUNT, 0x1234_5678)
+    case.read(quiet + 2400, lc.CLIP_COUNT)
+
     def check(result):
         model = result['model']
+        clipped = [c for c, i, q in result['cancel'] if i in lc.FULL_SCALE or q in lc.FULL_SCALE]
+        before = sum(c < quiet for c in clipped)
+        after = sum(c > quiet + 2400 + 100 for c in clipped)
+        if before + after != len(clipped) or not before or not after:
+            raise RuntimeError('solve_collisions: %d clipped samples before the clip count reads, %d after, of %d'
+                               % (before, after, len(clipped)))
+        reads = [e[3][0] for e in sorted(case.events) if e[2] == KIND_READ]
+        seen = [value for address, value in zip(reads, result['reads']) if address == lc.CLIP_COUNT]
+        if seen != [before, 0] or model.clip_count != after:
+            raise RuntimeError('solve_collisions: clip count reads %s, final %d' % (seen, model.clip_count))
         if [s.aborted for s in model.solves] != [False, True]:
             raise RuntimeError('solve_collisions: solves %s' % [(s.request, s.end, s.aborted) for s in model.solves])
         if model.errors_word() != 1 << 8:
diff --git a/model/loop_canceller.py b/model/loop_canceller.py
index 51b7868..0669b2e 100644
--- a/model/loop_canceller.py
+++ b/model/loop_canceller.py
@@ -13,6 +13,8 @@
 CLEAR_CYCLES = 256
 SAMPLE_SPACING = 16
 DELAY_WORDS = 256
+FULL_SCALE = (2047, -2048)
+CLIP_COUNT_TOP = 0xFFFF
 
 # register map
 CONFIG = 0x000
@@ -24,6 +26,7 @@
 ERRORS = 0x018
 TMCC_MASK = 0x01C
 TMCC_LAYERS = 0x020
+CLIP_COUNT = 0x024
 TWIDDLE = 0x400
 TAP = 0x800
 
@@ -209,6 +212,7 @@
         self.errors = {'carrier_order': 0, 'solve_overrun': 0, 'rx_overrun': 0, 'ref_overrun': 0}
         self.mask = 0
         self.layers = 0
+        self.clip_count = 0
         self.twiddle_table = [None] * 256
         self.tap_re = np.zeros(taps, dtype=np.int64)
         self.tap_im = np.zeros(taps, dtype=np.int64)
@@ -310,7 +314,7 @@
         return start + self.timing.landing
 
     def _check_write(self, address, data):
-        ok = (address in (CONTROL, ERRORS)
+        ok = (address in (CONTROL, ERRORS, CLIP_COUNT)
               or (address == LOOP_DELAY and 8 <= data <= 255)
               or (address == PATH_DELAY and data <= 8191)
               or (address == STEP and data <= 15)
@@ -549,9 +553,14 @@
         out_i = saturate((i * 1024 - est_re + 512) >> 10, 12)
         out_q = saturate((q * 1024 - est_im + 512) >> 10, 12)
         self.cancelled.append((a + 3, out_i, out_q))
+        if out_i in FULL_SCALE or out_q in FULL_SCALE:
+            self.schedule(a + 4, PHASE_LAND, self._clip_land)
         self.frame_slots.append(a + 5)
         self.schedule(a + 5, PHASE_OBSERVE, self._frame, k + 2)
 
+    def _clip_land(self):
+        self.clip_count = min(CLIP_COUNT_TOP, self.clip_count + 1)
+
     def _frame(self, k):
         w_re, w_im, x_re, x_im = self.tap_re, self.tap_im, self.win_re, self.win_im
         est_re = int(np.dot(w_re, x_re) - np.dot(w_im, x_im))
@@ -581,6 +590,8 @@
             return self.mask
         if address == TMCC_LAYERS:
             return self.layers
+        if address == CLIP_COUNT:
+            return self.clip_count
         if TWIDDLE <= address < TAP:
             word = self.twiddle_table[(address - TWIDDLE) >> 2]
             if word is None:
@@ -613,6 +624,8 @@
         elif address == ERRORS:
             for name in self.errors:
                 self.errors[name] = 0
+        elif address == CLIP_COUNT:
+            self.clip_count = 0
         elif TWIDDLE <= address < TAP:
             if self.enable or self.busy(c):
                 raise UnspecifiedCase('twiddle write while the solver is enabled or busy')
diff --git a/model/test_model.py b/model/test_model.py
index bd77876..96eff6c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -126,10 +126,10 @@
     model.advance(300)
     got = {a: model.register_value(a) for a in gc.FINAL_REGISTERS}
     want = {lc.CONFIG: lc.TAPS // 16 << 8 | lc.TAPS, lc.CONTROL: 0, lc.LOOP_DELAY: 8, lc.PATH_DELAY: 0, lc.STEP: 3,
-            lc.STATUS: 1, lc.ERRORS: 0, lc.TMCC_MASK: 0, lc.TMCC_LAYERS: 0}
+            lc.STATUS: 1, lc.ERRORS: 0, lc.TMCC_MASK: 0, lc.TMCC_LAYERS: 0, lc.CLIP_COUNT: 0}
     expect(got == want, str(got))
     expect(model.tap_words() == [0] * lc.TAPS, 'taps not zero')
-    print('  reset values of the 9 registers and %d taps match' % lc.TAPS)
+    print('  reset values of the %d registers and %d taps match' % (len(want), lc.TAPS))
 
 
 # tmcc
@@ -373,6 +373,43 @@
     print('  2 received and 2 reference strobes within 16 cycles dropped and counted')
 
 
+@test
+def clip_count():
+    # accesses land in their own stimulus cycle, and taps stay zero, so each output equals its input
+    def run(samples, accesses=()):
+        model = lc.LoopCanceller(timing=lc.AhbTiming(0, 1))
+        for a, i, q in samples:
+            model.received(a, i, q)
+        reads = []
+        for cycle, write in sorted(accesses):
+            if write:
+                model.ahb_write(cycle, lc.CLIP_COUNT, 0xFFFF_FFFF)
+            else:
+                reads.append(model.ahb_read(cycle, lc.CLIP_COUNT))
+        model.run_to_idle(1 << 31)
+        return model, [r['value'] for r in reads]
+
+    values = [(2047, 0), (0, 2047), (-2048, 5), (7, -2048), (2047, -2048), (-2048, -2048),
+              (2046, -2047), (-2047, 2046), (0, 0)]
+    samples = [(300 + 16 * n, i, q) for n, (i, q) in enumerate(values)]
+    model, reads = run(samples, [(a + offset, False) for a, _, _ in samples for offset in (4, 5)])
+    expect([v[1:] for v in model.cancelled] == values, 'outputs %s' % model.cancelled)
+    expect(model.clip_count == 6, 'counted %d of 6' % model.clip_count)
+    expect(reads == [0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 6, 6, 6, 6], 'reads %s' % reads)
+
+    a = 300
+    for offset, want in ((2, 1), (3, 1), (4, 0), (5, 0)):
+        model, reads = run([(a, 2047, 0)], [(a + offset, True), (a + 40, False)])
+        expect(reads == [want], 'clear in cycle a + %d: reads %s, expected %d' % (offset, reads, want))
+
+    many = [(300 + 16 * n, -2048, 0) for n in range(lc.CLIP_COUNT_TOP + 2)]
+    last = many[-1][0]
+    model, reads = run(many, [(last - 16 + 5, False), (last + 5, False), (last + 20, True), (last + 21, False)])
+    expect(reads == [lc.CLIP_COUNT_TOP] * 2 + [0], 'reads at the top %s' % reads)
+    print('  either part at +2047 or -2048 counts once, one code short does not, the count shows from a + 5,'
+          ' a clear in cycle a + 4 wins, and the count holds at 65535 and clears from it')
+
+
 # closed loop
 
 SYMBOL = 8192 + 1024
diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index f4289e7..081db9c 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -78,7 +78,7 @@
     read_only = 1'b0;
     case (word[9:8])
       2'b00: begin
-        mapped = word[7:0] <= 8'd8;
+        mapped = word[7:0] <= 8'd9;
         read_only = word[7:0] == 8'd0 || word[7:0] == 8'd5 || word[7:0] == 8'd7 || word[7:0] == 8'd8;
       end
       2'b01: begin
diff --git a/rtl/echo_filter.sv b/rtl/echo_filter.sv
index f99e04e..a57b594 100644
--- a/rtl/echo_filter.sv
+++ b/rtl/echo_filter.sv
@@ -30,7 +30,8 @@
   output logic        ref_overrun,
   output logic        cancel_valid,
   output logic [11:0] cancel_i,
-  output logic [11:0] cancel_q
+  output logic [11:0] cancel_q,
+  output logic        clip_pulse
 );
 
   localparam int LANES = TAPS / 16;
@@ -412,4 +413,17 @@
     end
   end
 
+  // full scale on either part of the sample that left in the last cycle, read from the output register
+  function automatic logic full_scale(input logic [11:0] part);
+    return part == 12'h7ff || part == 12'h800;
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_pulse <= 1'b0;
+    end else begin
+      clip_pulse <= cancel_valid && (full_scale(cancel_i) || full_scale(cancel_q));
+    end
+  end
+
 endmodule
diff --git a/rtl/loop_canceller.sv b/rtl/loop_canceller.sv
index 0e229b4..9bfcd6b 100644
--- a/rtl/loop_canceller.sv
+++ b/rtl/loop_canceller.sv
@@ -59,6 +59,7 @@
   logic [12:0] coherent_mask;
   logic [22:0] tmcc_layers;
   logic        tmcc_layers_valid;
+  logic        clip_pulse;
   logic        carrier_order_error;
 
   logic        pilot_write;
@@ -231,7 +232,8 @@
     .ref_overrun         (ref_overrun),
     .cancel_valid        (cancel_valid),
     .cancel_i            (cancel_i),
-    .cancel_q            (cancel_q)
+    .cancel_q            (cancel_q),
+    .clip_pulse          (clip_pulse)
   );
 
   register_file #(
@@ -256,6 +258,7 @@
     .coherent_mask       (coherent_mask),
     .tmcc_layers         (tmcc_layers),
     .tmcc_layers_valid   (tmcc_layers_valid),
+    .clip_pulse          (clip_pulse),
     .solver_enable       (solver_enable),
     .loop_delay          (loop_delay),
     .path_delay          (path_delay),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index c7f94ef..a8818e7 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@
   input  logic [12:0] coherent_mask,
   input  logic [22:0] tmcc_layers,
   input  logic        tmcc_layers_valid,
+  input  logic        clip_pulse,
 
   output logic        solver_enable,
   output logic [7:0]  loop_delay,
@@ -48,6 +49,7 @@
   localparam logic [7:0] ERRORS = 8'd6;
   localparam logic [7:0] TMCC_MASK = 8'd7;
   localparam logic [7:0] TMCC_LAYERS = 8'd8;
+  localparam logic [7:0] CLIP_COUNT = 8'd9;
 
   // request from the bus side
   logic request_seen;
@@ -159,6 +161,22 @@
     end
   end
 
+  // full-scale output samples, held at the top; a write clears it and wins over a pulse in the same cycle
+  logic        clip_write;
+  logic [15:0] clip_count;
+
+  assign clip_write = write_register && address[7:0] == CLIP_COUNT;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_count <= '0;
+    end else if (clip_write) begin
+      clip_count <= '0;
+    end else if (clip_pulse && clip_count != 16'hffff) begin
+      clip_count <= clip_count + 16'd1;
+    end
+  end
+
   // read value
   logic [31:0] read_value;
 
@@ -177,6 +195,7 @@
         ERRORS: read_value = {ref_overrun_count, rx_overrun_count, solve_overrun_count, carrier_order_count};
         TMCC_MASK: read_value = {19'd0, coherent_mask};
         TMCC_LAYERS: read_value = {tmcc_layers_valid, 8'd0, tmcc_layers};
+        CLIP_COUNT: read_value = {16'd0, clip_count};
         default: read_value = '0;
       endcase
     end
diff --git a/tb/README.rst b/tb/README.rst
index 70b5334..d8e0c01 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,7 +74,7 @@
    * - ``reset_core``
      - ``core_rst_n`` asserted at every core cycle across an AHB read and write (ERROR while the core is in reset, correct data on OKAY, reset values and no late access after the release), strobes on every port in the first cycles after the release, and AHB accesses taken around the release
    * - ``reset_ahb``
-     - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read and a write while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table
+     - TMCC frames on all 13 positions with mixed votes and two solves give nonzero taps, and every tap is read back in the cycle U_t in which its update lands (the value before the update, first solve) and in the cycle after it (the value after, second solve); then ``hreset_n`` is asserted in each cycle after the address phase of a read and a write while samples stream and are compared with the echo-filter reference (a write lands whole once when ``hreset_n`` falls after E1 and not at all when it falls earlier, the transfer in the first cycle after the release is taken, configuration and taps stay); a core reset then clears taps and TMCC state but keeps the twiddle table; last, the ``CLIP_COUNT`` test below
    * - ``reset_ahb_write``
      - a write of 0xC8 over 0x40 in ``LOOP_DELAY``, with ``hreset_n`` falling and ``ahb_hwdata`` cleared at the same instant, 40, 9.7 and 0.3 ns before E0 (the first ``hclk`` edge of the data phase), at E0, and 0.3, 9.7, 19.7, 20 (E1), 20.3, 39.7, 40.3, 60.3 and 100.3 ns after E0; after a release at least four cycles later the register, read in the first cycle, must hold 0x40 or 0xC8 and nothing else, 0x40 for a fall before E1 and 0xC8 for a fall after E1. The same write to ``ERRORS``, which any write clears, shows for each instant whether the core saw a write at all.
    * - ``history``
@@ -84,9 +84,40 @@
    * - ``xprop``
      - short traffic through each reset alone, for the four-state simulator
 
+Every case ends with a read of ``CLIP_COUNT`` among its final registers, so the count of full-scale outputs is compared with the model over the whole case (4,675 in ``filter_limits``, of which 2,237 have both parts at full scale, and none in ``workload``).
+``solve_collisions`` also reads, clears and reads the count again between two clipped outputs.
+
 The ``workload`` run prints the figures ``cycles_per_sample``, ``tap_update_cycles`` and ``taps``, and every run prints ``sample_latency_cycles`` and ``bus_latency_cycles``.
 ``tap_update_cycles`` is an upper bound, taken at the end of the first ``STATUS`` read that shows the new ``SOLVE_COUNT``.
 
+CLIP_COUNT test
+===============
+
+The test runs at the end of ``reset_ahb``, after its core reset, so the taps are zero and every cancelled sample equals its received sample.
+The crossing latency is measured again first, so that reads and writes can be placed in exact core cycles.
+An output at full scale in cycle n gives a pulse in cycle P = n + 1, and the count changes at the end of P.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Step
+     - Expected
+   * - 14 outputs, one every 48 cycles or more: each part alone at +2047 and at -2048, both parts at full scale in three combinations, each part one code short of full scale (+2046, -2047) alone and together, and zero
+     - the count read in P is the count before the output, and in P + 1 it is one more for the seven outputs at full scale and unchanged for the others
+   * - two outputs counted, then a write of ``CLIP_COUNT`` performed in P - 2, P - 1, P, P + 1 or P + 2 of a third, with data 0, all ones and single bits
+     - 1 for a write in P - 2 or P - 1, and 0 for a write in P, P + 1 or P + 2
+   * - ten outputs at full scale, 16 cycles apart, while ``hreset_n`` is held low for 60 ``hclk`` cycles, with at least four outputs inside the reset
+     - 10, read in the first ``hclk`` cycle after the release
+   * - three outputs counted and read back, two more, a core reset that drops a third, and outputs at full scale in R0 - 1, R0 and R0 + 1, four times with the read's address phase one edge before the release and up to two edges after it
+     - ERROR for an address phase before the release, OKAY from two edges after it, and 1 on every OKAY, because only the output of R0 is accepted
+   * - 65,534 outputs at full scale, 16 cycles apart, then four more placed against single accesses
+     - 65,534, then 65,535 in P + 1 of the 65,535th and of the 65,536th output, 0 after a write in P of the 65,537th, and 1 in P + 1 of the next
+   * - every step
+     - as many outputs at full scale seen at the port as the steps planned
+
+The top takes about 1.05 million core cycles.
+In sign-off's bench check on the patched copy (``--only lock,design,bench``, four runs at a time) the twelve runs took 11.8 to 16.3 s together in three checks (the figure ``rtl_simulation_s``), 4.2 to 7.0 s of it in ``reset_ahb``, against 7.8 s in the same check before the top was added.
+
 Running
 =======
 
@@ -116,6 +147,10 @@
      - one cancelled sample of the echo-filter reference in ``reset_ahb``
    * - 8
      - the value of ``TAP[0]`` read in its landing cycle in ``reset_ahb``
+   * - 9
+     - the ``CLIP_COUNT`` read in P + 1 of an output with both parts at -2048 in ``reset_ahb``
+
+``make bench-clip-fails`` builds the bench of the patched copy on the 1.0 RTL, where ``CLIP_COUNT`` is unmapped, and on the copy's RTL patched with ``tests/cases/clip_count_clear_loses.patch``, in which a write of ``CLIP_COUNT`` loses to an output counted in the same cycle, and requires ``reset_ahb`` to fail on both.
 
 ``make -f tb.mk bench-landing-fails`` builds the bench on a copy of the RTL patched with ``tests/cases/tap_gate_falling_edge.patch``, in which tap 14 of each lane loads on the falling clock edge, and requires ``reset_ahb`` to fail on the reads in the landing cycle.
 
@@ -134,4 +169,8 @@
 The bench reaches no signal inside the design, so a ``LOOP_DELAY`` write that the core refuses (a write of zero, which is out of range) leaves no trace at the ports.
 ``reset_ahb_write`` therefore repeats every instant with a write to ``ERRORS`` to see whether the core took a write at all.
 A fall exactly at E0 or E1 meets the clock edge in the same time step, so the simulator decides the order; at E1 either outcome is accepted.
+The ``CLIP_COUNT`` reads and writes placed in exact core cycles rely on the crossing latency in the same way, and ``reset_ahb`` measures it again after its core reset.
+A ``CLIP_COUNT`` write cut by an AHB reset is not tested, since the rule that decides whether a write lands is the same for every register and ``reset_ahb_write`` tests it on ``LOOP_DELAY`` and ``ERRORS``.
+The count is compared in exact cycles only with the taps at zero.
+With nonzero taps it is compared at the end of each case and around the clear in ``solve_collisions``.
 No run resets the core while the slave is in its first data-phase cycle, so the slave's branch that ends such an access with ERROR (``rtl/ahb_slave.sv``, state LAUNCH) is not covered; the same ending from the HOLD and WAIT states is.
diff --git a/tb/tb_checks.svh b/tb/tb_checks.svh
index c2417ee..99fdc01 100644
--- a/tb/tb_checks.svh
+++ b/tb/tb_checks.svh
@@ -303,3 +303,18 @@
       fail($sformatf("cancelled sample %0d of received sample at cycle %0d: %h, expected %h",
                      k, rx_history[k].cycle, value, expect_value));
   endfunction
+
+  // full-scale outputs seen at the port, for the CLIP_COUNT test to confirm its own stimulus
+  int clip_outputs = 0;
+  int clip_outputs_bus_reset = 0;
+
+  function automatic bit full_scale(logic [11:0] part);
+    return part == 12'h7FF || part == 12'h800;
+  endfunction
+
+  always @(posedge core_clk)
+    if (core_active && cancel_valid === 1'b1 && (full_scale(cancel_i) || full_scale(cancel_q))) begin
+      clip_outputs++;
+      if (hreset_n !== 1'b1)
+        clip_outputs_bus_reset++;
+    end
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index 99245db..fa67ef0 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDR_ERRORS      = 12'h018;
   localparam logic [11:0] ADDR_TMCC_MASK   = 12'h01C;
   localparam logic [11:0] ADDR_TMCC_LAYERS = 12'h020;
+  localparam logic [11:0] ADDR_CLIP_COUNT  = 12'h024;
   localparam logic [11:0] ADDR_TWIDDLE     = 12'h400;
   localparam logic [11:0] ADDR_TAP         = 12'h800;
 
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index 99710e5..46a7d0c 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -145,6 +145,7 @@
     expect_read(ADDR_ERRORS, 32'h0, "ERRORS reset value");
     expect_read(ADDR_TMCC_MASK, 32'h0, "TMCC_MASK reset value");
     expect_read(ADDR_TMCC_LAYERS, 32'h0, "TMCC_LAYERS reset value");
+    expect_read(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT reset value");
     for (int t = 0; t < taps; t++)
       expect_read(ADDR_TAP + 12'(4 * t), 32'h0, $sformatf("TAP[%0d] reset value", t));
     wait_core_cycle(r0 + 260);
@@ -155,6 +156,8 @@
     expect_read(ADDR_CONTROL, 32'h1, "CONTROL keeps SOLVER_ENABLE alone");
     ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
     expect_read(ADDR_CONTROL, 32'h0, "CONTROL.TAP_CLEAR reads 0");
+    ahb_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF);
+    expect_read(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after a write of ones");
     for (int value = 8; value < 256; value += 31) begin
       ahb_write(ADDR_LOOP_DELAY, value);
       expect_read(ADDR_LOOP_DELAY, value, "LOOP_DELAY");
@@ -203,7 +206,7 @@
       expect_read(ADDR_TAP, 32'h0, "TAP[0] after a refused write");
     end
     begin
-      logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h100, 12'h3FC,
+      logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h100, 12'h3FC,
                                    ADDR_TAP + 12'(4 * taps), ADDR_TAP + 12'(4 * taps + 4), 12'hC00, 12'hFFC};
       foreach (unmapped[n]) begin
         expect_error(0, unmapped[n], 0, "read of an unmapped address");
@@ -336,7 +339,7 @@
     wait_hclk(8);
     core_clock_run = 0;
     wait_hclk(4);
-    expect_error(0, 12'h024, 0, "unmapped read with the core clock stopped");
+    expect_error(0, 12'h028, 0, "unmapped read with the core clock stopped");
     expect_error(1, ADDR_CONFIG, 0, "read-only write with the core clock stopped");
     expect_error(0, ADDR_STEP, 0, "byte read with the core clock stopped", 3'b000);
     expect_error(1, 12'h00A, 0, "misaligned write with the core clock stopped");
@@ -661,6 +664,197 @@
     model_on = 0;
   endtask
 
+  // an output at full scale in cycle n counts in CLIP_COUNT at the end of cycle P = n + 1, so a read
+  // performed in P returns the count before it, and a write performed in P clears the count and wins
+  int clip_planned = 0;
+
+  function automatic longint reachable_cycle(longint cycle);
+    while (crossing_edge(cycle) < 0)
+      cycle++;
+    return cycle;
+  endfunction
+
+  task automatic clip_access_at(bit write, longint cycle, logic [31:0] data, output ahb_result_t result);
+    int planned_edge = crossing_edge(cycle);
+    ahb_wait(u_ahb.push_access(write, ADDR_CLIP_COUNT, data, 0, planned_edge), result);
+    if (result.error || result.address_edge != planned_edge)
+      fail($sformatf("CLIP_COUNT %s planned for hclk edge %0d (core cycle %0d) was taken at edge %0d with %s",
+                     write ? "write" : "read", planned_edge, cycle, result.address_edge,
+                     result.error ? "ERROR" : "OKAY"));
+  endtask
+
+  // either part at +2047 or -2048, both at once, and one code short of full scale
+  task automatic clip_values(ref int count);
+    logic [11:0] values [14][2] = '{
+        '{12'h7FF, 12'h000}, '{12'h000, 12'h7FF}, '{12'h800, 12'h064}, '{12'hFFB, 12'h800},
+        '{12'h7FF, 12'h800}, '{12'h800, 12'h800}, '{12'h7FF, 12'h7FF},
+        '{12'h7FE, 12'h000}, '{12'h801, 12'h000}, '{12'h000, 12'h7FE}, '{12'h000, 12'h801},
+        '{12'h7FE, 12'h801}, '{12'h801, 12'h7FE}, '{12'h000, 12'h000}};
+    for (int n = 0; n < 14; n++) begin
+      ahb_result_t result;
+      longint      read_cycle = reachable_cycle(cyc + 48);
+      bit          at_pulse = n % 2 == 0;
+      bit          full = full_scale(values[n][0]) || full_scale(values[n][1]);
+      longint      pulse = at_pulse ? read_cycle : read_cycle - 1;
+      int          expect_value = at_pulse ? count : count + int'(full);
+      plan_rx(pulse - 4, values[n][0], values[n][1]);
+      clip_planned += int'(full);
+      clip_access_at(0, read_cycle, 0, result);
+      if (inject == 9 && n == 5)
+        expect_value ^= 1;
+      if (!result.error && result.rdata !== expect_value)
+        fail($sformatf("CLIP_COUNT read in cycle P %s of output (%0d, %0d) returned %h, expected %0d",
+                       at_pulse ? "+ 0" : "+ 1", $signed(values[n][0]), $signed(values[n][1]), result.rdata,
+                       expect_value));
+      count += int'(full);
+    end
+    wait_core(8);
+    expect_read(ADDR_CLIP_COUNT, count, "CLIP_COUNT after outputs at and next to full scale");
+  endtask
+
+  // a write performed offset cycles after P, with two outputs counted before it
+  task automatic clip_clear_collision(int offset, logic [31:0] data);
+    ahb_result_t result;
+    longint      first = cyc + 8;
+    longint      write_cycle = reachable_cycle(first + 60);
+    plan_rx(first, 12'h800, 12'h000);
+    plan_rx(first + 16, 12'h000, 12'h7FF);
+    plan_rx(write_cycle - offset - 4, 12'h7FF, 12'h800);
+    clip_planned += 3;
+    clip_access_at(1, write_cycle, data, result);
+    wait_core(8);
+    expect_read(ADDR_CLIP_COUNT, offset < 0 ? 32'd1 : 32'd0,
+                $sformatf("CLIP_COUNT after a write of %h performed in cycle P %s %0d", data,
+                          offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+  endtask
+
+  // an AHB reset while outputs are counted keeps the count, read in the first cycle after the release
+  task automatic clip_ahb_reset();
+    ahb_result_t result;
+    longint      first;
+    int          fall;
+    int          during;
+    ahb_write(ADDR_CLIP_COUNT, 32'h0);
+    first = cyc + 8;
+    for (int n = 0; n < 10; n++)
+      plan_rx(first + 16 * n, n % 2 ? 12'h800 : 12'h7FF, 12'(3 * n));
+    clip_planned += 10;
+    during = clip_outputs_bus_reset;
+    fall = u_ahb.hedge + 10;
+    u_ahb.reset_hold = 60;
+    u_ahb.reset_at = fall;
+    ahb_wait(u_ahb.push_access(0, ADDR_CLIP_COUNT, 0, 0, fall + 60), result);
+    if (result.address_edge != fall + 60)
+      fail($sformatf("CLIP_COUNT read after the AHB reset was taken at hclk edge %0d, expected %0d",
+                     result.address_edge, fall + 60));
+    if (result.error || result.rdata !== 32'd10)
+      fail($sformatf("CLIP_COUNT read in the first cycle after an AHB reset returned %h (%s), expected 10",
+                     result.rdata, result.error ? "ERROR" : "OKAY"));
+    if (clip_outputs_bus_reset - during < 4)
+      fail($sformatf("only %0d full-scale outputs left while hreset_n was low", clip_outputs_bus_reset - during));
+  endtask
+
+  // a core reset while outputs are counted clears the count; of three outputs at full scale in cycles
+  // R0 - 1, R0 and R0 + 1 only the one of R0 is accepted, so an OKAY read after the release returns 1
+  task automatic clip_core_reset(int slot);
+    ahb_result_t result;
+    longint      first;
+    int          id;
+    int          rise;
+    ahb_write(ADDR_CLIP_COUNT, 32'h0);
+    first = cyc + 8;
+    for (int n = 0; n < 3; n++)
+      plan_rx(first + 16 * n, 12'h7FF, 12'h155);
+    wait_core_cycle(first + 40);
+    expect_read(ADDR_CLIP_COUNT, 32'd3, "CLIP_COUNT before a core reset");
+    first = cyc + 8;
+    for (int n = 0; n < 3; n++)
+      plan_rx(first + 16 * n, 12'h0AA, 12'h800);
+    clip_planned += 6;
+    core_reset_at = first + 24;
+    wait_core_cycle(first + 60);
+
+    rise = u_ahb.hedge + 4;
+    id = u_ahb.push_access(0, ADDR_CLIP_COUNT, 0, 0, rise + slot - 1);
+    while (u_ahb.hedge < rise)
+      @(negedge hclk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    r0 = cyc + 2;
+    plan_rx(r0 - 1, 12'h800, 12'h800);
+    plan_rx(r0, 12'h7FF, 12'h7FF);
+    plan_rx(r0 + 1, 12'h7FF, 12'h000);
+    ahb_wait(id, result);
+    if (result.address_edge < rise && !result.error)
+      fail($sformatf("CLIP_COUNT read taken at hclk edge %0d ended OKAY, the core reset ended before edge %0d",
+                     result.address_edge, rise));
+    if (result.address_edge >= rise + 2 && result.error)
+      fail($sformatf("CLIP_COUNT read taken at hclk edge %0d ended ERROR, the core reset ended before edge %0d",
+                     result.address_edge, rise));
+    if (!result.error && result.rdata !== 32'd1)
+      fail($sformatf("CLIP_COUNT read taken at hclk edge %0d after a core reset returned %h, expected 1",
+                     result.address_edge, result.rdata));
+    wait_core_cycle(r0 + 40);
+    expect_read(ADDR_CLIP_COUNT, 32'd1, "CLIP_COUNT after a core reset and outputs in R0 - 1, R0 and R0 + 1");
+  endtask
+
+  // the count stops at 65,535 and clears from there, also with a pulse in the write's cycle
+  task automatic clip_top();
+    ahb_result_t result;
+    longint      access_cycle;
+    ahb_write(ADDR_CLIP_COUNT, 32'h0);
+    for (int n = 0; n < 65534; n++) begin
+      plan_rx(cyc + 1, n % 2 ? 12'h800 : 12'h7FF, 12'(n));
+      wait_core(16);
+    end
+    wait_core(8);
+    expect_read(ADDR_CLIP_COUNT, 32'd65534, "CLIP_COUNT after 65,534 outputs at full scale");
+    for (int n = 0; n < 2; n++) begin
+      access_cycle = reachable_cycle(cyc + 48);
+      plan_rx(access_cycle - 5, 12'h7FF, 12'h000);
+      clip_access_at(0, access_cycle, 0, result);
+      if (!result.error && result.rdata !== 32'd65535)
+        fail($sformatf("CLIP_COUNT read in cycle P + 1 of output %0d returned %h, expected 65535", 65535 + n,
+                       result.rdata));
+    end
+    access_cycle = reachable_cycle(cyc + 48);
+    plan_rx(access_cycle - 4, 12'h000, 12'h800);
+    clip_access_at(1, access_cycle, 32'h0, result);
+    wait_core(8);
+    expect_read(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after a write in cycle P of an output at the top");
+    access_cycle = reachable_cycle(cyc + 48);
+    plan_rx(access_cycle - 5, 12'h800, 12'h7FF);
+    clip_access_at(0, access_cycle, 0, result);
+    if (!result.error && result.rdata !== 32'd1)
+      fail($sformatf("CLIP_COUNT read in cycle P + 1 of the first output after the clear returned %h, expected 1",
+                     result.rdata));
+    clip_planned += 65534 + 4;
+  endtask
+
+  task automatic clip_count_checks();
+    int count = 0;
+    int seen;
+    int offsets [5] = '{-2, -1, 0, 1, 2};
+    logic [31:0] clears [5] = '{32'h0, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0001_0000, 32'h8000_0000};
+    wait_core_cycle(r0 + 260);
+    measure_crossing();
+    ahb_write(ADDR_CLIP_COUNT, 32'h0);
+    expect_read(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after a clear");
+    seen = clip_outputs;
+    clip_planned = 0;
+    clip_values(count);
+    foreach (offsets[n])
+      clip_clear_collision(offsets[n], clears[n]);
+    clip_ahb_reset();
+    for (int slot = 0; slot < 4; slot++)
+      clip_core_reset(slot);
+    clip_top();
+    if (clip_outputs - seen != clip_planned)
+      fail($sformatf("%0d outputs at full scale during the CLIP_COUNT test, %0d planned", clip_outputs - seen,
+                     clip_planned));
+    $display("CLIP_COUNT test: %0d outputs at full scale", clip_outputs - seen);
+  endtask
+
   task automatic run_reset_ahb();
     logic [31:0] solved [MAX_TAPS];
     logic [31:0] values [MAX_TAPS];
@@ -727,6 +921,7 @@
     expect_read(ADDR_TMCC_LAYERS, 32'h0, "TMCC_LAYERS after a core reset");
     for (int i = 0; i < 256; i += 51)
       expect_read(ADDR_TWIDDLE + 12'(4 * i), twiddle_written[i], $sformatf("TWIDDLE[%0d] after a core reset", i));
+    clip_count_checks();
   endtask
 
   // a write of 0xC8 with hreset_n falling offset ns after E0, and the write data cleared with it;
diff --git a/tests/cases/filter_limits/regs.hex b/tests/cases/filter_limits/regs.hex
index f0c67e5..71e1d9c 100644
--- a/tests/cases/filter_limits/regs.hex
+++ b/tests/cases/filter_limits/regs.hex
@@ -7,4 +7,5 @@
 0000001802020000
 0000001c00001fff
 00000020802b3a09
+0000002400001243
 ffffffffffffffff
diff --git a/tests/cases/pairing_phase_a/regs.hex b/tests/cases/pairing_phase_a/regs.hex
index 01e0618..4e869d1 100644
--- a/tests/cases/pairing_phase_a/regs.hex
+++ b/tests/cases/pairing_phase_a/regs.hex
@@ -7,4 +7,5 @@
 0000001800000000
 0000001c00001fff
 00000020802b3a09
+0000002400000050
 ffffffffffffffff
diff --git a/tests/cases/pairing_phase_b/regs.hex b/tests/cases/pairing_phase_b/regs.hex
index 01e0618..4e869d1 100644
--- a/tests/cases/pairing_phase_b/regs.hex
+++ b/tests/cases/pairing_phase_b/regs.hex
@@ -7,4 +7,5 @@
 0000001800000000
 0000001c00001fff
 00000020802b3a09
+0000002400000050
 ffffffffffffffff
diff --git a/tests/cases/reference_late/regs.hex b/tests/cases/reference_late/regs.hex
index 01e0618..85479d6 100644
--- a/tests/cases/reference_late/regs.hex
+++ b/tests/cases/reference_late/regs.hex
@@ -7,4 +7,5 @@
 0000001800000000
 0000001c00001fff
 00000020802b3a09
+000000240000004c
 ffffffffffffffff
diff --git a/tests/cases/solve_collisions/regs.hex b/tests/cases/solve_collisions/regs.hex
index 665fc81..ed522e3 100644
--- a/tests/cases/solve_collisions/regs.hex
+++ b/tests/cases/solve_collisions/regs.hex
@@ -7,4 +7,5 @@
 0000001800000100
 0000001c00001fff
 00000020802b3a09
+0000002400000033
 ffffffffffffffff
diff --git a/tests/cases/solve_collisions/stim.hex b/tests/cases/solve_collisions/stim.hex
index 747eedc..f250386 100644
--- a/tests/cases/solve_collisions/stim.hex
+++ b/tests/cases/solve_collisions/stim.hex
@@ -21286,6 +21286,7 @@
 0001c260200000000000000000db30bc
 0001c26b300000000000000000a9f5d7
 0001c270200000000000000000477c35
+0001c279500000000000002400000043
 0001c27b3000000000000000003c1490
 0001c2802000000000000000002ff375
 0001c28b30000000000000000007122f
@@ -21374,6 +21375,7 @@
 0001c52020000000000000000048ca94
 0001c52b30000000000000000025446c
 0001c53020000000000000000001ecea
+0001c535400000000000002412345678
 0001c53b3000000000000000001e4c88
 0001c5402000000000000000001f4447
 0001c54b300000000000000000387d60
@@ -21586,6 +21588,7 @@
 0001cbc0200000000000000000d65a5c
 0001cbcb300000000000000000518528
 0001cbd020000000000000000026815b
+0001cbd9500000000000002400000000
 0001cbdb30000000000000000042c5ae
 0001cbe0200000000000000000c0917c
 0001cbeb300000000000000000c5bb21
diff --git a/tests/cases/tmcc_change/regs.hex b/tests/cases/tmcc_change/regs.hex
index 049b802..4847bd4 100644
--- a/tests/cases/tmcc_change/regs.hex
+++ b/tests/cases/tmcc_change/regs.hex
@@ -7,4 +7,5 @@
 0000001800000006
 0000001c00001f01
 00000020802b3809
+0000002400000001
 ffffffffffffffff
diff --git a/tests/cases/workload/regs.hex b/tests/cases/workload/regs.hex
index 38165bc..a65184a 100644
--- a/tests/cases/workload/regs.hex
+++ b/tests/cases/workload/regs.hex
@@ -7,4 +7,5 @@
 0000001800000000
 0000001c00001fff
 00000020802b3a09
+0000002400000000
 ffffffffffffffff
