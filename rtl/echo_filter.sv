module echo_filter #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,

  input  logic [7:0]  loop_delay,
  input  logic        solver_enable,
  input  logic        tap_clear,
  input  logic        tap_update,
  input  logic [5:0]  tap_update_index,
  input  logic [15:0] tap_update_delta_re,
  input  logic [15:0] tap_update_delta_im,
  output logic        tap_update_landed,
  input  logic [5:0]  tap_read_index,
  output logic [31:0] tap_read_data,

  output logic        rx_overrun,
  output logic        ref_overrun,
  output logic        cancel_valid,
  output logic [11:0] cancel_i,
  output logic [11:0] cancel_q
);

  localparam int LANES = TAPS / 16;

  // received sample intake
  logic [3:0]  rx_holdoff;
  logic        rx_accept;
  logic        rx_entry;
  logic        input_valid;
  logic        input_entry;
  logic [11:0] input_i;
  logic [11:0] input_q;

  // overruns are flagged in the strobe cycle itself, so that an ERRORS write landing then wins
  assign rx_accept = rx_valid && rx_holdoff == 4'd0;
  assign rx_overrun = rx_valid && rx_holdoff != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_holdoff <= '0;
      rx_entry <= 1'b0;
      input_valid <= 1'b0;
      input_entry <= 1'b0;
      input_i <= '0;
      input_q <= '0;
    end else begin
      if (rx_accept) begin
        rx_holdoff <= 4'd15;
      end else if (rx_holdoff != 4'd0) begin
        rx_holdoff <= rx_holdoff - 4'd1;
      end
      input_valid <= rx_accept;
      if (rx_accept) begin
        rx_entry <= !rx_entry;
        input_entry <= rx_entry;
        input_i <= rx_i;
        input_q <= rx_q;
      end
    end
  end

  // reference sample intake
  logic [3:0]  ref_holdoff;
  logic        ref_accept;
  logic        ref_write;
  logic        ref_read;
  logic        ref_read_wait;
  logic        shift_due;
  logic [11:0] ref_sample_i;
  logic [11:0] ref_sample_q;
  logic [7:0]  ref_count;

  assign ref_accept = ref_valid && ready && ref_holdoff == 4'd0;
  assign ref_overrun = ref_valid && ready && ref_holdoff != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_holdoff <= '0;
      ref_write <= 1'b0;
      ref_read <= 1'b0;
      ref_read_wait <= 1'b0;
      shift_due <= 1'b0;
      ref_sample_i <= '0;
      ref_sample_q <= '0;
      ref_count <= '0;
    end else begin
      if (ref_accept) begin
        ref_holdoff <= 4'd15;
      end else if (ref_holdoff != 4'd0) begin
        ref_holdoff <= ref_holdoff - 4'd1;
      end
      ref_write <= ref_accept;
      ref_read <= ref_write;
      ref_read_wait <= ref_read;
      shift_due <= ref_read_wait;
      if (ref_accept) begin
        ref_sample_i <= ref_i;
        ref_sample_q <= ref_q;
      end
      if (ref_write) begin
        ref_count <= ref_count + 8'd1;
      end
    end
  end

  // delay line
  logic        delay_enable;
  logic        delay_write;
  logic [7:0]  delay_address;
  logic [31:0] delay_write_data;
  logic [31:0] delay_read_data;

  assign delay_enable = clear_active || ref_write || ref_read;
  assign delay_write = clear_active || ref_write;

  // the read cycle follows the write, so ref_count is already j + 1 there
  always_comb begin
    if (clear_active) begin
      delay_address = clear_address;
    end else if (ref_write) begin
      delay_address = ref_count;
    end else begin
      delay_address = ref_count - loop_delay + 8'd1;
    end
  end

  assign delay_write_data = clear_active ? '0 : {4'b0, ref_sample_q, 4'b0, ref_sample_i};

  sram_256x32 u_delay_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (delay_enable),
    .write      (delay_write),
    .address    (delay_address),
    .write_data (delay_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (delay_read_data)
  );

  // frame sequencing
  logic [3:0] start_delay;
  logic       in_frame;
  logic       frame_lock;
  logic [3:0] slot;
  logic       operand_active;
  logic       operand_first;
  logic       operand_last;
  logic       product_active;
  logic       product_first;
  logic       product_last;
  logic       sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      in_frame <= 1'b0;
      frame_lock <= 1'b0;
      slot <= 4'd15;
      operand_active <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_active <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      start_delay <= {start_delay[2:0], rx_accept};
      if (start_delay[3]) begin
        in_frame <= 1'b1;
        frame_lock <= 1'b1;
        slot <= 4'd0;
      end else if (in_frame) begin
        if (slot == 4'd14) begin
          frame_lock <= 1'b0;
        end
        if (slot == 4'd15) begin
          in_frame <= 1'b0;
        end else begin
          slot <= slot + 4'd1;
        end
      end
      operand_active <= in_frame;
      operand_first <= in_frame && slot == 4'd0;
      operand_last <= in_frame && slot == 4'd15;
      product_active <= operand_active;
      product_first <= operand_first;
      product_last <= operand_last;
      sum_ready <= product_last;
    end
  end

  // window shift, held back during a frame
  logic        shift_pending;
  logic [23:0] pending_sample;
  logic        window_shift;
  logic [23:0] window_in;

  assign window_shift = (shift_due || shift_pending) && !frame_lock;
  assign window_in = shift_pending ? pending_sample : {delay_read_data[27:16], delay_read_data[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      pending_sample <= '0;
    end else begin
      shift_pending <= (shift_due || shift_pending) && frame_lock;
      if (shift_due && frame_lock) begin
        pending_sample <= {delay_read_data[27:16], delay_read_data[11:0]};
      end
    end
  end

  // tap update and clear, held back during a frame
  logic        update_pending;
  logic [5:0]  pending_index;
  logic [15:0] pending_delta_re;
  logic [15:0] pending_delta_im;
  logic        clear_pending;
  logic        update_due;
  logic        clear_due;
  logic        clear_now;
  logic [5:0]  update_index;
  logic [15:0] update_delta_re;
  logic [15:0] update_delta_im;

  assign update_due = tap_update || update_pending;
  assign clear_due = tap_clear || clear_pending;
  assign clear_now = clear_due && !frame_lock;
  assign tap_update_landed = update_due && !frame_lock && solver_enable;
  assign update_index = update_pending ? pending_index : tap_update_index;
  assign update_delta_re = update_pending ? pending_delta_re : tap_update_delta_re;
  assign update_delta_im = update_pending ? pending_delta_im : tap_update_delta_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      pending_index <= '0;
      pending_delta_re <= '0;
      pending_delta_im <= '0;
      clear_pending <= 1'b0;
    end else begin
      update_pending <= update_due && frame_lock;
      clear_pending <= clear_due && frame_lock;
      if (tap_update && frame_lock) begin
        pending_index <= tap_update_index;
        pending_delta_re <= tap_update_delta_re;
        pending_delta_im <= tap_update_delta_im;
      end
    end
  end

  // lanes
  logic [23:0]        window_chain [LANES+1];
  logic [23:0]        update_tap [4];
  logic [23:0]        read_tap [4];
  logic signed [28:0] lane_sum_re [LANES];
  logic signed [28:0] lane_sum_im [LANES];
  logic [23:0]        tap_write_value;
  logic [TAPS-1:0]    tap_write_enable;

  assign window_chain[0] = window_in;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    filter_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .window_shift     (window_shift),
      .window_in        (window_chain[l]),
      .window_out       (window_chain[l+1]),
      .tap_write_enable (tap_write_enable[16*l +: 16]),
      .tap_write_value  (tap_write_value),
      .slot             (slot),
      .accumulate       (product_active),
      .accumulate_first (product_first),
      .lane_sum_re      (lane_sum_re[l]),
      .lane_sum_im      (lane_sum_im[l]),
      .update_index     (update_index[3:0]),
      .update_tap       (update_tap[l]),
      .read_index       (tap_read_index[3:0]),
      .read_tap         (read_tap[l])
    );
  end

  for (genvar l = LANES; l < 4; l++) begin : g_no_lane
    assign update_tap[l] = '0;
    assign read_tap[l] = '0;
  end

  // tap write value
  logic signed [16:0] updated_re;
  logic signed [16:0] updated_im;
  logic [23:0]        current_tap;

  assign current_tap = update_tap[update_index[5:4]];
  assign updated_re = 17'(signed'(current_tap[11:0])) + 17'(signed'(update_delta_re));
  assign updated_im = 17'(signed'(current_tap[23:12])) + 17'(signed'(update_delta_im));

  function automatic logic [11:0] saturate_tap(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  assign tap_write_value = clear_now ? '0 : {saturate_tap(updated_im), saturate_tap(updated_re)};

  always_comb begin
    tap_write_enable = '0;
    for (int t = 0; t < TAPS; t++) begin
      tap_write_enable[t] = clear_now || (tap_update_landed && update_index == 6'(t));
    end
  end

  // tap readback
  logic [23:0] tap_read_value;

  assign tap_read_value = read_tap[tap_read_index[5:4]];
  assign tap_read_data = {4'b0, tap_read_value[23:12], 4'b0, tap_read_value[11:0]};

  // reduction into the estimate buffer
  logic signed [30:0] reduced_re;
  logic signed [30:0] reduced_im;
  logic signed [30:0] estimate_re [2];
  logic signed [30:0] estimate_im [2];
  logic               estimate_entry;

  always_comb begin
    reduced_re = '0;
    reduced_im = '0;
    for (int l = 0; l < LANES; l++) begin
      reduced_re = reduced_re + 31'(lane_sum_re[l]);
      reduced_im = reduced_im + 31'(lane_sum_im[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_re[0] <= '0;
      estimate_re[1] <= '0;
      estimate_im[0] <= '0;
      estimate_im[1] <= '0;
      estimate_entry <= 1'b0;
    end else if (sum_ready) begin
      estimate_re[estimate_entry] <= reduced_re;
      estimate_im[estimate_entry] <= reduced_im;
      estimate_entry <= !estimate_entry;
    end
  end

  // subtract, round and saturate
  function automatic logic [11:0] cancel_sample(input logic [11:0] received, input logic signed [30:0] estimate);
    logic signed [31:0] difference;
    logic signed [21:0] rounded;
    difference = {{10{received[11]}}, received, 10'h200} - 32'(estimate);
    rounded = difference[31:10];
    if (rounded > 22'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -22'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  logic        result_valid;
  logic [11:0] result_i;
  logic [11:0] result_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_valid <= input_valid;
      if (input_valid) begin
        result_i <= cancel_sample(input_i, estimate_re[input_entry]);
        result_q <= cancel_sample(input_q, estimate_im[input_entry]);
      end
    end
  end

  // output register, placed at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
      cancel_i <= '0;
      cancel_q <= '0;
    end else begin
      cancel_valid <= result_valid;
      if (result_valid) begin
        cancel_i <= result_i;
        cancel_q <= result_q;
      end
    end
  end

endmodule
