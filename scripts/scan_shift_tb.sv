`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 40.0;
  localparam int SPARE = 64;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hreset_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        carrier_valid = 1'b0;
  logic [15:0] carrier_i = '0;
  logic [15:0] carrier_q = '0;
  logic [12:0] carrier_index = '0;
  logic        carrier_symbol_start = 1'b0;
  logic [1:0]  carrier_symbol_index = '0;
  logic        bus_in_valid = 1'b0;
  logic [95:0] bus_in_data = '0;
  logic        bus_out_valid;
  logic [95:0] bus_out_data;
  logic        cancel_valid;
  logic [11:0] cancel_i;
  logic [11:0] cancel_q;
  logic        ref_valid = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  loop_canceller dut (.*);

  // both clocks at the shift rate and in phase, so every chain moves on the same edge
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) hclk = !hclk;

  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  // a different maximal-length sequence for each chain, so an offset or a swap between chains shows
  function automatic void make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state;
      state = 16'hace1 ^ 16'(c * 16'h1f35);
      pattern[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // the smallest delay at which the whole output matches the input, or -1
  function automatic int measured_length(int c);
    for (int d = 0; d + SPARE <= cycles; d++) begin
      bit match;
      match = 1;
      for (int t = d; t < cycles && match; t++)
        if (seen[c][t] !== pattern[c][t-d])
          match = 0;
      if (match)
        return d;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $error("scan shift failed");
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    // every chain is filled once and then emptied of its whole length
    cycles = 2 * longest + SPARE;
    make_patterns();
    for (int c = 0; c < CHAINS; c++)
      seen[c] = new[cycles];

    // scan_in changes and scan_out is sampled at the falling edge, ahead of the rising edge t
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int found;
      errors = 0;
      for (int t = length[c]; t < cycles; t++)
        if (seen[c][t] !== pattern[c][t-length[c]])
          errors++;
      found = measured_length(c);
      $display("chain %0d: length %0d, measured %0d, %0d of %0d bits wrong", c, length[c], found,
               errors, cycles - length[c]);
      if (errors != 0 || found != length[c])
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
