module filter_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               window_shift,
  input  logic [23:0]        window_in,
  output logic [23:0]        window_out,

  input  logic [15:0]        tap_write_enable,
  input  logic [23:0]        tap_write_value,

  input  logic [3:0]         slot,
  input  logic               accumulate,
  input  logic               accumulate_first,
  output logic signed [28:0] lane_sum_re,
  output logic signed [28:0] lane_sum_im,

  input  logic [3:0]         update_index,
  output logic [23:0]        update_tap,
  input  logic [3:0]         read_index,
  output logic [23:0]        read_tap
);

  logic [23:0] window [16];
  logic [23:0] taps [16];

  // window positions of this lane
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        window[i] <= '0;
      end
    end else begin
      window[0] <= window_in;
      for (int i = 1; i < 16; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  assign window_out = window[15];

  // tap registers, one gate each
  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic tap_clk;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_write_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    logic [23:0] tap_value;

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_value <= '0;
      end else begin
        tap_value <= tap_write_value;
      end
    end

    assign taps[t] = tap_value;
  end

  assign update_tap = taps[update_index];
  assign read_tap = taps[read_index];

  // select operands
  logic [23:0] sample_operand;
  logic [23:0] tap_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_operand <= '0;
      tap_operand <= '0;
    end else begin
      sample_operand <= window[slot];
      tap_operand <= taps[slot];
    end
  end

  // complex multiply
  logic signed [24:0] sample_re;
  logic signed [24:0] sample_im;
  logic signed [24:0] tap_re;
  logic signed [24:0] tap_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  assign sample_re = 25'(signed'(sample_operand[11:0]));
  assign sample_im = 25'(signed'(sample_operand[23:12]));
  assign tap_re = 25'(signed'(tap_operand[11:0]));
  assign tap_im = 25'(signed'(tap_operand[23:12]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= tap_re * sample_re - tap_im * sample_im;
      product_im <= tap_re * sample_im + tap_im * sample_re;
    end
  end

  // accumulate over the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_re <= '0;
      lane_sum_im <= '0;
    end else if (accumulate) begin
      if (accumulate_first) begin
        lane_sum_re <= 29'(product_re);
        lane_sum_im <= 29'(product_im);
      end else begin
        lane_sum_re <= lane_sum_re + 29'(product_re);
        lane_sum_im <= lane_sum_im + 29'(product_im);
      end
    end
  end

endmodule
