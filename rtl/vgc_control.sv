module vgc_control
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic config_enable,
  input  logic config_bypass,
  input  logic config_hold,
  input  logic [WIDTH_BITS-1:0] config_width,
  input  logic [HEIGHT_BITS-1:0] config_height,
  input  logic [GRID_X_BITS-1:0] config_grid_width,
  input  logic [GRID_Y_BITS-1:0] config_grid_height,
  input  logic [7:0] config_alpha,
  input  logic [3:0][THRESHOLD_BITS-1:0] config_threshold,

  input  logic sof_now,
  input  logic frame_end_now,
  input  logic frame_active,

  input  logic start_command,
  input  logic clear_overrun,
  input  logic clear_cut,
  input  logic invalidate_map,

  input  logic close_done,
  output logic estimator_start,
  output logic estimator_abort,
  input  logic estimator_done,
  output logic fill_start,
  input  logic fill_done,

  output logic [WIDTH_BITS-1:0] frame_width,
  output logic [HEIGHT_BITS-1:0] frame_height,
  output logic [BEAT_X_BITS-1:0] last_beat,
  output logic [BEAT_Y_BITS-1:0] last_line,
  output logic [GRID_X_BITS-1:0] grid_width,
  output logic [GRID_Y_BITS-1:0] grid_height,
  output logic [7:0] alpha,
  output logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,

  output logic work_estimate,
  output logic work_fill,
  output logic busy,
  output logic map_valid,
  output logic map_hold,
  output logic correct_frame,
  output logic rowcache_run,
  output logic overrun,
  output logic cut
);

  typedef enum logic [1:0] {
    IDLE,
    CLOSE,
    ESTIMATE,
    FILL
  } phase_t;

  phase_t phase;
  logic [GRID_X_BITS-1:0] map_grid_width;
  logic [GRID_Y_BITS-1:0] map_grid_height;
  logic same_grid;
  logic frame_keeps_map;
  logic take_shadow;

  assign same_grid = config_grid_width == map_grid_width && config_grid_height == map_grid_height;
  // a start command meeting the beat is a work that the beat stops
  assign frame_keeps_map = map_valid & ~invalidate_map & ~start_command & ~busy & ~frame_active & config_enable & same_grid;
  assign take_shadow = sof_now | start_command;

  assign busy = phase != IDLE;
  assign work_estimate = phase == ESTIMATE;
  assign work_fill = phase == FILL;
  assign rowcache_run = frame_active & correct_frame;

  // shadow configuration, on a clock gated by its load so that the
  // start-of-frame beat reaches one gate rather than every bit
  logic shadow_clk;

  vgc_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(take_shadow | rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      frame_width <= MAX_FRAME_WIDTH;
      frame_height <= MAX_FRAME_HEIGHT;
      last_beat <= MAX_FRAME_WIDTH[WIDTH_BITS-1:1] - 1'b1;
      last_line <= MAX_FRAME_HEIGHT - 1'b1;
      grid_width <= MAX_GRID_WIDTH;
      grid_height <= MAX_GRID_HEIGHT;
      alpha <= 8'd16;
      zone_threshold <= '1;
    end else begin
      frame_width <= config_width;
      frame_height <= config_height;
      last_beat <= config_width[WIDTH_BITS-1:1] - 1'b1;
      last_line <= config_height - 1'b1;
      grid_width <= config_grid_width;
      grid_height <= config_grid_height;
      alpha <= config_alpha;
      zone_threshold <= config_threshold;
    end
  end

  // map hold, loaded with the shadow configuration but on the free clock,
  // so that a spare register on that clock can carry it
  always_ff @(posedge clk) begin
    if (rst) begin
      map_hold <= 1'b0;
    end else if (take_shadow) begin
      map_hold <= config_hold;
    end
  end

  // frame and work state
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      map_valid <= 1'b0;
      map_grid_width <= '0;
      map_grid_height <= '0;
      correct_frame <= 1'b0;
      estimator_start <= 1'b0;
      estimator_abort <= 1'b0;
      fill_start <= 1'b0;
    end else begin
      estimator_start <= 1'b0;
      estimator_abort <= 1'b0;
      fill_start <= 1'b0;
      if (sof_now) begin
        map_valid <= frame_keeps_map;
        correct_frame <= frame_keeps_map & ~config_bypass;
        if (busy) begin
          phase <= IDLE;
          estimator_abort <= 1'b1;
        end
      end else if (start_command) begin
        map_valid <= map_valid & ~invalidate_map & same_grid;
        phase <= ESTIMATE;
        estimator_start <= 1'b1;
      end else begin
        if (invalidate_map) begin
          map_valid <= 1'b0;
        end
        case (phase)
          IDLE: begin
            if (frame_end_now) begin
              phase <= CLOSE;
            end
          end
          CLOSE: begin
            if (close_done) begin
              phase <= ESTIMATE;
              estimator_start <= 1'b1;
            end
          end
          ESTIMATE: begin
            if (estimator_done) begin
              phase <= FILL;
              fill_start <= 1'b1;
            end
          end
          default: begin
            if (fill_done) begin
              phase <= IDLE;
              if (!map_hold) begin
                map_valid <= 1'b1;
                map_grid_width <= grid_width;
                map_grid_height <= grid_height;
              end
            end
          end
        endcase
      end
    end
  end

  // sticky status, set before cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
      cut <= 1'b0;
    end else begin
      overrun <= (sof_now & (busy | start_command)) | (overrun & ~clear_overrun);
      cut <= (sof_now & frame_active) | (cut & ~clear_cut);
    end
  end

endmodule
