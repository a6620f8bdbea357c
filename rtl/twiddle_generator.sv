module twiddle_generator (
  input  logic        clk,
  input  logic        solver_clk,
  input  logic        rst_n,

  input  logic        entry_valid,
  input  logic        entry_first,
  input  logic        pass_first,
  input  logic [12:0] delay,

  output logic [14:0] twiddle_re,
  output logic [14:0] twiddle_im,

  input  logic        twiddle_access,
  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_write_data,
  output logic [31:0] twiddle_read_data
);

  localparam logic [12:0] CENTRE_STEP = 13'd5384;

  logic [12:0] phase;
  logic [12:0] pass_start;
  logic [12:0] phase_step;
  logic [12:0] first_start;
  logic [12:0] first_step;
  logic        phase_valid;

  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_data;

  logic [1:0]  quadrant_1;
  logic [1:0]  quadrant_2;
  logic [1:0]  quadrant_3;
  logic [1:0]  quadrant_4;
  logic [2:0]  fraction_1;
  logic [2:0]  fraction_2;

  logic signed [13:0] table_cosine;
  logic signed [13:0] table_sine;
  logic        [10:0] fraction_weight;
  logic signed [13:0] cosine_3;
  logic signed [13:0] sine_3;
  logic signed [25:0] cosine_turn;
  logic signed [25:0] sine_turn;
  logic signed [14:0] cosine_sum;
  logic signed [14:0] sine_sum;
  logic signed [13:0] cosine_4;
  logic signed [13:0] sine_4;

  // phase of entry m is (5384 + 3m) d, one entry a cycle
  assign first_start = 13'(delay * CENTRE_STEP);
  assign first_step = 13'(delay * 13'd3);

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 13'd0;
      pass_start <= 13'd0;
      phase_step <= 13'd0;
    end else if (entry_valid) begin
      if (entry_first && pass_first) begin
        phase <= first_start;
        pass_start <= first_start;
        phase_step <= first_step;
      end else if (entry_first) begin
        phase <= pass_start + CENTRE_STEP;
        pass_start <= pass_start + CENTRE_STEP;
        phase_step <= phase_step + 13'd3;
      end else begin
        phase <= phase + phase_step;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= entry_valid;
    end
  end

  // table port: the solver while it runs, the bus otherwise
  assign table_enable = phase_valid || twiddle_access;
  assign table_write = !phase_valid && twiddle_write;
  assign table_address = phase_valid ? phase[10:3] : twiddle_address;

  sram_256x32 u_twiddle_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (twiddle_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (table_data)
  );

  assign twiddle_read_data = table_data;

  // quadrant and fraction follow the table read
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_1 <= 2'd0;
      quadrant_2 <= 2'd0;
      quadrant_3 <= 2'd0;
      quadrant_4 <= 2'd0;
      fraction_1 <= 3'd0;
      fraction_2 <= 3'd0;
    end else begin
      quadrant_1 <= phase[12:11];
      quadrant_2 <= quadrant_1;
      quadrant_3 <= quadrant_2;
      quadrant_4 <= quadrant_3;
      fraction_1 <= phase[2:0];
      fraction_2 <= fraction_1;
    end
  end

  // first-order correction, 201 / 2^18 for one step of 2 pi / 8192
  assign table_cosine = table_data[13:0];
  assign table_sine = table_data[29:16];
  assign fraction_weight = 11'(fraction_2 * 11'd201);

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_3 <= 14'sd0;
      sine_3 <= 14'sd0;
      cosine_turn <= 26'sd0;
      sine_turn <= 26'sd0;
    end else begin
      cosine_3 <= table_cosine;
      sine_3 <= table_sine;
      cosine_turn <= table_sine * $signed({1'b0, fraction_weight});
      sine_turn <= table_cosine * $signed({1'b0, fraction_weight});
    end
  end

  assign cosine_sum = 15'(cosine_3) - 15'(cosine_turn >>> 18);
  assign sine_sum = 15'(sine_3) + 15'(sine_turn >>> 18);

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_4 <= 14'sd0;
      sine_4 <= 14'sd0;
    end else begin
      cosine_4 <= saturate(cosine_sum);
      sine_4 <= saturate(sine_sum);
    end
  end

  // quadrant rotation
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= 15'd0;
      twiddle_im <= 15'd0;
    end else begin
      case (quadrant_4)
        2'd0: begin
          twiddle_re <= 15'(cosine_4);
          twiddle_im <= 15'(sine_4);
        end
        2'd1: begin
          twiddle_re <= -15'(sine_4);
          twiddle_im <= 15'(cosine_4);
        end
        2'd2: begin
          twiddle_re <= -15'(cosine_4);
          twiddle_im <= -15'(sine_4);
        end
        default: begin
          twiddle_re <= 15'(sine_4);
          twiddle_im <= -15'(cosine_4);
        end
      endcase
    end
  end

  function automatic logic signed [13:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'sd8191;
    end else if (value < -15'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

endmodule
