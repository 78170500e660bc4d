module vgc_top
  import vgc_pkg::*;
(
  input  logic core_clk,
  input  logic axil_clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,

  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  output logic [STREAM_BITS-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  input  logic m_axis_tready,

  input  logic [AXIL_ADDR_BITS-1:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_ready_rst;
  logic axil_rst;
  logic axil_ready_rst;

  vgc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .ready_rst(core_ready_rst),
    .rst(core_rst)
  );

  vgc_reset_sync u_axil_reset (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .scan_mode(scan_mode),
    .ready_rst(axil_ready_rst),
    .rst(axil_rst)
  );

  // register bank and window handshake
  logic config_enable;
  logic config_bypass;
  logic config_hold;
  logic [WIDTH_BITS-1:0] config_width;
  logic [HEIGHT_BITS-1:0] config_height;
  logic [GRID_X_BITS-1:0] config_grid_width;
  logic [GRID_Y_BITS-1:0] config_grid_height;
  logic [7:0] config_alpha;
  logic [3:0][THRESHOLD_BITS-1:0] config_threshold;
  logic request;
  logic request_write;
  target_t request_target;
  logic [STORE_ADDR_BITS-1:0] request_index;
  logic [1:0] request_part;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;
  logic [1:0] response;
  logic [31:0] response_rdata;

  logic frame_active;
  logic busy;
  logic map_valid;
  logic overrun;
  logic cut;

  vgc_axil u_axil (
    .clk(axil_clk),
    .rst(axil_rst),
    .ready_rst(axil_ready_rst),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .config_enable(config_enable),
    .config_bypass(config_bypass),
    .config_hold(config_hold),
    .config_width(config_width),
    .config_height(config_height),
    .config_grid_width(config_grid_width),
    .config_grid_height(config_grid_height),
    .config_alpha(config_alpha),
    .config_threshold(config_threshold),
    .status_frame(frame_active),
    .status_busy(busy),
    .status_map_valid(map_valid),
    .status_overrun(overrun),
    .status_cut(cut),
    .core_rst(core_rst),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_part(request_part),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response(response),
    .response_rdata(response_rdata)
  );

  // memory read data
  logic [SMALL_WORD_BITS-1:0] column_rdata;
  logic [SMALL_WORD_BITS-1:0] row_rdata;
  logic [3:0][KERNEL_WORD_BITS-1:0] kernel_rdata;
  logic [WORD_BITS-1:0] level0_rdata;
  logic [WORD_BITS-1:0] pyramid_rdata;
  logic [WORD_BITS-1:0] map_rdata;

  logic sof_now;
  logic start_command;
  logic clear_overrun;
  logic clear_cut;
  logic invalidate_map;
  logic [8:0] window_select;
  logic window_en;
  logic window_we;
  logic [STORE_ADDR_BITS-1:0] window_addr;
  logic [KERNEL_WORD_BITS-1:0] window_wdata;

  vgc_window u_window (
    .clk(core_clk),
    .rst(core_rst),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_part(request_part),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response(response),
    .response_rdata(response_rdata),
    .frame_active(frame_active),
    .sof_now(sof_now),
    .busy(busy),
    .start_command(start_command),
    .clear_overrun(clear_overrun),
    .clear_cut(clear_cut),
    .invalidate_map(invalidate_map),
    .select(window_select),
    .mem_en(window_en),
    .mem_we(window_we),
    .mem_addr(window_addr),
    .mem_wdata(window_wdata),
    .column_rdata(column_rdata),
    .row_rdata(row_rdata),
    .kernel_rdata(kernel_rdata),
    .level0_rdata(level0_rdata),
    .pyramid_rdata(pyramid_rdata),
    .map_rdata(map_rdata)
  );

  // frame and work control
  logic frame_end_now;
  logic close_done;
  logic estimator_start;
  logic estimator_abort;
  logic estimator_busy;
  logic estimator_done;
  logic fill_start;
  logic fill_done;
  logic [WIDTH_BITS-1:0] frame_width;
  logic [HEIGHT_BITS-1:0] frame_height;
  logic [BEAT_X_BITS-1:0] last_beat;
  logic [BEAT_Y_BITS-1:0] last_line;
  logic [GRID_X_BITS-1:0] grid_width;
  logic [GRID_Y_BITS-1:0] grid_height;
  logic [7:0] alpha;
  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold;
  logic work_estimate;
  logic work_fill;
  logic correct_frame;
  logic rowcache_run;

  logic map_hold;

  vgc_control u_control (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .config_enable(config_enable),
    .config_bypass(config_bypass),
    .config_hold(config_hold),
    .config_width(config_width),
    .config_height(config_height),
    .config_grid_width(config_grid_width),
    .config_grid_height(config_grid_height),
    .config_alpha(config_alpha),
    .config_threshold(config_threshold),
    .sof_now(sof_now),
    .frame_end_now(frame_end_now),
    .frame_active(frame_active),
    .start_command(start_command),
    .clear_overrun(clear_overrun),
    .clear_cut(clear_cut),
    .invalidate_map(invalidate_map),
    .close_done(close_done),
    .estimator_start(estimator_start),
    .estimator_abort(estimator_abort),
    .estimator_done(estimator_done),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .last_beat(last_beat),
    .last_line(last_line),
    .grid_width(grid_width),
    .grid_height(grid_height),
    .alpha(alpha),
    .zone_threshold(zone_threshold),
    .work_estimate(work_estimate),
    .work_fill(work_fill),
    .busy(busy),
    .map_valid(map_valid),
    .map_hold(map_hold),
    .correct_frame(correct_frame),
    .rowcache_run(rowcache_run),
    .overrun(overrun),
    .cut(cut)
  );

  // pixel path
  logic accept_allow;
  beat_t beat;

  vgc_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .ready_rst(core_ready_rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .accept_allow(accept_allow),
    .config_enable(config_enable),
    .last_beat(last_beat),
    .last_line(last_line),
    .grid_width(grid_width),
    .sof_now(sof_now),
    .frame_end_now(frame_end_now),
    .frame_active(frame_active),
    .beat(beat)
  );

  logic front_column_en;
  logic front_column_we;
  logic [SMALL_ADDR_BITS-1:0] front_column_addr;
  logic [SMALL_WORD_BITS-1:0] front_column_wdata;
  logic front_level0_en;
  logic [STORE_ADDR_BITS-1:0] front_level0_addr;
  logic [WORD_BITS-1:0] front_level0_wdata;

  vgc_front u_front (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .beat(beat),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .grid_width(grid_width),
    .grid_height(grid_height),
    .close_done(close_done),
    .column_en(front_column_en),
    .column_we(front_column_we),
    .column_addr(front_column_addr),
    .column_wdata(front_column_wdata),
    .column_rdata(column_rdata),
    .level0_en(front_level0_en),
    .level0_addr(front_level0_addr),
    .level0_wdata(front_level0_wdata)
  );

  logic [1:0] pop_count;
  logic [WORD_BITS-1:0] head0;
  logic [WORD_BITS-1:0] head1;
  logic rowcache_row_en;
  logic rowcache_row_we;
  logic [SMALL_ADDR_BITS-1:0] rowcache_row_addr;
  logic [SMALL_WORD_BITS-1:0] rowcache_row_wdata;
  logic rowcache_map_en;
  logic [STORE_ADDR_BITS-1:0] rowcache_map_addr;

  vgc_rowcache u_rowcache (
    .clk(core_clk),
    .rst(core_rst),
    .grid_width(grid_width),
    .grid_height(grid_height),
    .fill_start(fill_start),
    .fill(work_fill),
    .run(rowcache_run),
    .fill_done(fill_done),
    .pop_count(pop_count),
    .head0(head0),
    .head1(head1),
    .row_en(rowcache_row_en),
    .row_we(rowcache_row_we),
    .row_addr(rowcache_row_addr),
    .row_wdata(rowcache_row_wdata),
    .row_rdata(row_rdata),
    .map_en(rowcache_map_en),
    .map_addr(rowcache_map_addr),
    .map_rdata(map_rdata)
  );

  logic corrected_valid;
  logic [STREAM_BITS-1:0] corrected_data;
  logic corrected_last;
  logic corrected_user;

  vgc_correct u_correct (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .beat(beat),
    .correct_frame(correct_frame),
    .pop_count(pop_count),
    .head0(head0),
    .head1(head1),
    .out_valid(corrected_valid),
    .out_data(corrected_data),
    .out_last(corrected_last),
    .out_user(corrected_user)
  );

  vgc_egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(corrected_valid),
    .in_data(corrected_data),
    .in_last(corrected_last),
    .in_user(corrected_user),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .accept_allow(accept_allow)
  );

  // estimate
  logic estimator_level0_en;
  logic [STORE_ADDR_BITS-1:0] estimator_level0_addr;
  logic estimator_pyramid_en;
  logic estimator_pyramid_we;
  logic [STORE_ADDR_BITS-1:0] estimator_pyramid_addr;
  logic [WORD_BITS-1:0] estimator_pyramid_wdata;
  logic estimator_map_en;
  logic estimator_map_we;
  logic [STORE_ADDR_BITS-1:0] estimator_map_addr;
  logic [WORD_BITS-1:0] estimator_map_wdata;
  logic [3:0] estimator_kernel_en;
  logic [KERNEL_ADDR_BITS-1:0] estimator_kernel_addr;

  vgc_estimator u_estimator (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(estimator_start),
    .abort(estimator_abort),
    .busy(estimator_busy),
    .done(estimator_done),
    .grid_width(grid_width),
    .grid_height(grid_height),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .zone_threshold(zone_threshold),
    .alpha(alpha),
    .map_valid(map_valid),
    .map_hold(map_hold),
    .level0_en(estimator_level0_en),
    .level0_addr(estimator_level0_addr),
    .level0_rdata(level0_rdata),
    .pyramid_en(estimator_pyramid_en),
    .pyramid_we(estimator_pyramid_we),
    .pyramid_addr(estimator_pyramid_addr),
    .pyramid_wdata(estimator_pyramid_wdata),
    .pyramid_rdata(pyramid_rdata),
    .map_en(estimator_map_en),
    .map_we(estimator_map_we),
    .map_addr(estimator_map_addr),
    .map_wdata(estimator_map_wdata),
    .map_rdata(map_rdata),
    .kernel_en(estimator_kernel_en),
    .kernel_addr(estimator_kernel_addr),
    .kernel_rdata(kernel_rdata)
  );

  // memory ports: the window while it holds a memory, else the owner of the state
  logic column_en;
  logic column_we;
  logic [SMALL_ADDR_BITS-1:0] column_addr;
  logic [SMALL_WORD_BITS-1:0] column_wdata;

  always_comb begin
    if (window_select[TARGET_COLUMN]) begin
      column_en = window_en;
      column_we = window_we;
      column_addr = window_addr[SMALL_ADDR_BITS-1:0];
      column_wdata = window_wdata[SMALL_WORD_BITS-1:0];
    end else begin
      column_en = front_column_en;
      column_we = front_column_we;
      column_addr = front_column_addr;
      column_wdata = front_column_wdata;
    end
  end

  vgc_sram_128x64 u_column_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .en(column_en),
    .we(column_we),
    .addr(column_addr),
    .wdata(column_wdata),
    .rdata(column_rdata)
  );

  logic row_en;
  logic row_we;
  logic [SMALL_ADDR_BITS-1:0] row_addr;
  logic [SMALL_WORD_BITS-1:0] row_wdata;

  always_comb begin
    if (window_select[TARGET_ROW]) begin
      row_en = window_en;
      row_we = window_we;
      row_addr = window_addr[SMALL_ADDR_BITS-1:0];
      row_wdata = window_wdata[SMALL_WORD_BITS-1:0];
    end else begin
      row_en = rowcache_row_en;
      row_we = rowcache_row_we;
      row_addr = rowcache_row_addr;
      row_wdata = rowcache_row_wdata;
    end
  end

  vgc_sram_128x64 u_row_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .en(row_en),
    .we(row_we),
    .addr(row_addr),
    .wdata(row_wdata),
    .rdata(row_rdata)
  );

  for (genvar l = 0; l < 4; l++) begin : g_kernel
    logic kernel_en;
    logic kernel_we;
    logic [KERNEL_ADDR_BITS-1:0] kernel_addr;

    assign kernel_en = window_select[TARGET_KERNEL0 + l] ? window_en : estimator_kernel_en[l];
    assign kernel_we = window_select[TARGET_KERNEL0 + l] & window_we;
    assign kernel_addr = window_select[TARGET_KERNEL0 + l] ? window_addr[KERNEL_ADDR_BITS-1:0] : estimator_kernel_addr;

    vgc_sram_256x128 u_kernel_memory (
      .clk(core_clk),
      .scan_en(scan_en),
      .en(kernel_en),
      .we(kernel_we),
      .addr(kernel_addr),
      .wdata(window_wdata),
      .rdata(kernel_rdata[l])
    );
  end

  logic level0_en;
  logic level0_we;
  logic [STORE_ADDR_BITS-1:0] level0_addr;
  logic [WORD_BITS-1:0] level0_wdata;

  always_comb begin
    if (window_select[TARGET_LEVEL0]) begin
      level0_en = window_en;
      level0_we = window_we;
      level0_addr = window_addr;
      level0_wdata = window_wdata[WORD_BITS-1:0];
    end else if (work_estimate) begin
      level0_en = estimator_level0_en;
      level0_we = 1'b0;
      level0_addr = estimator_level0_addr;
      level0_wdata = front_level0_wdata;
    end else begin
      level0_en = front_level0_en;
      level0_we = 1'b1;
      level0_addr = front_level0_addr;
      level0_wdata = front_level0_wdata;
    end
  end

  vgc_sram_2048x39 u_level0_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .en(level0_en),
    .we(level0_we),
    .addr(level0_addr),
    .wdata(level0_wdata),
    .rdata(level0_rdata)
  );

  logic pyramid_en;
  logic pyramid_we;
  logic [STORE_ADDR_BITS-1:0] pyramid_addr;
  logic [WORD_BITS-1:0] pyramid_wdata;

  always_comb begin
    if (window_select[TARGET_PYRAMID]) begin
      pyramid_en = window_en;
      pyramid_we = window_we;
      pyramid_addr = window_addr;
      pyramid_wdata = window_wdata[WORD_BITS-1:0];
    end else begin
      pyramid_en = estimator_pyramid_en;
      pyramid_we = estimator_pyramid_we;
      pyramid_addr = estimator_pyramid_addr;
      pyramid_wdata = estimator_pyramid_wdata;
    end
  end

  vgc_sram_2048x39 u_pyramid_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .en(pyramid_en),
    .we(pyramid_we),
    .addr(pyramid_addr),
    .wdata(pyramid_wdata),
    .rdata(pyramid_rdata)
  );

  logic map_en;
  logic map_we;
  logic [STORE_ADDR_BITS-1:0] map_addr;
  logic [WORD_BITS-1:0] map_wdata;

  always_comb begin
    if (window_select[TARGET_MAP]) begin
      map_en = window_en;
      map_we = window_we;
      map_addr = window_addr;
      map_wdata = window_wdata[WORD_BITS-1:0];
    end else if (work_estimate) begin
      map_en = estimator_map_en;
      map_we = estimator_map_we;
      map_addr = estimator_map_addr;
      map_wdata = estimator_map_wdata;
    end else begin
      map_en = rowcache_map_en;
      map_we = 1'b0;
      map_addr = rowcache_map_addr;
      map_wdata = estimator_map_wdata;
    end
  end

  vgc_sram_2048x39 u_map_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .en(map_en),
    .we(map_we),
    .addr(map_addr),
    .wdata(map_wdata),
    .rdata(map_rdata)
  );

endmodule
