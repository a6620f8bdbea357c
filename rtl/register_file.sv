module register_file #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic        error,
  output logic [31:0] read_data,

  input  logic        ready,
  input  logic        solve_busy,
  input  logic        solve_done,
  input  logic        solve_overrun,
  input  logic        carrier_order_error,
  input  logic        rx_overrun,
  input  logic        ref_overrun,
  input  logic [12:0] coherent_mask,
  input  logic [22:0] tmcc_layers,
  input  logic        tmcc_layers_valid,

  output logic        solver_enable,
  output logic [7:0]  loop_delay,
  output logic [12:0] path_delay,
  output logic [3:0]  step,
  output logic        tap_clear,

  output logic [5:0]  tap_read_index,
  input  logic [31:0] tap_read_data,

  output logic        twiddle_access,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_write_data,
  input  logic [31:0] twiddle_read_data
);

  localparam logic [7:0] CONFIG = 8'd0;
  localparam logic [7:0] CONTROL = 8'd1;
  localparam logic [7:0] LOOP_DELAY = 8'd2;
  localparam logic [7:0] PATH_DELAY = 8'd3;
  localparam logic [7:0] STEP = 8'd4;
  localparam logic [7:0] STATUS = 8'd5;
  localparam logic [7:0] ERRORS = 8'd6;
  localparam logic [7:0] TMCC_MASK = 8'd7;
  localparam logic [7:0] TMCC_LAYERS = 8'd8;

  // request from the bus side
  logic request_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  // access decode
  logic [1:0] twiddle_wait;
  logic       perform;
  logic       register_access;
  logic       twiddle_select;
  logic       tap_select;
  logic       twiddle_blocked;
  logic       write_register;
  logic       out_of_range;

  assign perform = request_seen && !acknowledge && twiddle_wait == 2'b00;
  assign register_access = address[9:8] == 2'b00;
  assign twiddle_select = address[9:8] == 2'b01;
  assign tap_select = address[9];
  assign twiddle_blocked = solver_enable || solve_busy;
  assign write_register = perform && write && register_access;

  always_comb begin
    out_of_range = 1'b0;
    if (register_access) begin
      case (address[7:0])
        LOOP_DELAY: out_of_range = write_data[31:8] != '0 || write_data[7:3] == '0;
        PATH_DELAY: out_of_range = write_data[31:13] != '0;
        STEP: out_of_range = write_data[31:4] != '0;
        default: out_of_range = 1'b0;
      endcase
    end
  end

  assign twiddle_access = perform && twiddle_select && !twiddle_blocked;
  assign twiddle_write = write;
  assign twiddle_address = address[7:0];
  assign twiddle_write_data = write_data;
  assign tap_read_index = address[5:0];
  assign tap_clear = write_register && address[7:0] == CONTROL && write_data[1];

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_enable <= 1'b0;
      loop_delay <= 8'd8;
      path_delay <= '0;
      step <= 4'd3;
    end else if (write_register && !out_of_range) begin
      case (address[7:0])
        CONTROL: solver_enable <= write_data[0];
        LOOP_DELAY: loop_delay <= write_data[7:0];
        PATH_DELAY: path_delay <= write_data[12:0];
        STEP: step <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // error counters, a write clears all four
  logic       errors_write;
  logic [7:0] carrier_order_count;
  logic [7:0] solve_overrun_count;
  logic [7:0] rx_overrun_count;
  logic [7:0] ref_overrun_count;
  logic [15:0] solve_count;

  assign errors_write = write_register && address[7:0] == ERRORS;

  function automatic logic [7:0] count_event(input logic [7:0] count, input logic event_seen);
    if (event_seen && count != 8'hff) begin
      return count + 8'd1;
    end else begin
      return count;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_order_count <= '0;
      solve_overrun_count <= '0;
      rx_overrun_count <= '0;
      ref_overrun_count <= '0;
    end else if (errors_write) begin
      carrier_order_count <= '0;
      solve_overrun_count <= '0;
      rx_overrun_count <= '0;
      ref_overrun_count <= '0;
    end else begin
      carrier_order_count <= count_event(carrier_order_count, carrier_order_error);
      solve_overrun_count <= count_event(solve_overrun_count, solve_overrun);
      rx_overrun_count <= count_event(rx_overrun_count, rx_overrun);
      ref_overrun_count <= count_event(ref_overrun_count, ref_overrun);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_count <= '0;
    end else if (solve_done) begin
      solve_count <= solve_count + 16'd1;
    end
  end

  // read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (tap_select) begin
      read_value = tap_read_data;
    end else if (register_access) begin
      case (address[7:0])
        CONFIG: read_value = {20'd0, 4'(TAPS / 16), 8'(TAPS)};
        CONTROL: read_value = {31'd0, solver_enable};
        LOOP_DELAY: read_value = {24'd0, loop_delay};
        PATH_DELAY: read_value = {19'd0, path_delay};
        STEP: read_value = {28'd0, step};
        STATUS: read_value = {solve_count, 14'd0, solve_busy, ready};
        ERRORS: read_value = {ref_overrun_count, rx_overrun_count, solve_overrun_count, carrier_order_count};
        TMCC_MASK: read_value = {19'd0, coherent_mask};
        TMCC_LAYERS: read_value = {tmcc_layers_valid, 8'd0, tmcc_layers};
        default: read_value = '0;
      endcase
    end
  end

  // acknowledge with read data and error beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_wait <= 2'b00;
      acknowledge <= 1'b0;
    end else begin
      twiddle_wait <= {twiddle_wait[0], twiddle_access && !write};
      if ((perform && !(twiddle_access && !write)) || twiddle_wait[1]) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // no reset here: the bus side can still take these in the two hclk cycles before it sees a core reset
  always_ff @(posedge clk) begin
    if (perform && !(twiddle_access && !write)) begin
      error <= (twiddle_select && twiddle_blocked) || (write && out_of_range);
      read_data <= read_value;
    end else if (twiddle_wait[1]) begin
      error <= 1'b0;
      read_data <= twiddle_read_data;
    end
  end

endmodule
