module vgc_ingress
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ready_rst,

  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  input  logic accept_allow,
  input  logic config_enable,
  input  logic [BEAT_X_BITS-1:0] last_beat,
  input  logic [BEAT_Y_BITS-1:0] last_line,
  input  logic [GRID_X_BITS-1:0] grid_width,

  output logic sof_now,
  output logic frame_end_now,
  output logic frame_active,
  output beat_t beat
);

  logic in_valid;
  logic [STREAM_BITS-1:0] in_data;
  logic in_last;
  logic in_user;
  logic ready_sampled;
  logic accepted;

  logic [BEAT_X_BITS-1:0] next_x;
  logic [BEAT_Y_BITS-1:0] next_y;
  logic x_at_end;
  logic y_at_end;
  logic [BEAT_X_BITS-1:0] beat_x;
  logic [BEAT_Y_BITS-1:0] beat_y;
  logic in_frame;
  logic [BEAT_X_BITS:0] from_centre;
  logic [GRID_X_BITS-1:0] segment;
  logic interior;

  // port registers
  always_ff @(posedge clk) begin
    in_valid <= s_axis_tvalid;
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (ready_rst) begin
      s_axis_tready <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      s_axis_tready <= accept_allow;
      ready_sampled <= s_axis_tready;
    end
  end

  assign accepted = in_valid & ready_sampled;
  assign sof_now = accepted & in_user;

  // beat position
  assign x_at_end = next_x == last_beat;
  assign y_at_end = next_y == last_line;
  assign in_frame = in_user ? config_enable : frame_active;
  assign beat_x = in_user ? '0 : next_x;
  assign beat_y = in_user ? '0 : next_y;
  assign frame_end_now = accepted & ~in_user & frame_active & x_at_end & y_at_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      next_x <= '0;
      next_y <= '0;
    end else if (sof_now) begin
      frame_active <= config_enable;
      next_x <= 1;
      next_y <= '0;
    end else if (accepted && frame_active) begin
      if (x_at_end) begin
        next_x <= '0;
        next_y <= next_y + 1'b1;
        frame_active <= ~y_at_end;
      end else begin
        next_x <= next_x + 1'b1;
      end
    end
  end

  // horizontal interpolation segments start at pixel 64 + 128 k
  assign from_centre = {1'b0, beat_x} - (BEAT_X_BITS+1)'(32);
  assign segment = from_centre[BEAT_X_BITS-1:6];
  assign interior = ~from_centre[BEAT_X_BITS] && segment < grid_width - 1'b1;

  // first transport register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat.valid <= 1'b0;
    end else begin
      beat.valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    beat.data <= in_data;
    beat.last <= in_last;
    beat.user <= in_user;
    beat.frame <= in_frame;
    beat.x <= beat_x;
    beat.y <= beat_y;
    beat.line_end <= ~in_user & x_at_end;
    beat.row_end <= ~in_user & ((next_y[6:0] == 7'd127) | y_at_end);
    beat.frame_end <= ~in_user & x_at_end & y_at_end;
    beat.line_start <= beat_x == '0;
    beat.pop <= ~from_centre[BEAT_X_BITS] && from_centre[5:0] == '0 && segment != '0 && segment < grid_width - 1'b1;
    beat.shift <= ~from_centre[BEAT_X_BITS] && from_centre[5:0] == '0 && segment == grid_width - 1'b1;
    beat.interior <= interior;
  end

endmodule
