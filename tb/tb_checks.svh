  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  string   test = "workload";
  realtime watchdog_ns = 2_000_000.0;
  int      errors = 0;
  int      inject = 0;
  bit      injected = 0;
  bit      checks_on = 0;

  // pilots stay 12 cycles apart during a solve, because a deferred history write would meet a closer one
  int      spacing = 12;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR core %0d (%0.1f ns): %s", cyc, $realtime, text);
  endfunction

  // core reset state, R0 being the first cycle after the release
  longint r0 = NEVER;
  logic   core_active;
  logic   block_ready;
  int     run_len = 0;

  assign core_active = core_rst_n === 1'b1 && cyc >= r0;
  assign block_ready = core_active && cyc >= r0 + 256;

  // outputs are judged from the third edge, after the reset has acted on any start state
  int     edges_seen = 0;

  always @(posedge core_clk) begin
    run_len <= core_active ? run_len + 1 : 0;
    edges_seen <= edges_seen + 1;
    if (edges_seen >= 2)
      checks_on <= 1;
  end

  // acceptance of the sample strobes
  bit     rx_seen = 0;
  bit     ref_seen = 0;
  longint rx_last = 0;
  longint ref_last = 0;
  logic   rx_accept;
  logic   rx_early;
  logic   ref_accept;
  logic   ref_early;
  int     expect_rx_overrun = 0;
  int     expect_ref_overrun = 0;

  assign rx_accept = rx_valid === 1'b1 && core_active && (!rx_seen || cyc >= rx_last + 16);
  assign rx_early = rx_valid === 1'b1 && core_active && rx_seen && cyc < rx_last + 16;
  assign ref_accept = ref_valid === 1'b1 && block_ready && (!ref_seen || cyc >= ref_last + 16);
  assign ref_early = ref_valid === 1'b1 && block_ready && ref_seen && cyc < ref_last + 16;

  always @(posedge core_clk) begin
    if (!core_active) begin
      rx_seen <= 0;
      ref_seen <= 0;
      expect_rx_overrun <= 0;
      expect_ref_overrun <= 0;
    end else begin
      if (rx_accept) begin
        rx_seen <= 1;
        rx_last <= cyc;
      end
      if (ref_accept) begin
        ref_seen <= 1;
        ref_last <= cyc;
      end
      if (rx_early && expect_rx_overrun < 255)
        expect_rx_overrun <= expect_rx_overrun + 1;
      if (ref_early && expect_ref_overrun < 255)
        expect_ref_overrun <= expect_ref_overrun + 1;
    end
  end

  // carrier intake
  bit         carrier_have_start = 0;
  bit         carrier_have_symbol = 0;
  int         carrier_last_index = 0;
  logic [1:0] carrier_last_symbol = 0;
  int         expect_carrier_order = 0;
  int         solve_requests = 0;
  longint     last_solve_request = -1;

  always @(posedge core_clk) begin
    if (!core_active) begin
      carrier_have_start = 0;
      carrier_have_symbol = 0;
      expect_carrier_order = 0;
      solve_requests = 0;
    end else if (!block_ready) begin
      carrier_have_start = 0;
      carrier_have_symbol = 0;
    end else if (carrier_valid === 1'b1) begin
      if (carrier_index > 5616)
        count_carrier_order();
      else if (carrier_symbol_start) begin
        if (carrier_have_symbol && carrier_symbol_index != carrier_last_symbol + 2'd1)
          count_carrier_order();
        carrier_have_symbol = 1;
        carrier_have_start = 1;
        carrier_last_symbol = carrier_symbol_index;
        carrier_last_index = carrier_index;
        note_solve_request();
      end else if (!carrier_have_start || carrier_index <= carrier_last_index)
        count_carrier_order();
      else begin
        carrier_last_index = carrier_index;
        note_solve_request();
      end
    end
  end

  function automatic void count_carrier_order();
    if (expect_carrier_order < 255)
      expect_carrier_order++;
  endfunction

  function automatic void note_solve_request();
    if (carrier_index == 5616) begin
      solve_requests++;
      last_solve_request = cyc;
    end
  endfunction

  // cancelled samples
  longint rx_pending[$];
  int     max_sample_latency = -1;
  bit     cancel_hold_known = 0;
  logic [23:0] cancel_hold;
  int     outputs_since_reset = 0;

  always @(posedge core_clk) begin
    if (!core_active) begin
      rx_pending.delete();
      cancel_hold_known = 0;
      outputs_since_reset = 0;
    end else begin
      if (cancel_valid === 1'b1) begin
        if (rx_pending.size() != 0) begin
          longint latency;
          latency = cyc - rx_pending.pop_front();
          if (latency > max_sample_latency)
            max_sample_latency = int'(latency);
        end
        model_check_output(outputs_since_reset, {cancel_i, cancel_q});
        outputs_since_reset++;
        cancel_hold = {cancel_i, cancel_q};
        cancel_hold_known = 1;
      end else if (cancel_hold_known && {cancel_i, cancel_q} !== cancel_hold)
        fail($sformatf("cancel_i/q changed to %h while cancel_valid was low (held %h)",
                       {cancel_i, cancel_q}, cancel_hold));
      if (rx_accept)
        rx_pending.push_back(cyc);
    end
  end

  cancel_three_cycles: assert property (@(posedge core_clk) disable iff (!checks_on)
      cancel_valid === (core_active && run_len >= 3 && $past(rx_accept, 3)))
    else fail($sformatf("cancel_valid %b, expected %b (accepted received sample three cycles earlier)",
                        cancel_valid, core_active && run_len >= 3 && $past(rx_accept, 3)));

  bus_two_cycles: assert property (@(posedge core_clk) disable iff (!checks_on)
      bus_out_valid === (core_active && run_len >= 2 && $past(bus_in_valid, 2)))
    else fail($sformatf("bus_out_valid %b, expected %b (bus_in_valid two cycles earlier)",
                        bus_out_valid, core_active && run_len >= 2 && $past(bus_in_valid, 2)));

  // pass-through bus
  logic [96:0] bus_history [2];
  typedef struct {
    longint      cycle;
    logic [95:0] data;
  } bus_transfer_t;
  bus_transfer_t bus_pending[$];
  int     bus_transfers = 0;
  int     min_bus_latency = 1 << 30;
  int     max_bus_latency = -1;

  initial begin
    bus_history[0] = '0;
    bus_history[1] = '0;
  end

  always @(posedge core_clk) begin
    logic [95:0] expect_data;
    expect_data = (core_active && run_len >= 2) ? bus_history[1][95:0] : '0;
    if (checks_on && bus_out_data !== expect_data)
      fail($sformatf("bus_out_data %h, expected %h", bus_out_data, expect_data));
    if (!core_active)
      bus_pending.delete();
    else if (bus_out_valid === 1'b1 && bus_pending.size() != 0) begin
      bus_transfer_t transfer;
      int latency;
      transfer = bus_pending.pop_front();
      latency = int'(cyc - transfer.cycle);
      if (transfer.data !== bus_out_data)
        fail($sformatf("bus transfer of cycle %0d left with %h, expected %h",
                       transfer.cycle, bus_out_data, transfer.data));
      bus_transfers++;
      if (latency < min_bus_latency)
        min_bus_latency = latency;
      if (latency > max_bus_latency)
        max_bus_latency = latency;
    end
    if (core_active && bus_in_valid === 1'b1) begin
      bus_transfer_t transfer;
      transfer.cycle = cyc;
      transfer.data = bus_in_data;
      bus_pending.push_back(transfer);
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = {bus_in_valid, bus_in_data};
    if (!core_active)
      bus_history[0] = '0;
  end

  // unknown outputs
  bit hclk_side_known = 0;

  always @(posedge hclk)
    if (u_ahb.reset_edges >= 3 || (inject == 6 && u_ahb.hedge >= 3))
      hclk_side_known <= 1;

  core_outputs_known: assert property (@(posedge core_clk) disable iff (!checks_on)
      !$isunknown({cancel_valid, bus_out_valid, scan_out}))
    else fail("unknown control output among cancel_valid, bus_out_valid and scan_out");

  ahb_outputs_known: assert property (@(posedge hclk) disable iff (!hclk_side_known)
      !$isunknown({ahb_hreadyout, ahb_hresp}))
    else fail("unknown AHB response on ahb_hreadyout or ahb_hresp");

  // echo filter reference, for taps held still
  bit     model_on = 0;
  longint model_from = NEVER;
  int     model_delay = 8;
  int     model_checked = 0;
  logic signed [11:0] model_tap_re [MAX_TAPS] = '{default: 0};
  logic signed [11:0] model_tap_im [MAX_TAPS] = '{default: 0};
  int     model_taps = 48;
  logic [23:0] ref_history[$];
  typedef struct {
    longint      cycle;
    int          refs;
    logic [23:0] value;
  } rx_record_t;
  rx_record_t rx_history[$];

  always @(posedge core_clk) begin
    if (!core_active) begin
      ref_history.delete();
      rx_history.delete();
    end else begin
      if (ref_accept)
        ref_history.push_back({ref_i, ref_q});
      if (rx_accept) begin
        rx_record_t record;
        record.cycle = cyc;
        record.refs = ref_history.size() + (ref_accept ? 1 : 0);
        record.value = {rx_i, rx_q};
        rx_history.push_back(record);
      end
    end
  end

  function automatic logic [23:0] model_output(int k);
    longint est_re = 0;
    longint est_im = 0;
    longint rx_re;
    longint rx_im;
    if (k >= 2) begin
      int refs = rx_history[k - 2].refs;
      for (int t = 0; t < model_taps; t++) begin
        int j = refs - 1 + 2 - model_delay - t;
        longint x_re = 0;
        longint x_im = 0;
        if (j >= 0 && j < ref_history.size()) begin
          x_re = longint'($signed(ref_history[j][23:12]));
          x_im = longint'($signed(ref_history[j][11:0]));
        end
        est_re += longint'(model_tap_re[t]) * x_re - longint'(model_tap_im[t]) * x_im;
        est_im += longint'(model_tap_re[t]) * x_im + longint'(model_tap_im[t]) * x_re;
      end
    end
    rx_re = longint'($signed(rx_history[k].value[23:12]));
    rx_im = longint'($signed(rx_history[k].value[11:0]));
    return {sat12((rx_re * 1024 - est_re + 512) >>> 10), sat12((rx_im * 1024 - est_im + 512) >>> 10)};
  endfunction

  function automatic void model_check_output(int k, logic [23:0] value);
    logic [23:0] expect_value;
    if (!model_on || k >= rx_history.size())
      return;
    if (k >= 2 && rx_history[k - 2].cycle + 5 < model_from)
      return;
    if (k < 2 && rx_history[k].cycle < model_from)
      return;
    expect_value = model_output(k);
    if (inject == 7 && model_checked == 100)
      expect_value[0] = ~expect_value[0];
    model_checked++;
    if (value !== expect_value)
      fail($sformatf("cancelled sample %0d of received sample at cycle %0d: %h, expected %h",
                     k, rx_history[k].cycle, value, expect_value));
  endfunction
