package vgc_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int ROW_ENTRIES = 12 + LANES;
  localparam int RF_ENTRIES = 3 * ROW_ENTRIES;

  // widths
  localparam int PIXEL_BITS = 16;
  localparam int VALUE_BITS = 13;
  localparam int WORD_BITS = 3 * VALUE_BITS;
  localparam int COEF_BITS = 10;
  localparam int ACC_BITS = 32;
  localparam int SUM_BITS = 30;
  localparam int THRESHOLD_BITS = 25;
  localparam int WIDTH_BITS = 13;
  localparam int HEIGHT_BITS = 13;
  localparam int GRID_X_BITS = 6;
  localparam int GRID_Y_BITS = 6;
  localparam int AXIL_ADDR_BITS = 17;

  // memory sizes
  localparam int STORE_ADDR_BITS = 11;
  localparam int STORE_WORDS = 2048;
  localparam int KERNEL_ADDR_BITS = 8;
  localparam int KERNEL_WORD_BITS = 128;
  localparam int SMALL_ADDR_BITS = 7;
  localparam int SMALL_WORD_BITS = 64;

  // largest frame and its grid
  localparam logic [12:0] MAX_FRAME_WIDTH = 13'd7680;
  localparam logic [12:0] MAX_FRAME_HEIGHT = 13'd4320;
  localparam logic [5:0] MAX_GRID_WIDTH = 6'd60;
  localparam logic [5:0] MAX_GRID_HEIGHT = 6'd34;

  // pyramid store layout
  localparam logic [10:0] LEVEL1_BASE = 11'd0;
  localparam logic [10:0] LEVEL2_BASE = 11'd510;
  localparam logic [10:0] LEVEL3_BASE = 11'd645;
  localparam logic [10:0] SUM1_BASE = 11'd685;
  localparam logic [10:0] SUM2_BASE = 11'd1195;
  localparam logic [10:0] SUM3_BASE = 11'd1330;

  // kernel memory layout
  localparam int ZONES = 5;
  localparam int ZONE_WORDS = 43;
  localparam int TAPS = 169;

  // upsample weights in 1024ths
  localparam int UP_NEAR = 576;
  localparam int UP_SIDE = 192;
  localparam int UP_FAR = 64;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5647_4303;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_START = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h014;
  localparam logic [11:0] REG_ALPHA = 12'h018;
  localparam logic [11:0] REG_THRESHOLD0 = 12'h020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // store word layout: R in bits 12:0, G in 25:13, B in 38:26
  localparam int R_LSB = 0;
  localparam int G_LSB = VALUE_BITS;
  localparam int B_LSB = 2 * VALUE_BITS;

  // grids are stored row by row with a fixed stride (word = stride * y + x)
  localparam int LEVEL0_STRIDE = 60;
  localparam int LEVEL1_STRIDE = 30;
  localparam int LEVEL2_STRIDE = 15;
  localparam int LEVEL3_STRIDE = 8;
  localparam int MAP_STRIDE = LEVEL0_STRIDE;

  // row cache: map row r in words 64 (r mod 2) + x
  localparam int ROW_SLOT_WORDS = 64;

  // window targets
  typedef enum logic [3:0] {
    TARGET_COLUMN  = 4'd0,
    TARGET_ROW     = 4'd1,
    TARGET_KERNEL0 = 4'd2,
    TARGET_KERNEL1 = 4'd3,
    TARGET_KERNEL2 = 4'd4,
    TARGET_KERNEL3 = 4'd5,
    TARGET_LEVEL0  = 4'd6,
    TARGET_PYRAMID = 4'd7,
    TARGET_MAP     = 4'd8,
    TARGET_START   = 4'd9,
    TARGET_STATUS  = 4'd10
  } target_t;

  // annotated beat between the ingress and the consumers
  localparam int BEAT_X_BITS = 12;
  localparam int BEAT_Y_BITS = 13;
  localparam int STREAM_BITS = 6 * PIXEL_BITS;

  typedef struct packed {
    logic valid;
    logic [STREAM_BITS-1:0] data;
    logic last;
    logic user;
    logic frame;
    logic [BEAT_X_BITS-1:0] x;
    logic [BEAT_Y_BITS-1:0] y;
    logic line_end;
    logic row_end;
    logic frame_end;
    logic line_start;
    logic pop;
    logic shift;
    logic interior;
  } beat_t;

endpackage
