module pilot_extractor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        carrier_accepted,
  input  logic [12:0] carrier_index_q,
  input  logic [15:0] carrier_i_q,
  input  logic [15:0] carrier_q_q,
  input  logic [1:0]  carrier_symbol_q,
  input  logic [12:0] coherent_mask,

  output logic        pilot_write,
  output logic [1:0]  pilot_bank,
  output logic [7:0]  pilot_word,
  output logic        pilot_half,
  output logic [31:0] pilot_data
);

  localparam int ENTRIES = 1872;
  // padded to 2048 entries, so every 11-bit index reads a defined sign
  localparam logic [2047:0] PILOT_SIGN = pilot_signs();

  logic [23:0] index_scaled;
  logic [10:0] entry;
  logic        multiple_of_three;
  logic        coherent;
  logic        pilot;

  logic        valid_1;
  logic [10:0] entry_1;
  logic [15:0] i_1;
  logic [15:0] q_1;

  logic        valid_2;
  logic        negate_2;
  logic [10:0] entry_2;
  logic [15:0] i_2;
  logic [15:0] q_2;

  // m = k div 3 as k x 2731 / 2^13, exact below 8192, and k = 3m exactly when the fraction stays below 2731
  assign index_scaled = 24'(carrier_index_q) * 24'd2731;
  assign entry = index_scaled[23:13];
  assign multiple_of_three = index_scaled[12:0] < 13'd2731;

  // mask bit of the carrier's segment, as it stands in this cycle
  always_comb begin
    coherent = 1'b0;
    for (int p = 0; p < 13; p++) begin
      if (carrier_index_q >= 13'(432 * p) && carrier_index_q < 13'(432 * (p + 1))) begin
        coherent = coherent_mask[segment_number(p)];
      end
    end
  end

  // carrier 5616 lies beyond the last segment, so it is never taken
  assign pilot = carrier_accepted && multiple_of_three && entry[1:0] == carrier_symbol_q && coherent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      entry_1 <= 11'd0;
      i_1 <= 16'd0;
      q_1 <= 16'd0;
    end else begin
      valid_1 <= pilot;
      entry_1 <= entry;
      i_1 <= carrier_i_q;
      q_1 <= carrier_q_q;
    end
  end

  // pilot PRBS sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      negate_2 <= 1'b0;
      entry_2 <= 11'd0;
      i_2 <= 16'd0;
      q_2 <= 16'd0;
    end else begin
      valid_2 <= valid_1;
      negate_2 <= PILOT_SIGN[entry_1];
      entry_2 <= entry_1;
      i_2 <= i_1;
      q_2 <= q_1;
    end
  end

  // history write request in cycle c + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_write <= 1'b0;
      pilot_bank <= 2'd0;
      pilot_word <= 8'd0;
      pilot_half <= 1'b0;
      pilot_data <= 32'd0;
    end else begin
      pilot_write <= valid_2;
      pilot_bank <= entry_2[1:0];
      pilot_word <= entry_2[10:3];
      pilot_half <= entry_2[2];
      pilot_data <= negate_2 ? {negate(q_2), negate(i_2)} : {q_2, i_2};
    end
  end

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end else begin
      return -value;
    end
  endfunction

  // x^11 + x^9 + 1 from all ones at carrier 0, one step a carrier
  function automatic logic [2047:0] pilot_signs();
    logic [10:0] state;
    logic [2047:0] signs;
    state = 11'h7ff;
    signs = '0;
    for (int k = 0; k < 3 * ENTRIES; k++) begin
      if (k % 3 == 0) begin
        signs[k / 3] = state[0];
      end
      state = {state[0] ^ state[2], state[10:1]};
    end
    return signs;
  endfunction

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
