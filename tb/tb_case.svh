  // case files of tests/cases, as written by the model
  logic [127:0] stim_mem [STIM_WORDS];
  logic [63:0]  cancel_mem [CANCEL_WORDS];
  logic [31:0]  taps_mem [TABLE_WORDS];
  logic [63:0]  solves_mem [TABLE_WORDS];
  logic [63:0]  regs_mem [TABLE_WORDS];
  logic [31:0]  config_mem [16];
  int           stim_count = 0;
  int           cancel_count = 0;
  int           taps_count = 0;
  int           solves_count = 0;
  int           regs_count = 0;

  // replay state
  longint case_base = 0;
  bit     case_compare = 0;
  bit     case_playing = 0;
  longint case_settle = 0;
  int     case_lag = 0;
  int     cancel_ptr = 0;
  int     cancel_matched = 0;
  longint next_ahb_cycle = NEVER;
  int     max_tap_update = -1;
  int     min_rx_interval = 0;
  int     max_rx_interval = 0;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    longint      cycle;
  } ahb_check_t;
  ahb_check_t ahb_checks[$];

  function automatic longint case_cycle();
    return cyc - case_base;
  endfunction

  function automatic int no_terminator(string file);
    fail($sformatf("%s has no terminator (missing, unreadable or too long)", file));
    return 0;
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    foreach (stim_mem[n])
      stim_mem[n] = '0;
    foreach (cancel_mem[n])
      cancel_mem[n] = '0;
    foreach (taps_mem[n])
      taps_mem[n] = '0;
    foreach (solves_mem[n])
      solves_mem[n] = '0;
    foreach (regs_mem[n])
      regs_mem[n] = '0;
    foreach (config_mem[n])
      config_mem[n] = '0;
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "cancel.hex"}, cancel_mem);
    $readmemh({folder, "taps.hex"}, taps_mem);
    $readmemh({folder, "solves.hex"}, solves_mem);
    $readmemh({folder, "regs.hex"}, regs_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    stim_count = -1;
    for (int n = 0; n < STIM_WORDS && stim_count < 0; n++)
      if (stim_mem[n] === '1)
        stim_count = n;
    if (stim_count < 0)
      stim_count = no_terminator({folder, "stim.hex"});
    cancel_count = -1;
    for (int n = 0; n < CANCEL_WORDS && cancel_count < 0; n++)
      if (cancel_mem[n] === '1)
        cancel_count = n;
    if (cancel_count < 0)
      cancel_count = no_terminator({folder, "cancel.hex"});
    taps_count = -1;
    solves_count = -1;
    regs_count = -1;
    for (int n = 0; n < TABLE_WORDS; n++) begin
      if (taps_count < 0 && taps_mem[n] === '1)
        taps_count = n;
      if (solves_count < 0 && solves_mem[n] === '1)
        solves_count = n;
      if (regs_count < 0 && regs_mem[n] === '1)
        regs_count = n;
    end
    if (taps_count < 0)
      taps_count = no_terminator({folder, "taps.hex"});
    if (solves_count < 0)
      solves_count = no_terminator({folder, "solves.hex"});
    if (regs_count < 0)
      regs_count = no_terminator({folder, "regs.hex"});
    if (!(config_mem[0] inside {32, 48, 64}))
      fail($sformatf("%sconfig.hex gives TAPS %0d (missing or unreadable)", folder, config_mem[0]));
    if (config_mem[0] != taps)
      fail($sformatf("case %s was generated for TAPS %0d, the design has %0d", name, config_mem[0], taps));
    if (taps_count != config_mem[0])
      fail($sformatf("%staps.hex holds %0d taps, expected %0d", folder, taps_count, config_mem[0]));
    if (stim_count == 0)
      fail($sformatf("%sstim.hex holds no event", folder));
    for (int n = 1; n < stim_count; n++)
      if (stim_mem[n][127:96] < stim_mem[n - 1][127:96])
        fail($sformatf("%sstim.hex is not sorted at word %0d", folder, n));
      // deliberate wrong expectations
    if (inject == 1 && cancel_count > 0)
      cancel_mem[cancel_count / 2][0] = ~cancel_mem[cancel_count / 2][0];
    if (inject == 2 && taps_count > 0)
      taps_mem[taps_count - 1][16] = ~taps_mem[taps_count - 1][16];
    if (inject == 3 && regs_count > 0)
      regs_mem[0][0] = ~regs_mem[0][0];
    $display("case %s: %0d events, %0d cancelled samples, %0d solves, %0d registers, TAPS %0d",
             name, stim_count, cancel_count, solves_count, regs_count, config_mem[0]);
  endtask

  function automatic string sample_text(logic [23:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[23:12]), $signed(value[11:0]));
  endfunction

  // cancelled samples against cancel.hex, in cycle and value
  always @(posedge core_clk) begin
    if (case_compare) begin
      longint c;
      c = case_cycle();
      while (cancel_ptr < cancel_count && longint'(cancel_mem[cancel_ptr][63:32]) < c) begin
        if (longint'(cancel_mem[cancel_ptr][63:32]) >= case_settle)
          fail($sformatf("no cancelled sample in case cycle %0d, expected %s",
                         cancel_mem[cancel_ptr][63:32], sample_text(cancel_mem[cancel_ptr][23:0])));
        cancel_ptr++;
      end
      if (cancel_valid === 1'b1) begin
        if (cancel_ptr < cancel_count && longint'(cancel_mem[cancel_ptr][63:32]) == c) begin
          if (c >= case_settle && {cancel_i, cancel_q} !== cancel_mem[cancel_ptr][23:0])
            fail($sformatf("cancelled sample %0d in case cycle %0d is %s, expected %s",
                           cancel_ptr, c, sample_text({cancel_i, cancel_q}),
                           sample_text(cancel_mem[cancel_ptr][23:0])));
          else if (c >= case_settle)
            cancel_matched++;
          cancel_ptr++;
        end else if (c >= case_settle)
          fail($sformatf("cancelled sample %s in case cycle %0d, none expected (next expected in cycle %0d)",
                         sample_text({cancel_i, cancel_q}), c,
                         cancel_ptr < cancel_count ? longint'(cancel_mem[cancel_ptr][63:32]) : -1));
      end
    end
  end

  function automatic void check_ahb_result(ahb_check_t check);
    ahb_result_t result = u_ahb.results[check.id];
    if (result.error)
      fail($sformatf("case AHB %s of %h at case cycle %0d ended with ERROR",
                     check.write ? "write" : "read", check.address, check.cycle));
    else if (!check.write && result.rdata !== check.data)
      fail($sformatf("case AHB read of %h at case cycle %0d returned %h, expected %h",
                     check.address, check.cycle, result.rdata, check.data));
  endfunction

  function automatic void drain_ahb_checks();
    while (ahb_checks.size() != 0 && u_ahb.done(ahb_checks[0].id))
      check_ahb_result(ahb_checks.pop_front());
  endfunction

  function automatic void drive_case_idle();
    rx_valid = 1'b0;
    rx_i = 12'($urandom);
    rx_q = 12'($urandom);
    ref_valid = 1'b0;
    ref_i = 12'($urandom);
    ref_q = 12'($urandom);
    carrier_valid = 1'b0;
    carrier_i = 16'($urandom);
    carrier_q = 16'($urandom);
    carrier_index = 13'($urandom);
    carrier_symbol_start = 1'($urandom);
    carrier_symbol_index = 2'($urandom);
  endfunction

  function automatic void apply_event(logic [127:0] word, longint c);
    int kind = int'(word[95:92]);
    case (kind)
      KIND_CARRIER: begin
        carrier_valid = 1'b1;
        carrier_symbol_start = word[91];
        carrier_symbol_index = word[90:89];
        carrier_index = word[88:76];
        carrier_i = word[75:60];
        carrier_q = word[59:44];
      end
      KIND_RX: begin
        rx_valid = 1'b1;
        rx_i = word[23:12];
        rx_q = word[11:0];
      end
      KIND_REF: begin
        ref_valid = 1'b1;
        ref_i = word[23:12];
        ref_q = word[11:0];
      end
      KIND_AHB_WRITE, KIND_AHB_READ: begin
        ahb_check_t check;
        check.write = kind == KIND_AHB_WRITE;
        check.address = word[43:32];
        check.data = word[31:0];
        check.cycle = c;
        if (inject == 4 && !check.write)
          check.data[0] = ~check.data[0];
        check.id = u_ahb.push_access(check.write, check.address, check.write ? check.data : 32'h0,
                                     cyc_start + core_period * (c < case_lag + 8 ? case_lag + 8 - c : 0));
        ahb_checks.push_back(check);
      end
      default:
        fail($sformatf("stim.hex event of unknown kind %0d at case cycle %0d", kind, c));
    endcase
  endfunction

  function automatic void note_next_ahb(int from);
    next_ahb_cycle = NEVER;
    for (int n = from; n < stim_count; n++)
      if (int'(stim_mem[n][95:92]) inside {KIND_AHB_WRITE, KIND_AHB_READ}) begin
        next_ahb_cycle = longint'(stim_mem[n][127:96]);
        return;
      end
  endfunction

  // case replay; lag moves the core reset release later by that many cycles
  task automatic play_case(string name, int lag = 0, bit poll_solves = 0, bit final_registers = 1);
    longint start_cycle;
    longint c;
    longint last_rx = -1;
    int     ptr = 0;
    load_case(name);
    if (stim_count == 0)
      return;
    watchdog_ns = $realtime + 2.0 * core_period * real'(longint'(stim_mem[stim_count - 1][127:96])
                                                      + longint'(config_mem[1]) + 50000);

    // core reset around case cycle 0
    core_reset_at = cyc + 1;
    wait_core(8);
    start_cycle = (lag - 2 < 0 ? lag - 2 : 0) - 2;
    case_base = cyc + 1 - start_cycle;
    core_release_at = case_base + lag - 2;
    case_settle = lag == 0 ? -NEVER : 256 + 16 * (256 + 64 + 8);
    case_lag = lag;
    cancel_ptr = 0;
    cancel_matched = 0;
    min_rx_interval = 1 << 30;
    max_rx_interval = 0;
    ahb_checks.delete();
    note_next_ahb(0);
    case_on = 1;
    case_compare = 1;
    case_playing = 1;
    if (poll_solves)
      fork
        poll_solves_task();
      join_none

    do begin
      @(negedge core_clk);
      c = case_cycle();
      drive_case_idle();
      while (ptr < stim_count && longint'(stim_mem[ptr][127:96]) <= c) begin
        if (longint'(stim_mem[ptr][127:96]) < c)
          fail($sformatf("stim.hex event %0d for case cycle %0d came late", ptr, stim_mem[ptr][127:96]));
        if (int'(stim_mem[ptr][95:92]) == KIND_RX) begin
          if (last_rx >= 0) begin
            if (c - last_rx < min_rx_interval)
              min_rx_interval = int'(c - last_rx);
            if (c - last_rx > max_rx_interval)
              max_rx_interval = int'(c - last_rx);
          end
          last_rx = c;
        end
        apply_event(stim_mem[ptr], c);
        ptr++;
        if (int'(stim_mem[ptr - 1][95:92]) inside {KIND_AHB_WRITE, KIND_AHB_READ})
          note_next_ahb(ptr);
      end
      drain_ahb_checks();
    end while (ptr < stim_count);

    @(negedge core_clk);
    drive_case_idle();
    case_on = 0;
    wait_core(int'(config_mem[1]));
    case_playing = 0;
    while (u_ahb.busy())
      @(posedge hclk);
    wait_core(4);
    drain_ahb_checks();
    if (ahb_checks.size() != 0)
      fail($sformatf("%0d case AHB transfers never ended", ahb_checks.size()));
    case_compare = 0;
    if (cancel_ptr != cancel_count)
      fail($sformatf("%0d expected cancelled samples never appeared (first in case cycle %0d)",
                     cancel_count - cancel_ptr, cancel_mem[cancel_ptr][63:32]));

    // final registers and taps
    for (int n = 0; n < regs_count; n++)
      if (final_registers || regs_mem[n][43:32] != ADDR_ERRORS)
        expect_read(regs_mem[n][43:32], regs_mem[n][31:0], $sformatf("case %s final register", name));
    for (int t = 0; t < taps_count && t < taps; t++)
      expect_read(ADDR_TAP + 12'(4 * t), taps_mem[t], $sformatf("case %s final TAP[%0d]", name, t));
    $display("case %s: %0d cancelled samples matched, %0d taps and %0d registers read", name,
             cancel_matched, taps_count, regs_count);
  endtask

  // tap-update latency
  task automatic poll_solves_task();
    for (int s = 0; s < solves_count; s++) begin
      longint last_carrier = longint'(solves_mem[s][63:32]);
      longint landing = longint'(solves_mem[s][31:0]);
      longint old_seen = -1;
      bit     measured = 0;
      while (case_playing && case_cycle() < last_carrier + 2)
        @(posedge hclk);
      while (case_playing && !measured) begin
        ahb_result_t result;
        int          id;
        longint      count;
        longint      read_from;
        longint      read_by;
        while (case_playing && (u_ahb.busy() || next_ahb_cycle - case_cycle() < 64))
          @(posedge hclk);
        if (!case_playing)
          break;
        id = u_ahb.push_access(0, ADDR_STATUS, 0);
        ahb_wait(id, result);
        read_from = result.address_core_cycle - case_base;
        read_by = result.end_core_cycle - case_base;
        count = longint'(result.rdata[31:16]);
        if (result.error)
          fail("STATUS poll ended with ERROR");
        else if (count == s) begin
          old_seen = read_from;
          if (!result.rdata[1])
            fail($sformatf("STATUS %h read in case cycles %0d to %0d shows no SOLVE_BUSY during solve %0d",
                           result.rdata, read_from, read_by, s));
        end else if (count == s + 1) begin
          int bound = int'(read_by - last_carrier);
          measured = 1;
          if (bound > max_tap_update)
            max_tap_update = bound;
          if (landing > read_by || (old_seen >= 0 && landing + 2 < old_seen))
            fail($sformatf("solve %0d: last tap update seen between case cycles %0d and %0d, solves.hex gives %0d",
                           s, old_seen, read_by, landing));
          $display("solve %0d: last carrier in case cycle %0d, SOLVE_COUNT seen at %0d (after %0d cycles), solves.hex %0d",
                   s, last_carrier, read_by, bound, landing - last_carrier);
        end else
          fail($sformatf("STATUS %h: SOLVE_COUNT %0d during solve %0d", result.rdata, count, s));
        wait_hclk(2);
      end
      if (!measured)
        fail($sformatf("solve %0d (last carrier in case cycle %0d) was never seen to end", s, last_carrier));
    end
  endtask
