module vgc_estimator
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // work control
  input  logic start,
  input  logic abort,
  output logic busy,
  output logic done,

  // shadow configuration, stable while busy
  input  logic [GRID_X_BITS-1:0] grid_width,
  input  logic [GRID_Y_BITS-1:0] grid_height,
  input  logic [WIDTH_BITS-1:0] frame_width,
  input  logic [HEIGHT_BITS-1:0] frame_height,
  input  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,
  input  logic [7:0] alpha,
  input  logic map_valid,

  // level-0 store, read only
  output logic level0_en,
  output logic [STORE_ADDR_BITS-1:0] level0_addr,
  input  logic [WORD_BITS-1:0] level0_rdata,

  // pyramid store
  output logic pyramid_en,
  output logic pyramid_we,
  output logic [STORE_ADDR_BITS-1:0] pyramid_addr,
  output logic [WORD_BITS-1:0] pyramid_wdata,
  input  logic [WORD_BITS-1:0] pyramid_rdata,

  // glare map
  output logic map_en,
  output logic map_we,
  output logic [STORE_ADDR_BITS-1:0] map_addr,
  output logic [WORD_BITS-1:0] map_wdata,
  input  logic [WORD_BITS-1:0] map_rdata,

  // kernel memories, read only
  output logic [3:0] kernel_en,
  output logic [KERNEL_ADDR_BITS-1:0] kernel_addr,
  input  logic [3:0][KERNEL_WORD_BITS-1:0] kernel_rdata
);

endmodule
