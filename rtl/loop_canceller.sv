module loop_canceller #(
  parameter int TAPS = 32
) (
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        hreset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        carrier_valid,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,
  input  logic [12:0] carrier_index,
  input  logic        carrier_symbol_start,
  input  logic [1:0]  carrier_symbol_index,

  input  logic        bus_in_valid,
  input  logic [95:0] bus_in_data,
  output logic        bus_out_valid,
  output logic [95:0] bus_out_data,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  output logic        cancel_valid,
  output logic [11:0] cancel_i,
  output logic [11:0] cancel_q,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  logic        rst_n;

  logic        ready;
  logic        clear_active;
  logic [7:0]  clear_address;

  logic        carrier_accepted;
  logic [12:0] carrier_index_q;
  logic [15:0] carrier_i_q;
  logic [15:0] carrier_q_q;
  logic [1:0]  carrier_symbol_q;
  logic        solve_request;
  logic [12:0] coherent_mask;
  logic [22:0] tmcc_layers;
  logic        tmcc_layers_valid;
  logic        carrier_order_error;

  logic        pilot_write;
  logic [1:0]  pilot_bank;
  logic [7:0]  pilot_word;
  logic        pilot_half;
  logic [31:0] pilot_data;

  logic        history_read;
  logic [1:0]  history_bank;
  logic [7:0]  history_word;
  logic [63:0] history_data;

  logic        solver_enable;
  logic [7:0]  loop_delay;
  logic [12:0] path_delay;
  logic [3:0]  step;
  logic        tap_clear;
  logic        tap_update;
  logic [5:0]  tap_update_index;
  logic [15:0] tap_update_delta_re;
  logic [15:0] tap_update_delta_im;
  logic        tap_update_landed;
  logic        solve_busy;
  logic        solve_done;
  logic        solve_overrun;
  logic [5:0]  tap_read_index;
  logic [31:0] tap_read_data;

  logic        twiddle_access;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_write_data;
  logic [31:0] twiddle_read_data;

  logic        rx_overrun;
  logic        ref_overrun;

  logic        core_request;
  logic [9:0]  core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_read_data;

  // scan chains are stitched after placement
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n)
  );

  tmcc_decoder u_tmcc_decoder (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ready                (ready),
    .carrier_valid        (carrier_valid),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .carrier_index        (carrier_index),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_symbol_index (carrier_symbol_index),
    .carrier_accepted     (carrier_accepted),
    .carrier_index_q      (carrier_index_q),
    .carrier_i_q          (carrier_i_q),
    .carrier_q_q          (carrier_q_q),
    .carrier_symbol_q     (carrier_symbol_q),
    .solve_request        (solve_request),
    .coherent_mask        (coherent_mask),
    .tmcc_layers          (tmcc_layers),
    .tmcc_layers_valid    (tmcc_layers_valid),
    .carrier_order_error  (carrier_order_error)
  );

  pilot_extractor u_pilot_extractor (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .carrier_accepted (carrier_accepted),
    .carrier_index_q  (carrier_index_q),
    .carrier_i_q      (carrier_i_q),
    .carrier_q_q      (carrier_q_q),
    .carrier_symbol_q (carrier_symbol_q),
    .coherent_mask    (coherent_mask),
    .pilot_write      (pilot_write),
    .pilot_bank       (pilot_bank),
    .pilot_word       (pilot_word),
    .pilot_half       (pilot_half),
    .pilot_data       (pilot_data)
  );

  pilot_history u_pilot_history (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pilot_write   (pilot_write),
    .pilot_bank    (pilot_bank),
    .pilot_word    (pilot_word),
    .pilot_half    (pilot_half),
    .pilot_data    (pilot_data),
    .history_read  (history_read),
    .history_bank  (history_bank),
    .history_word  (history_word),
    .history_data  (history_data),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .ready         (ready)
  );

  tap_solver #(
    .TAPS (TAPS)
  ) u_tap_solver (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .solver_enable       (solver_enable),
    .loop_delay          (loop_delay),
    .path_delay          (path_delay),
    .step                (step),
    .coherent_mask       (coherent_mask),
    .solve_request       (solve_request),
    .history_read        (history_read),
    .history_bank        (history_bank),
    .history_word        (history_word),
    .history_data        (history_data),
    .tap_update          (tap_update),
    .tap_update_index    (tap_update_index),
    .tap_update_delta_re (tap_update_delta_re),
    .tap_update_delta_im (tap_update_delta_im),
    .tap_update_landed   (tap_update_landed),
    .solve_busy          (solve_busy),
    .solve_done          (solve_done),
    .solve_overrun       (solve_overrun),
    .twiddle_access      (twiddle_access),
    .twiddle_write       (twiddle_write),
    .twiddle_address     (twiddle_address),
    .twiddle_write_data  (twiddle_write_data),
    .twiddle_read_data   (twiddle_read_data)
  );

  echo_filter #(
    .TAPS (TAPS)
  ) u_echo_filter (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ready               (ready),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .rx_valid            (rx_valid),
    .rx_i                (rx_i),
    .rx_q                (rx_q),
    .ref_valid           (ref_valid),
    .ref_i               (ref_i),
    .ref_q               (ref_q),
    .loop_delay          (loop_delay),
    .solver_enable       (solver_enable),
    .tap_clear           (tap_clear),
    .tap_update          (tap_update),
    .tap_update_index    (tap_update_index),
    .tap_update_delta_re (tap_update_delta_re),
    .tap_update_delta_im (tap_update_delta_im),
    .tap_update_landed   (tap_update_landed),
    .tap_read_index      (tap_read_index),
    .tap_read_data       (tap_read_data),
    .rx_overrun          (rx_overrun),
    .ref_overrun         (ref_overrun),
    .cancel_valid        (cancel_valid),
    .cancel_i            (cancel_i),
    .cancel_q            (cancel_q)
  );

  register_file #(
    .TAPS (TAPS)
  ) u_register_file (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .request             (core_request),
    .address             (core_address),
    .write               (core_write),
    .write_data          (core_write_data),
    .acknowledge         (core_acknowledge),
    .error               (core_error),
    .read_data           (core_read_data),
    .ready               (ready),
    .solve_busy          (solve_busy),
    .solve_done          (solve_done),
    .solve_overrun       (solve_overrun),
    .carrier_order_error (carrier_order_error),
    .rx_overrun          (rx_overrun),
    .ref_overrun         (ref_overrun),
    .coherent_mask       (coherent_mask),
    .tmcc_layers         (tmcc_layers),
    .tmcc_layers_valid   (tmcc_layers_valid),
    .solver_enable       (solver_enable),
    .loop_delay          (loop_delay),
    .path_delay          (path_delay),
    .step                (step),
    .tap_clear           (tap_clear),
    .tap_read_index      (tap_read_index),
    .tap_read_data       (tap_read_data),
    .twiddle_access      (twiddle_access),
    .twiddle_write       (twiddle_write),
    .twiddle_address     (twiddle_address),
    .twiddle_write_data  (twiddle_write_data),
    .twiddle_read_data   (twiddle_read_data)
  );

  ahb_slave #(
    .TAPS (TAPS)
  ) u_ahb_slave (
    .hclk             (hclk),
    .hreset_n         (hreset_n),
    .core_rst_n       (core_rst_n),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hrdata           (ahb_hrdata),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_read_data   (core_read_data)
  );

  carrier_bus_pipe u_carrier_bus_pipe (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data)
  );

endmodule
