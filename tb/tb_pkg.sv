package tb_pkg;

  // register map
  localparam logic [11:0] ADDR_CONFIG      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_LOOP_DELAY  = 12'h008;
  localparam logic [11:0] ADDR_PATH_DELAY  = 12'h00C;
  localparam logic [11:0] ADDR_STEP        = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_ERRORS      = 12'h018;
  localparam logic [11:0] ADDR_TMCC_MASK   = 12'h01C;
  localparam logic [11:0] ADDR_TMCC_LAYERS = 12'h020;
  localparam logic [11:0] ADDR_TWIDDLE     = 12'h400;
  localparam logic [11:0] ADDR_TAP         = 12'h800;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // stimulus kinds of a case
  localparam int KIND_CARRIER   = 1;
  localparam int KIND_RX        = 2;
  localparam int KIND_REF       = 3;
  localparam int KIND_AHB_WRITE = 4;
  localparam int KIND_AHB_READ  = 5;

  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [2:0]    size;
    bit [11:0]   addr;
    bit [31:0]   wdata;
    realtime     not_before;
    int          at_cycle;
    int          id;
  } ahb_command_t;

  typedef struct {
    bit          error;
    bit [31:0]   rdata;
    int          waits;
    int          error_first_edge;
    int          address_edge;
    longint      address_core_cycle;
    int          end_edge;
    longint      end_core_cycle;
    realtime     end_time;
  } ahb_result_t;

  function automatic logic [11:0] sat12(longint value);
    if (value > 2047)
      return 12'sd2047;
    if (value < -2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

endpackage
