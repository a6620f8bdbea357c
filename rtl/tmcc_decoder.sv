module tmcc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,

  input  logic        carrier_valid,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,
  input  logic [12:0] carrier_index,
  input  logic        carrier_symbol_start,
  input  logic [1:0]  carrier_symbol_index,

  output logic        carrier_accepted,
  output logic [12:0] carrier_index_q,
  output logic [15:0] carrier_i_q,
  output logic [15:0] carrier_q_q,
  output logic [1:0]  carrier_symbol_q,
  output logic        solve_request,

  output logic [12:0] coherent_mask,
  output logic [22:0] tmcc_layers,
  output logic        tmcc_layers_valid,
  output logic        carrier_order_error
);

  localparam logic [15:0] SYNC_WORD = 16'b0011010111101110;
  localparam int NONE = 63;

  logic        valid_q;
  logic        start_q;
  logic [1:0]  symbol_index_q;

  logic        in_symbol;
  logic [12:0] last_index;
  logic [1:0]  current_symbol;
  logic        in_order;
  logic        symbol_skipped;

  logic [5:0]  tmcc_position;
  logic        tmcc_carrier;
  logic [3:0]  tmcc_segment;
  logic        received_sign;
  logic        detected_bit;

  logic        store_enable;
  logic        store_clk;

  logic [51:0] kept_sign;
  logic [63:0] kept_by_position;
  logic [2:0]  total [13];
  logic [2:0]  ones [13];
  logic [64:0] history [13];
  logic [7:0]  bit_count [13];
  logic [12:0] mask;
  logic [20:0] layers;
  logic        layers_valid;

  logic [12:0] decided;
  logic [12:0] found;
  logic [12:0] layer_coherent;
  logic [65:0] shifted [13];
  logic [20:0] fields [13];
  logic [7:0]  count_next [13];
  logic [20:0] found_layers;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      symbol_index_q <= 2'd0;
      carrier_index_q <= 13'd0;
      carrier_i_q <= 16'd0;
      carrier_q_q <= 16'd0;
    end else begin
      valid_q <= carrier_valid && ready;
      start_q <= carrier_symbol_start;
      symbol_index_q <= carrier_symbol_index;
      carrier_index_q <= carrier_index;
      carrier_i_q <= carrier_i;
      carrier_q_q <= carrier_q;
    end
  end

  // acceptance and order checks
  assign in_order = start_q || (in_symbol && carrier_index_q > last_index);
  assign carrier_accepted = valid_q && carrier_index_q <= 13'd5616 && in_order;
  assign symbol_skipped = start_q && in_symbol && symbol_index_q != current_symbol + 2'd1;
  assign carrier_order_error = (valid_q && !carrier_accepted) || (carrier_accepted && symbol_skipped);
  assign carrier_symbol_q = start_q ? symbol_index_q : current_symbol;
  assign solve_request = carrier_accepted && carrier_index_q == 13'd5616;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      last_index <= 13'd0;
      current_symbol <= 2'd0;
    end else if (carrier_accepted) begin
      last_index <= carrier_index_q;
      if (start_q) begin
        in_symbol <= 1'b1;
        current_symbol <= symbol_index_q;
      end
    end
  end

  // differential detection against the kept sign
  assign tmcc_position = position_of(carrier_index_q);
  assign tmcc_carrier = tmcc_position != 6'(NONE);
  assign tmcc_segment = 4'(segment_number(int'(tmcc_position[5:2])));
  assign received_sign = carrier_i_q[15];
  assign kept_by_position = {12'd0, kept_sign};
  assign detected_bit = received_sign ^ kept_by_position[tmcc_position];

  // the store is clocked only for an accepted symbol start or TMCC carrier, so its updates need not test acceptance
  assign store_enable = carrier_accepted && (start_q || tmcc_carrier);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // majority vote and frame detection, with B1 read right after the shift and never stored
  always_comb begin
    for (int s = 0; s < 13; s++) begin
      decided[s] = total[s] != 3'd0;
      shifted[s] = {history[s][64:0], {ones[s], 1'b0} > {1'b0, total[s]}};
      found[s] = decided[s] && shifted[s][49:47] == 3'b000
              && (shifted[s][65:50] == SYNC_WORD || shifted[s][65:50] == ~SYNC_WORD);
      fields[s] = {shifted[s][3:0], shifted[s][12:10], shifted[s][16:13], shifted[s][25:23],
                   shifted[s][29:26], shifted[s][38:36]};
      layer_coherent[s] = segment_coherent(fields[s], 4'(s));
      count_next[s] = (bit_count[s] == 8'd255) ? 8'd255 : bit_count[s] + 8'd1;
    end
  end

  // the lowest-numbered segment with a frame supplies TMCC_LAYERS
  always_comb begin
    found_layers = layers;
    for (int s = 12; s >= 0; s--) begin
      if (found[s]) begin
        found_layers = fields[s];
      end
    end
  end

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_sign <= 52'd0;
      for (int s = 0; s < 13; s++) begin
        total[s] <= 3'd0;
        ones[s] <= 3'd0;
        history[s] <= 65'd0;
        bit_count[s] <= 8'd0;
      end
      mask <= 13'd0;
      layers <= 21'd0;
      layers_valid <= 1'b0;
    end else begin
      if (tmcc_carrier) begin
        kept_sign[tmcc_position] <= received_sign;
      end
      for (int s = 0; s < 13; s++) begin
        if (start_q) begin
          total[s] <= (tmcc_carrier && tmcc_segment == 4'(s)) ? 3'd1 : 3'd0;
          ones[s] <= (tmcc_carrier && tmcc_segment == 4'(s)) ? 3'(detected_bit) : 3'd0;
        end else if (tmcc_carrier && tmcc_segment == 4'(s)) begin
          total[s] <= total[s] + 3'd1;
          ones[s] <= ones[s] + 3'(detected_bit);
        end
        if (start_q && decided[s]) begin
          history[s] <= shifted[s][64:0];
          if (found[s]) begin
            bit_count[s] <= 8'd0;
            mask[s] <= layer_coherent[s];
          end else begin
            bit_count[s] <= count_next[s];
            if (count_next[s] == 8'd205) begin
              mask[s] <= 1'b0;
            end
          end
        end
      end
      if (start_q && found != 13'd0) begin
        layers <= found_layers;
        layers_valid <= 1'b1;
      end
    end
  end

  assign coherent_mask = mask;
  assign tmcc_layers = {layers[20:14], 1'b0, layers[13:7], 1'b0, layers[6:0]};
  assign tmcc_layers_valid = layers_valid;

  // mask bit from the layer that holds segment number s
  function automatic logic segment_coherent(input logic [20:0] layer, input logic [3:0] s);
    logic [5:0] end_a;
    logic [5:0] end_b;
    logic [5:0] end_c;
    end_a = 6'(segment_count(layer[6:3]));
    end_b = end_a + 6'(segment_count(layer[13:10]));
    end_c = end_b + 6'(segment_count(layer[20:17]));
    if (6'(s) < end_a) begin
      return modulation_coherent(layer[2:0]);
    end else if (6'(s) < end_b) begin
      return modulation_coherent(layer[9:7]);
    end else if (6'(s) < end_c) begin
      return modulation_coherent(layer[16:14]);
    end else begin
      return 1'b0;
    end
  endfunction

  function automatic logic [3:0] segment_count(input logic [3:0] code);
    return (code >= 4'd1 && code <= 4'd13) ? code : 4'd0;
  endfunction

  function automatic logic modulation_coherent(input logic [2:0] code);
    return code == 3'b001 || code == 3'b010 || code == 3'b011;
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

  // TMCC carriers by frequency position, four each
  function automatic logic [5:0] position_of(input logic [12:0] index);
    case (index)
      13'd70:   return 6'd0;
      13'd133:  return 6'd1;
      13'd233:  return 6'd2;
      13'd410:  return 6'd3;
      13'd476:  return 6'd4;
      13'd587:  return 6'd5;
      13'd697:  return 6'd6;
      13'd787:  return 6'd7;
      13'd947:  return 6'd8;
      13'd1033: return 6'd9;
      13'd1165: return 6'd10;
      13'd1289: return 6'd11;
      13'd1319: return 6'd12;
      13'd1474: return 6'd13;
      13'd1537: return 6'd14;
      13'd1637: return 6'd15;
      13'd1814: return 6'd16;
      13'd1880: return 6'd17;
      13'd1991: return 6'd18;
      13'd2101: return 6'd19;
      13'd2191: return 6'd20;
      13'd2351: return 6'd21;
      13'd2437: return 6'd22;
      13'd2569: return 6'd23;
      13'd2693: return 6'd24;
      13'd2723: return 6'd25;
      13'd2878: return 6'd26;
      13'd2941: return 6'd27;
      13'd3041: return 6'd28;
      13'd3218: return 6'd29;
      13'd3284: return 6'd30;
      13'd3395: return 6'd31;
      13'd3505: return 6'd32;
      13'd3595: return 6'd33;
      13'd3755: return 6'd34;
      13'd3841: return 6'd35;
      13'd3973: return 6'd36;
      13'd4097: return 6'd37;
      13'd4127: return 6'd38;
      13'd4282: return 6'd39;
      13'd4345: return 6'd40;
      13'd4445: return 6'd41;
      13'd4622: return 6'd42;
      13'd4688: return 6'd43;
      13'd4799: return 6'd44;
      13'd4909: return 6'd45;
      13'd4999: return 6'd46;
      13'd5159: return 6'd47;
      13'd5245: return 6'd48;
      13'd5377: return 6'd49;
      13'd5501: return 6'd50;
      13'd5531: return 6'd51;
      default:  return 6'(NONE);
    endcase
  endfunction

endmodule
