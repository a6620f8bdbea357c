--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -1,20 +1,35 @@
 # Every crossing between core_clk and hclk is a four-phase handshake. The request and the
 # acknowledge each pass a two-flop synchronizer, and the fields beside them are held until
-# the far side has seen the handshake, so each path is bounded to one core_clk period and has
-# no hold relation. The slave's withdrawal for a core reset and the core's released reset are
-# levels that each far side samples through two flops of its own, bounded the same way.
-set crossing_bound 7.5
+# the far side has seen the handshake, so no path has a hold relation. The request, the
+# acknowledge and the levels (the slave's withdrawal for a core reset, the core's released
+# reset) are bounded to one core_clk period, which keeps the latency of each crossing in
+# whole cycles and which the core-reset rule's proof takes as given.
+set crossing_bound 6.0
+
+# The register file uses the held AHB fields only in a perform cycle, which begins at the
+# edge after the one that first sampled the request, and captures them at its end, at least
+# two core_clk periods after the request reached the synchronizer. Launched no later than the
+# request, the fields are bounded to one and a half periods, and the half period left covers
+# an SRAM clock's lead, the skew between the synchronizer and the capture flops, and the
+# synchronizer's resolution window.
+set held_field_bound 9.0
 
 # synthesis names the cells of its kept units through a slash
 if {![info exists unit_separator]} {
     set unit_separator .
 }
 
-# request, withdrawal, address, direction and write data from the AHB side, into core_clk
-set bus_side [matched [get_cells [list u_ahb_slave${unit_separator}core_request* u_ahb_slave${unit_separator}core_reset_withdrawn* u_ahb_slave${unit_separator}core_address* u_ahb_slave${unit_separator}core_write*]] "the AHB side's held fields"]
-set_max_delay $crossing_bound -ignore_clock_latency -from $bus_side -to [get_clocks core_clk]
-# request and held fields: asynchronous to core_clk, bounded above
-set_false_path -hold -from $bus_side -to [get_clocks core_clk]
+# request and withdrawal from the AHB side, into core_clk
+set bus_request [matched [get_cells [list u_ahb_slave${unit_separator}core_request* u_ahb_slave${unit_separator}core_reset_withdrawn*]] "the AHB side's request and withdrawal"]
+set_max_delay $crossing_bound -ignore_clock_latency -from $bus_request -to [get_clocks core_clk]
+# request and withdrawal: asynchronous to core_clk, bounded above
+set_false_path -hold -from $bus_request -to [get_clocks core_clk]
+
+# address, direction and write data held beside the request
+set bus_fields [matched [get_cells [list u_ahb_slave${unit_separator}core_address* u_ahb_slave${unit_separator}core_write*]] "the AHB side's held fields"]
+set_max_delay $held_field_bound -ignore_clock_latency -from $bus_fields -to [get_clocks core_clk]
+# held fields: asynchronous to core_clk, bounded above
+set_false_path -hold -from $bus_fields -to [get_clocks core_clk]
 
 # acknowledge, error and read data from the core side, into hclk
 set core_side [matched [get_cells [list u_register_file${unit_separator}acknowledge* u_register_file${unit_separator}error* u_register_file${unit_separator}read_data*]] "the core side's held fields"]
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,5 +1,5 @@
 set constraints [file dirname [file normalize [info script]]]
-set core_period 7.5
+set core_period 6.0
 set hclk_period 20.0
 set scan_port_delay 3.0
 source $constraints/clocks.sdc
--- a/design.json
+++ b/design.json
@@ -1,5 +1,5 @@
 {
-  "top": "loop_canceller_t48",
+  "top": "loop_canceller_t48_166",
   "files": [
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 7.5,
-      "target_ns": 7.5
+      "period_ns": 6.0,
+      "target_ns": 6.0
     },
     {
       "port": "hclk",
--- a/rtl/loop_canceller.sv
+++ b/rtl/loop_canceller.sv
@@ -1,4 +1,4 @@
-module loop_canceller_t48 #(
+module loop_canceller_t48_166 #(
   parameter int TAPS = 48
 ) (
   input  logic        core_clk,
--- a/tb/tb_loop_canceller.sv
+++ b/tb/tb_loop_canceller.sv
@@ -172,7 +172,7 @@
   logic [8:0]  scan_in;
   logic [8:0]  scan_out;
 
-  loop_canceller_t48 dut (
+  loop_canceller_t48_166 dut (
     .core_clk             (core_clk),
     .hclk                 (hclk),
     .core_rst_n           (core_rst_n),
