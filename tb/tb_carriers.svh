  // TMCC carriers by frequency position (ARIB STD-B31, TMCC carrier table for synchronous modulation)
  int tmcc_index [13][4] = '{
    '{70, 133, 233, 410},     '{476, 587, 697, 787},    '{947, 1033, 1165, 1289},
    '{1319, 1474, 1537, 1637}, '{1814, 1880, 1991, 2101}, '{2191, 2351, 2437, 2569},
    '{2693, 2723, 2878, 2941}, '{3041, 3218, 3284, 3395}, '{3505, 3595, 3755, 3841},
    '{3973, 4097, 4127, 4282}, '{4345, 4445, 4622, 4688}, '{4799, 4909, 4999, 5159},
    '{5245, 5377, 5501, 5531}};
  int segment_at [13] = '{11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12};

  typedef struct {
    logic [2:0] mod_a;
    logic [3:0] segments_a;
    logic [2:0] mod_b;
    logic [3:0] segments_b;
    logic [2:0] mod_c;
    logic [3:0] segments_c;
  } layers_t;

  // kept TMCC signs and the next symbol number
  bit     tmcc_sign [13][4];
  int     symbol_number = 0;
  longint carrier_at = 0;

  function automatic void carriers_after_reset(longint first_cycle);
    foreach (tmcc_sign[p, c])
      tmcc_sign[p][c] = 0;
    symbol_number = 0;
    carrier_at = first_cycle;
  endfunction

  function automatic logic [31:0] layers_register(layers_t layers);
    return {1'b1, 8'h0, layers.segments_c, layers.mod_c, 1'b0, layers.segments_b, layers.mod_b,
            1'b0, layers.segments_a, layers.mod_a};
  endfunction

  function automatic logic [12:0] coherent_mask(layers_t layers, logic [12:0] positions);
    logic [12:0] mask = '0;
    int count_a = layers.segments_a inside {[1:13]} ? int'(layers.segments_a) : 0;
    int count_b = layers.segments_b inside {[1:13]} ? int'(layers.segments_b) : 0;
    int count_c = layers.segments_c inside {[1:13]} ? int'(layers.segments_c) : 0;
    for (int p = 0; p < 13; p++)
      if (positions[p]) begin
        int s = segment_at[p];
        logic [2:0] modulation = 3'd0;
        if (s < count_a)
          modulation = layers.mod_a;
        else if (s < count_a + count_b)
          modulation = layers.mod_b;
        else if (s < count_a + count_b + count_c)
          modulation = layers.mod_c;
        mask[s] = modulation inside {3'd1, 3'd2, 3'd3};
      end
    return mask;
  endfunction

  function automatic logic [15:0] pilot_value(int seed, int index, bit imaginary);
    int unsigned hash = (seed * 32'd2654435761) ^ (index * 32'd40503) ^ (imaginary ? 32'h5bd1e995 : 32'h0);
    hash ^= hash >> 13;
    hash *= 32'd1274126177;
    hash ^= hash >> 16;
    return 16'(int'(hash % 50000) - 25000);
  endfunction

  // TMCC votes are mixed so that majority and ties are decided
  function automatic void plan_symbol(logic [12:0] tmcc_positions, bit tmcc_bit, logic [12:0] pilot_positions,
                                      int pilot_seed, bit request_solve, int pilot_spacing = 1);
    int n = symbol_number;

    // the start carrier sits off the pilot grid, so that it never enters the history
    plan_carrier(carrier_at, 1, 2'(n), 1, 16'd1000, -16'sd1000);
    carrier_at++;
    for (int p = 0; p < 13; p++) begin
      bit present [4];
      bit detected [4];
      int pattern = $urandom_range(0, 4);
      int wrong = $urandom_range(0, 3);
      for (int c = 0; c < 4; c++) begin
        present[c] = 1;
        detected[c] = tmcc_bit;
        case (pattern)
          1: detected[c] = c == wrong ? !tmcc_bit : tmcc_bit;
          2: detected[c] = tmcc_bit ? 1'b1 : c[0];
          3: present[c] = c == wrong;
          4: begin
            present[c] = c != wrong;
            detected[c] = c == (wrong + 1) % 4 ? !tmcc_bit : tmcc_bit;
          end
          default: ;
        endcase
      end
      for (int k = 432 * p; k < 432 * (p + 1) && k <= 5613; k++) begin
        if (tmcc_positions[p])
          for (int c = 0; c < 4; c++)
            if (tmcc_index[p][c] == k && present[c]) begin
              logic [15:0] amplitude = 16'($urandom_range(3000, 20000));
              tmcc_sign[p][c] ^= detected[c];
              plan_carrier(carrier_at, 0, 2'(n), k, tmcc_sign[p][c] ? -amplitude : amplitude);
              carrier_at++;
            end
        if (pilot_positions[p] && k > 1 && k % 12 == 3 * (n % 4)) begin
          plan_carrier(carrier_at, 0, 2'(n), k, pilot_value(pilot_seed, k, 0), pilot_value(pilot_seed, k, 1));
          carrier_at += pilot_spacing;
        end
      end
    end
    if (request_solve) begin
      plan_carrier(carrier_at, 0, 2'(n), 5616);
      carrier_at++;
    end
    carrier_at += 2;
    symbol_number++;
  endfunction

  // TMCC frame over 66 symbols
  function automatic void plan_frame(logic [12:0] positions, layers_t layers, bit complement);
    bit          frame [1:66];
    logic [15:0] sync_word = 16'b0011010111101110;
    foreach (frame[i])
      frame[i] = 0;
    for (int i = 1; i <= 16; i++)
      frame[i] = sync_word[16 - i] ^ complement;
    for (int i = 17; i <= 19; i++)
      frame[i] = 0;
    for (int i = 0; i < 3; i++) begin
      frame[28 + i] = layers.mod_a[2 - i];
      frame[41 + i] = layers.mod_b[2 - i];
      frame[54 + i] = layers.mod_c[2 - i];
    end
    for (int i = 0; i < 4; i++) begin
      frame[37 + i] = layers.segments_a[3 - i];
      frame[50 + i] = layers.segments_b[3 - i];
      frame[63 + i] = layers.segments_c[3 - i];
    end
    for (int i = 1; i <= 66; i++)
      plan_symbol(positions, frame[i], 13'h0, 0, 0);
  endfunction

  // frame, pilots and solve request
  task automatic frame_and_solve(logic [12:0] frame_positions, layers_t layers, logic [12:0] pilot_positions,
                                 int pilot_seed, output longint last_carrier);
    plan_frame(frame_positions, layers, pilot_seed[0]);
    plan_symbol(13'h0, 0, pilot_positions, pilot_seed, 1);
    last_carrier = carrier_at - 3;
    wait_core_cycle(carrier_at + 4);
    expect_read(ADDR_TMCC_MASK, {19'h0, coherent_mask(layers, frame_positions)}, "TMCC_MASK after a frame");
    expect_read(ADDR_TMCC_LAYERS, layers_register(layers), "TMCC_LAYERS after a frame");
  endtask

  // solve completion
  task automatic wait_solves(int count, longint last_carrier);
    logic [31:0] data;
    do begin
      wait_core(500);
      ahb_read(ADDR_STATUS, data);
    end while (data[31:16] < count && cyc < last_carrier + 1872 * taps + 4000);
    if (data[31:16] != count)
      fail($sformatf("STATUS %h, expected SOLVE_COUNT %0d within %0d cycles of the last carrier",
                     data, count, 1872 * taps + 2000));
  endtask

  task automatic read_taps(output logic [31:0] values [MAX_TAPS]);
    for (int t = 0; t < MAX_TAPS; t++)
      values[t] = '0;
    for (int t = 0; t < taps; t++)
      ahb_read(ADDR_TAP + 12'(4 * t), values[t]);
  endtask

  function automatic void compare_taps(logic [31:0] values [MAX_TAPS], logic [31:0] reference [MAX_TAPS], string what);
    int differ = 0;
    for (int t = 0; t < taps; t++)
      if (values[t] !== reference[t]) begin
        if (differ < 4)
          fail($sformatf("%s: TAP[%0d] is %h, expected %h", what, t, values[t], reference[t]));
        differ++;
      end
    if (differ > 4)
      fail($sformatf("%s: %0d taps differ in all", what, differ));
  endfunction
