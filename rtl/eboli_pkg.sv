package eboli_pkg;

  // sizing
  localparam int D = 56;
  localparam int TILES = D / 8;
  localparam int WIDTH = 256;
  localparam int MAX_CELL_ROWS = 480;
  localparam int BANDS = 12;

  // slot latencies between the streams
  localparam int LAT_CENSUS = 2;
  localparam int LAT_MATCH = 16;

  // register defaults
  localparam logic [7:0] P1_RESET = 8'd8;
  localparam logic [7:0] P2_RESET = 8'd96;
  localparam logic [7:0] P2_MAX = 8'd231;
  localparam logic [5:0] UNIQ_RESET = 6'd4;
  localparam logic [8:0] HEIGHT_RESET = 9'd480;
  localparam logic [2:0] FEATHER_RESET = 3'd3;
  localparam logic [2:0] RAMP_RESET = 3'd6;
  localparam logic [1:0] GSHIFT_RESET = 2'd2;

  typedef struct packed {
    logic [7:0] p1;
    logic [7:0] p2;
    logic [5:0] uniq;
    logic [8:0] height;
    logic [2:0] feather;
    logic [2:0] ramp;
    logic [1:0] gshift;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    p1: P1_RESET,
    p2: P2_RESET,
    uniq: UNIQ_RESET,
    height: HEIGHT_RESET,
    feather: FEATHER_RESET,
    ramp: RAMP_RESET,
    gshift: GSHIFT_RESET
  };

  // commit payload: settings and the error clear
  typedef struct packed {
    cfg_t cfg;
    logic clear;
  } commit_t;

  // status snapshot carried to the register side
  typedef struct packed {
    logic [15:0] frame_count;
    logic [3:0] band;
    logic in_band;
    logic err_frame;
    logic err_band;
  } status_t;

  // pixel tag carried with every stream
  typedef struct packed {
    logic valid;
    logic frame;
    logic first;
    logic last;
    logic [3:0] band;
    logic [11:0] y;
    logic [7:0] x;
  } tag_t;

endpackage
