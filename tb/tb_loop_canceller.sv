`timescale 1ns/1ps

module tb_loop_canceller;
  import tb_pkg::*;

  localparam int STIM_WORDS   = 1 << 19;
  localparam int CANCEL_WORDS = 1 << 17;
  localparam int TABLE_WORDS  = 1024;
  localparam int MAX_TAPS     = 64;

  // clocks
  real    core_period = 7.5;
  real    hclk_period = 20.0;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  bit     core_clock_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    forever begin
      #(core_period / 2.0);
      if (core_clk || core_clock_run)
        core_clk = ~core_clk;
    end
  end

  // hclk starts off the core grid so that the two edges never coincide at 7.5 ns
  initial begin
    #3.1;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design ports
  logic        carrier_valid;
  logic [15:0] carrier_i;
  logic [15:0] carrier_q;
  logic [12:0] carrier_index;
  logic        carrier_symbol_start;
  logic [1:0]  carrier_symbol_index;
  logic        bus_in_valid;
  logic [95:0] bus_in_data;
  logic        cancel_valid;
  logic [11:0] cancel_i;
  logic [11:0] cancel_q;
  logic        bus_out_valid;
  logic [95:0] bus_out_data;
  logic        ref_valid;
  logic [11:0] ref_i;
  logic [11:0] ref_q;
  logic        rx_valid;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        core_rst_n = 1'b0;
  logic        hreset_n;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  loop_canceller dut (
    .core_clk             (core_clk),
    .hclk                 (hclk),
    .core_rst_n           (core_rst_n),
    .hreset_n             (hreset_n),
    .carrier_valid        (carrier_valid),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .carrier_index        (carrier_index),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_symbol_index (carrier_symbol_index),
    .bus_in_valid         (bus_in_valid),
    .bus_in_data          (bus_in_data),
    .cancel_valid         (cancel_valid),
    .cancel_i             (cancel_i),
    .cancel_q             (cancel_q),
    .bus_out_valid        (bus_out_valid),
    .bus_out_data         (bus_out_data),
    .ref_valid            (ref_valid),
    .ref_i                (ref_i),
    .ref_q                (ref_q),
    .rx_valid             (rx_valid),
    .rx_i                 (rx_i),
    .rx_q                 (rx_q),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // core cycle count
  longint  cyc = 0;
  realtime cyc_start = 0;

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
    cyc_start <= $realtime;
  end

  tb_ahb_master u_ahb (
    .hclk       (hclk),
    .core_cycle (cyc),
    .hreset_n   (hreset_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp)
  );

  `include "tb_checks.svh"
  `include "tb_drive.svh"
  `include "tb_case.svh"
  `include "tb_carriers.svh"
  `include "tb_runs.svh"

endmodule
