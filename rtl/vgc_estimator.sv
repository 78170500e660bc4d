module vgc_estimator
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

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
  input  logic map_hold,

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

  localparam int ENTRY_BITS = $clog2(RF_ENTRIES);

  logic clear;
  logic take_config;
  logic config_clk;
  logic [3:0][GRID_X_BITS-1:0] start_width;
  logic [3:0][GRID_Y_BITS-1:0] start_height;
  logic [3:0][GRID_X_BITS-1:0] level_width;
  logic [3:0][GRID_Y_BITS-1:0] level_height;
  logic [WIDTH_BITS-1:0] work_frame_width;
  logic [HEIGHT_BITS-1:0] work_frame_height;
  logic [3:0][THRESHOLD_BITS-1:0] work_threshold;
  logic [7:0] work_alpha;
  logic work_map_valid;

  logic build_start;
  logic build_done;
  logic build_level0_en;
  logic [STORE_ADDR_BITS-1:0] build_level0_addr;
  logic build_pyramid_en;
  logic build_pyramid_we;
  logic [STORE_ADDR_BITS-1:0] build_pyramid_addr;
  logic [WORD_BITS-1:0] build_pyramid_wdata;

  logic read_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] read_entry;
  logic [LANES-1:0][WORD_BITS-1:0] operand;
  logic tap_row;
  logic tap_first;

  logic select_upsample;
  logic [1:0] select_tap;
  logic [LANES-1:0][2:0] lane_zone;
  logic advance;
  logic fill_valid;
  logic [2:0] fill_zone;
  logic [1:0] fill_level;
  logic [LANES-1:0][3*COEF_BITS-1:0] coefficient;

  logic row_start;
  logic [1:0] row_level;
  logic signed [7:0] row_y;
  logic signed [7:0] row_x;
  logic [1:0] row_slot;
  logic loader_level0_en;
  logic [STORE_ADDR_BITS-1:0] loader_level0_addr;
  logic loader_pyramid_en;
  logic loader_pyramid_next;
  logic [STORE_ADDR_BITS-1:0] loader_pyramid_addr;
  logic load_en;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [WORD_BITS-1:0] load_data;

  logic coarse_start;
  logic [1:0] coarse_level;
  logic [6:0] coarse_column;
  logic [5:0] coarse_row;
  logic [1:0] coarse_slot;
  logic capture;
  logic [1:0] capture_level;
  logic [6:0] capture_column;
  logic [5:0] capture_row;
  logic recombine_busy;
  logic recombine_pyramid_en;
  logic recombine_pyramid_we;
  logic [STORE_ADDR_BITS-1:0] recombine_pyramid_addr;
  logic [WORD_BITS-1:0] recombine_pyramid_wdata;
  logic coarse_en;
  logic [ENTRY_BITS-1:0] coarse_entry;
  logic [WORD_BITS-1:0] coarse_data;

  logic [LANES-1:0][1:0][2:0][ACC_BITS-1:0] accumulator;

  // abort acts as a reset of the control state
  assign clear = rst | abort;

  // configuration taken at start, so that no path starts outside the unit
  assign take_config = start & ~busy;

  vgc_clock_gate u_config_gate (
    .clk(clk),
    .enable(take_config),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  assign start_width[0] = grid_width;
  assign start_height[0] = grid_height;
  for (genvar l = 1; l < 4; l++) begin : g_level
    assign start_width[l] = (start_width[l-1] + 1'b1) >> 1;
    assign start_height[l] = (start_height[l-1] + 1'b1) >> 1;
  end

  always_ff @(posedge config_clk) begin
    level_width <= start_width;
    level_height <= start_height;
    work_frame_width <= frame_width;
    work_frame_height <= frame_height;
    work_threshold <= zone_threshold;
    work_alpha <= alpha;
    work_map_valid <= map_valid;
  end

  vgc_sequencer u_sequencer (
    .clk(clk),
    .rst(clear),
    .start(start),
    .busy(busy),
    .done(done),
    .level_width(level_width),
    .level_height(level_height),
    .frame_width(work_frame_width),
    .frame_height(work_frame_height),
    .zone_threshold(work_threshold),
    .build_start(build_start),
    .build_done(build_done),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .tap_row(tap_row),
    .tap_first(tap_first),
    .select_upsample(select_upsample),
    .select_tap(select_tap),
    .lane_zone(lane_zone),
    .advance(advance),
    .fill_valid(fill_valid),
    .fill_zone(fill_zone),
    .fill_level(fill_level),
    .kernel_en(kernel_en),
    .kernel_addr(kernel_addr),
    .row_start(row_start),
    .row_level(row_level),
    .row_y(row_y),
    .row_x(row_x),
    .row_slot(row_slot),
    .coarse_start(coarse_start),
    .coarse_level(coarse_level),
    .coarse_column(coarse_column),
    .coarse_row(coarse_row),
    .coarse_slot(coarse_slot),
    .capture(capture),
    .capture_level(capture_level),
    .capture_column(capture_column),
    .capture_row(capture_row),
    .recombine_busy(recombine_busy)
  );

  vgc_pyramid u_pyramid (
    .clk(clk),
    .rst(clear),
    .start(build_start),
    .done(build_done),
    .level_width(level_width),
    .level_height(level_height),
    .level0_en(build_level0_en),
    .level0_addr(build_level0_addr),
    .level0_rdata(level0_rdata),
    .pyramid_en(build_pyramid_en),
    .pyramid_we(build_pyramid_we),
    .pyramid_addr(build_pyramid_addr),
    .pyramid_wdata(build_pyramid_wdata),
    .pyramid_rdata(pyramid_rdata)
  );

  vgc_loader u_loader (
    .clk(clk),
    .rst(clear),
    .row_start(row_start),
    .row_level(row_level),
    .row_y(row_y),
    .row_x(row_x),
    .row_slot(row_slot),
    .level_width(level_width),
    .level_height(level_height),
    .level0_en(loader_level0_en),
    .level0_addr(loader_level0_addr),
    .level0_rdata(level0_rdata),
    .pyramid_en(loader_pyramid_en),
    .pyramid_next(loader_pyramid_next),
    .pyramid_addr(loader_pyramid_addr),
    .pyramid_rdata(pyramid_rdata),
    .load_en(load_en),
    .load_entry(load_entry),
    .load_data(load_data)
  );

  vgc_regfile u_regfile (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .operand(operand),
    .load_en(load_en),
    .load_entry(load_entry),
    .load_data(load_data),
    .coarse_en(coarse_en),
    .coarse_entry(coarse_entry),
    .coarse_data(coarse_data)
  );

  vgc_coefbuf u_coefbuf (
    .clk(clk),
    .rst(clear),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_zone(fill_zone),
    .fill_level(fill_level),
    .kernel_rdata(kernel_rdata),
    .advance(advance),
    .select_upsample(select_upsample),
    .select_tap(select_tap),
    .lane_zone(lane_zone),
    .coefficient(coefficient)
  );

  // the lanes' pipelines run while the work runs, through a reset or an
  // abort, and for four cycles after it. The sequencer's address and select
  // registers settle one edge after the clear, the operand and coefficient
  // registers one edge later and the two pipeline stages two more. The work
  // ends long after its last tap, so nothing is in flight when busy falls;
  // the lanes' assertions check it
  logic [3:0] clear_tail;
  logic lane_active;

  always_ff @(posedge clk) begin
    clear_tail <= {clear_tail[2:0], clear};
  end

  assign lane_active = busy | clear | (|clear_tail);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vgc_lane u_lane (
      .clk(clk),
      .rst(clear),
      .scan_en(scan_en),
      .active(lane_active),
      .tap_valid(read_valid),
      .tap_row(tap_row),
      .tap_first(tap_first),
      .operand(operand[k]),
      .coefficient(coefficient[k]),
      .accumulator(accumulator[k])
    );
  end

  vgc_recombine u_recombine (
    .clk(clk),
    .rst(clear),
    .scan_en(scan_en),
    .level_width(level_width),
    .level_height(level_height),
    .alpha(work_alpha),
    .map_valid(work_map_valid),
    .map_hold(map_hold),
    .coarse_start(coarse_start),
    .coarse_level(coarse_level),
    .coarse_column(coarse_column),
    .coarse_row(coarse_row),
    .coarse_slot(coarse_slot),
    .capture(capture),
    .capture_level(capture_level),
    .capture_column(capture_column),
    .capture_row(capture_row),
    .accumulator(accumulator),
    .busy(recombine_busy),
    .loader_pyramid_next(loader_pyramid_next),
    .pyramid_en(recombine_pyramid_en),
    .pyramid_we(recombine_pyramid_we),
    .pyramid_addr(recombine_pyramid_addr),
    .pyramid_wdata(recombine_pyramid_wdata),
    .pyramid_rdata(pyramid_rdata),
    .map_en(map_en),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_rdata(map_rdata),
    .coarse_en(coarse_en),
    .coarse_entry(coarse_entry),
    .coarse_data(coarse_data)
  );

  // memory ports: the users of each port never meet in one cycle
  assign level0_en = build_level0_en | loader_level0_en;
  assign level0_addr = build_level0_en ? build_level0_addr : loader_level0_addr;

  assign pyramid_en = build_pyramid_en | loader_pyramid_en | recombine_pyramid_en;
  assign pyramid_we = build_pyramid_we | recombine_pyramid_we;

  always_comb begin
    if (build_pyramid_en) begin
      pyramid_addr = build_pyramid_addr;
      pyramid_wdata = build_pyramid_wdata;
    end else if (loader_pyramid_en) begin
      pyramid_addr = loader_pyramid_addr;
      pyramid_wdata = recombine_pyramid_wdata;
    end else begin
      pyramid_addr = recombine_pyramid_addr;
      pyramid_wdata = recombine_pyramid_wdata;
    end
  end

  // the assertions hold once a reset of the specified 16 cycles has been
  // seen, since a random start state can hold any request before it. The
  // count and flag start low by their initial values, and only the
  // assertions read them
  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_count = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else if (reset_count != 5'(RESET_CYCLES)) begin
      reset_count <= reset_count + 5'd1;
    end
    if (rst && reset_count == 5'(RESET_CYCLES - 1)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !clear) begin
      assert (!(loader_pyramid_en && recombine_pyramid_en));
      assert (!(build_pyramid_en && (loader_pyramid_en || recombine_pyramid_en)));
      assert (!(build_level0_en && loader_level0_en));
    end
  end

endmodule
