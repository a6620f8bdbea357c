diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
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
diff -ruN a/rtl/echo_filter.sv b/rtl/echo_filter.sv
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
diff -ruN a/rtl/loop_canceller.sv b/rtl/loop_canceller.sv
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
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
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
