module tap_solver #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        solver_enable,
  input  logic [7:0]  loop_delay,
  input  logic [12:0] path_delay,
  input  logic [3:0]  step,
  input  logic [12:0] coherent_mask,
  input  logic        solve_request,

  output logic        history_read,
  output logic [1:0]  history_bank,
  output logic [7:0]  history_word,
  input  logic [63:0] history_data,

  output logic        tap_update,
  output logic [5:0]  tap_update_index,
  output logic [15:0] tap_update_delta_re,
  output logic [15:0] tap_update_delta_im,
  input  logic        tap_update_landed,

  output logic        solve_busy,
  output logic        solve_done,
  output logic        solve_overrun,

  input  logic        twiddle_access,
  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_write_data,
  output logic [31:0] twiddle_read_data
);

  localparam int ENTRIES = 1872;
  localparam int SEGMENT_ENTRIES = 144;
  localparam int DEPTH = 8;

  logic        solver_clk;

  logic        busy;
  logic        start;
  logic        start_1;
  logic        start_2;
  logic        waiting_last;

  logic        reading;
  logic [10:0] entry;
  logic [5:0]  pass;
  logic [7:0]  segment_entry;
  logic [3:0]  position;

  logic [DEPTH:1]   valid_pipe;
  logic [DEPTH-1:1] first_pipe;
  logic [DEPTH:1]   last_pipe;
  logic [2:1]       half_pipe;
  logic [2:1]       mask_pipe;

  logic [12:0] delay_snapshot;
  logic [3:0]  step_snapshot;
  logic [12:0] mask_snapshot;
  logic [15:0] mask_by_position;
  logic [5:0]  update_count;
  logic        update_pending;

  logic [31:0] second_half [4];
  logic [31:0] entry_data;
  logic [31:0] history_pipe [4];
  logic [14:0] twiddle_re;
  logic [14:0] twiddle_im;

  logic signed [15:0] history_i;
  logic signed [15:0] history_q;
  logic signed [30:0] product_ir;
  logic signed [30:0] product_qi;
  logic signed [30:0] product_ii;
  logic signed [30:0] product_qr;
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  // solve control stays on the free clock, so a low enable clears it at once
  assign start = solve_request && solver_enable && !busy;
  assign solve_overrun = solve_request && solver_enable && busy;
  assign solve_busy = (busy && solver_enable) || start;
  assign solve_done = waiting_last && tap_update_landed && solver_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
    end else if (!solver_enable) begin
      busy <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
    end else begin
      start_1 <= start;
      start_2 <= start_1;
      if (start) begin
        busy <= 1'b1;
      end else if (solve_done) begin
        busy <= 1'b0;
      end
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // snapshot at the end of c_L + 3
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_snapshot <= 13'd0;
      step_snapshot <= 4'd0;
      mask_snapshot <= 13'd0;
    end else if (start_2) begin
      delay_snapshot <= path_delay + 13'(loop_delay);
      step_snapshot <= step;
      for (int p = 0; p < 13; p++) begin
        mask_snapshot[p] <= coherent_mask[segment_number(p)];
      end
    end
  end

  assign mask_by_position = {3'd0, mask_snapshot};

  // entry sequence, one entry a cycle from S
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      entry <= 11'd0;
      pass <= 6'd0;
      segment_entry <= 8'd0;
      position <= 4'd0;
    end else if (!solver_enable) begin
      reading <= 1'b0;
    end else if (start_2) begin
      reading <= 1'b1;
      entry <= 11'd0;
      pass <= 6'd0;
      segment_entry <= 8'd0;
      position <= 4'd0;
    end else if (reading) begin
      if (entry == 11'(ENTRIES - 1)) begin
        entry <= 11'd0;
        segment_entry <= 8'd0;
        position <= 4'd0;
        pass <= pass + 6'd1;
        if (pass == 6'(TAPS - 1)) begin
          reading <= 1'b0;
        end
      end else begin
        entry <= entry + 11'd1;
        if (segment_entry == 8'(SEGMENT_ENTRIES - 1)) begin
          segment_entry <= 8'd0;
          position <= position + 4'd1;
        end else begin
          segment_entry <= segment_entry + 8'd1;
        end
      end
    end
  end

  // one read serves entry m and, four cycles later, entry m + 4
  assign history_read = reading && !entry[2] && solver_enable;
  assign history_bank = entry[1:0];
  assign history_word = entry[10:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      half_pipe <= '0;
      mask_pipe <= '0;
    end else if (!solver_enable) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:1], reading};
      first_pipe <= {first_pipe[DEPTH-2:1], entry == 11'd0};
      last_pipe <= {last_pipe[DEPTH-1:1], entry == 11'(ENTRIES - 1)};
      half_pipe <= {half_pipe[1], entry[2]};
      mask_pipe <= {mask_pipe[1], mask_by_position[position]};
    end
  end

  twiddle_generator u_twiddle_generator (
    .clk                (clk),
    .solver_clk         (solver_clk),
    .rst_n              (rst_n),
    .entry_valid        (reading && solver_enable),
    .entry_first        (entry == 11'd0),
    .pass_first         (pass == 6'd0),
    .delay              (delay_snapshot),
    .twiddle_re         (twiddle_re),
    .twiddle_im         (twiddle_im),
    .twiddle_access     (twiddle_access),
    .twiddle_write      (twiddle_write),
    .twiddle_address    (twiddle_address),
    .twiddle_write_data (twiddle_write_data),
    .twiddle_read_data  (twiddle_read_data)
  );

  // history entries, aligned with the twiddles at S + g + 6
  assign entry_data = half_pipe[2] ? second_half[3] : history_data[31:0];

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        second_half[k] <= 32'd0;
        history_pipe[k] <= 32'd0;
      end
    end else begin
      second_half[0] <= history_data[63:32];
      history_pipe[0] <= (valid_pipe[2] && mask_pipe[2]) ? entry_data : 32'd0;
      for (int k = 1; k < 4; k++) begin
        second_half[k] <= second_half[k-1];
        history_pipe[k] <= history_pipe[k-1];
      end
    end
  end

  // complex multiply and accumulate
  assign history_i = history_pipe[3][15:0];
  assign history_q = history_pipe[3][31:16];

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ir <= 31'sd0;
      product_qi <= 31'sd0;
      product_ii <= 31'sd0;
      product_qr <= 31'sd0;
    end else begin
      product_ir <= history_i * $signed(twiddle_re);
      product_qi <= history_q * $signed(twiddle_im);
      product_ii <= history_i * $signed(twiddle_im);
      product_qr <= history_q * $signed(twiddle_re);
    end
  end

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 42'sd0;
      sum_im <= 42'sd0;
    end else if (valid_pipe[7]) begin
      sum_re <= (first_pipe[7] ? 42'sd0 : sum_re) + 42'(product_ir) - 42'(product_qi);
      sum_im <= (first_pipe[7] ? 42'sd0 : sum_im) + 42'(product_ii) + 42'(product_qr);
    end
  end

  // (A + 2^(25+m)) >>> (26+m), taken as ((A >>> (25+m)) + 1) >>> 1
  assign scaled_re = 17'(sum_re >>> (6'd25 + 6'(step_snapshot)));
  assign scaled_im = 17'(sum_im >>> (6'd25 + 6'(step_snapshot)));
  assign rounded_re = scaled_re + 17'sd1;
  assign rounded_im = scaled_im + 17'sd1;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= 6'd0;
      tap_update_index <= 6'd0;
      tap_update_delta_re <= 16'd0;
      tap_update_delta_im <= 16'd0;
    end else if (start_2) begin
      update_count <= 6'd0;
    end else if (valid_pipe[8] && last_pipe[8]) begin
      update_count <= update_count + 6'd1;
      tap_update_index <= update_count;
      tap_update_delta_re <= 16'(rounded_re >>> 1);
      tap_update_delta_im <= 16'(rounded_im >>> 1);
    end
  end

  // update pulse at U_t = S + 1872 (t + 1) + 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      waiting_last <= 1'b0;
    end else if (!solver_enable) begin
      update_pending <= 1'b0;
      waiting_last <= 1'b0;
    end else begin
      update_pending <= valid_pipe[8] && last_pipe[8];
      if (valid_pipe[8] && last_pipe[8] && update_count == 6'(TAPS - 1)) begin
        waiting_last <= 1'b1;
      end else if (tap_update_landed) begin
        waiting_last <= 1'b0;
      end
    end
  end

  assign tap_update = update_pending && solver_enable;

  function automatic int segment_number(input int p);
    case (p)
      0: return 11;
      1: return 9;
      2: return 7;
      3: return 5;
      4: return 3;
      5: return 1;
      6: return 0;
      7: return 2;
      8: return 4;
      9: return 6;
      10: return 8;
      11: return 10;
      default: return 12;
    endcase
  endfunction

endmodule
