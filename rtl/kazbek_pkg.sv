// Kazbek-ED shared sizes and codes
package kazbek_pkg;

  // lane word and grid
  localparam int WORD_BITS      = 72;
  localparam int PHASE_BITS     = 6;
  localparam int THRESHOLD_BITS = 7;
  localparam int GRID_PHASES    = 32;
  localparam int GRID_THRESHOLDS = 16;
  localparam int GRID_POINTS    = GRID_PHASES * GRID_THRESHOLDS;
  localparam int COUNT_BITS     = 48;
  localparam int BIN_BITS       = 64;
  localparam int CONTOUR_WORDS  = 128;

  // scan chains: two a lane, two on clk_main and one on clk_fabric in the middle
  function automatic int scan_chains(input int lanes);
    return 2 * lanes + 3;
  endfunction

  // inbound opcodes
  localparam logic [7:0] OP_WRITE_CONFIG = 8'h10;
  localparam logic [7:0] OP_LOAD_TABLE   = 8'h20;
  localparam logic [7:0] OP_COMMAND      = 8'h30;
  localparam logic [7:0] OP_READ         = 8'h40;

  // outbound opcodes
  localparam logic [7:0] OP_READ_DATA = 8'hD0;
  localparam logic [7:0] OP_ERROR     = 8'hE0;
  localparam logic [7:0] OP_ABORTED   = 8'hAB;

  // read targets
  localparam logic [3:0] TARGET_BINS        = 4'd0;
  localparam logic [3:0] TARGET_CONTOURS    = 4'd1;
  localparam logic [3:0] TARGET_LANE_STATUS = 4'd2;
  localparam logic [3:0] TARGET_LANE_CONFIG = 4'd3;
  localparam logic [3:0] TARGET_GLOBAL      = 4'd4;

  // commands
  localparam logic [7:0] CMD_SNAPSHOT       = 8'h01;
  localparam logic [7:0] CMD_CLEAR_COUNTERS = 8'h02;
  localparam logic [7:0] CMD_START_SWEEP    = 8'h03;
  localparam logic [7:0] CMD_STOP_SWEEP     = 8'h04;
  localparam logic [7:0] CMD_START_FIT      = 8'h05;
  localparam logic [7:0] CMD_RESYNC         = 8'h06;

  localparam logic [3:0] TARGET_COMMAND     = 4'hF;

  // lane word at the pins in cycle t reaches the front's outputs in cycle t + FRONT_LATENCY
  localparam int FRONT_LATENCY = 5;

  // requests a lane stop can hold, and so the outstanding limit of the lane bus
  localparam int STOP_DEPTH = 4;

  // lane bus, one register stage at every lane boundary
  typedef struct packed {
    logic        valid;
    logic        broadcast;
    logic [3:0]  lane;
    logic        write;
    logic [3:0]  target;
    logic [8:0]  address;
    logic [63:0] data;
  } lane_request_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
  } lane_response_t;

  // error codes
  localparam logic [7:0] ERR_OPCODE   = 8'h01;
  localparam logic [7:0] ERR_LENGTH   = 8'h02;
  localparam logic [7:0] ERR_LANE     = 8'h03;
  localparam logic [7:0] ERR_RANGE    = 8'h04;
  localparam logic [7:0] ERR_BUSY     = 8'h05;
  localparam logic [7:0] ERR_REGISTER = 8'h06;
  localparam logic [7:0] ERR_COMMAND  = 8'h07;

endpackage
