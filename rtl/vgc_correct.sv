module vgc_correct
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  beat_t beat,
  input  logic correct_frame,

  output logic [1:0] pop_count,
  input  logic [WORD_BITS-1:0] head0,
  input  logic [WORD_BITS-1:0] head1,

  output logic out_valid,
  output logic [STREAM_BITS-1:0] out_data,
  output logic out_last,
  output logic out_user
);

  localparam int DIFF_BITS = VALUE_BITS + 1;
  localparam int TOTAL_BITS = VALUE_BITS + 8;

  // second transport register
  logic t2_valid;
  logic t2_correct;
  logic [STREAM_BITS-1:0] t2_data;
  logic t2_last;
  logic t2_user;
  logic t2_line_start;
  logic t2_pop;
  logic t2_segment_start;
  logic t2_interior;
  logic t2_use;
  logic t2_load;
  logic [1:0] t2_pop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_use <= 1'b0;
      t2_load <= 1'b0;
      t2_pop_count <= '0;
    end else begin
      t2_valid <= beat.valid;
      t2_use <= beat.valid & beat.frame & correct_frame;
      t2_load <= beat.valid & beat.frame & correct_frame & (beat.line_start | beat.pop);
      t2_pop_count <= !(beat.valid && beat.frame && correct_frame) ? 2'd0 : beat.line_start ? 2'd2 : beat.pop ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    t2_correct <= beat.frame & correct_frame;
    t2_data <= beat.data;
    t2_last <= beat.last;
    t2_user <= beat.user;
    t2_line_start <= beat.line_start;
    t2_pop <= beat.pop;
    t2_segment_start <= beat.line_start | beat.pop | beat.shift;
    t2_interior <= beat.interior;
  end

  // block column values for the current segment
  logic [WORD_BITS-1:0] right_value;
  logic [WORD_BITS-1:0] new_left;
  logic [WORD_BITS-1:0] new_right;
  logic [2:0][DIFF_BITS-1:0] new_difference;
  logic [2:0][DIFF_BITS-1:0] difference;

  assign pop_count = t2_pop_count;
  assign new_left = t2_line_start ? head0 : right_value;
  assign new_right = t2_line_start ? head1 : head0;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      new_difference[c] = {1'b0, new_right[VALUE_BITS*c +: VALUE_BITS]} - {1'b0, new_left[VALUE_BITS*c +: VALUE_BITS]};
    end
  end

  // both banks sit on gated clocks, which keeps the late T2 flags off
  // their enables
  logic load_clk;
  logic use_clk;

  vgc_clock_gate u_load_gate (
    .clk(clk),
    .enable(t2_load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  vgc_clock_gate u_use_gate (
    .clk(clk),
    .enable(t2_use),
    .test_enable(scan_en),
    .gated_clk(use_clk)
  );

  always_ff @(posedge load_clk) begin
    right_value <= new_right;
    difference <= new_difference;
  end

  // the weight grows by two pixels a beat across a segment, so the
  // interpolation sum is kept running instead of multiplied out
  logic [2:0][TOTAL_BITS-1:0] running;
  logic [2:0][TOTAL_BITS-1:0] beat_total;
  logic [2:0][TOTAL_BITS-1:0] step;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      beat_total[c] = t2_segment_start ? {1'b0, new_left[VALUE_BITS*c +: VALUE_BITS], 7'd64} : running[c];
      step[c] = !t2_interior ? '0
              : t2_segment_start ? TOTAL_BITS'({{(TOTAL_BITS-DIFF_BITS-1){new_difference[c][DIFF_BITS-1]}}, new_difference[c], 1'b0})
              : TOTAL_BITS'({{(TOTAL_BITS-DIFF_BITS-1){difference[c][DIFF_BITS-1]}}, difference[c], 1'b0});
    end
  end

  always_ff @(posedge use_clk) begin
    for (int c = 0; c < 3; c++) begin
      running[c] <= beat_total[c] + step[c];
    end
  end

  logic c1_valid;
  logic c1_correct;
  logic [STREAM_BITS-1:0] c1_data;
  logic c1_last;
  logic c1_user;
  logic c1_interior;
  logic [2:0][TOTAL_BITS-1:0] c1_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_correct <= t2_correct;
    c1_data <= t2_data;
    c1_last <= t2_last;
    c1_user <= t2_user;
    c1_interior <= t2_interior;
    c1_total <= beat_total;
  end

  // second pixel of the beat, one weight step further
  logic [1:0][2:0][VALUE_BITS-1:0] glare;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [TOTAL_BITS-1:0] second;
      second = c1_total[c] + (c1_interior ? TOTAL_BITS'({{(TOTAL_BITS-DIFF_BITS){difference[c][DIFF_BITS-1]}}, difference[c]}) : '0);
      glare[0][c] = c1_total[c][VALUE_BITS+6:7];
      glare[1][c] = second[VALUE_BITS+6:7];
    end
  end

  logic c2_valid;
  logic c2_correct;
  logic [STREAM_BITS-1:0] c2_data;
  logic c2_last;
  logic c2_user;
  logic [1:0][2:0][VALUE_BITS-1:0] c2_glare;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_correct <= c1_correct;
    c2_data <= c1_data;
    c2_last <= c1_last;
    c2_user <= c1_user;
    c2_glare <= glare;
  end

  // subtraction and clamp
  logic [STREAM_BITS-1:0] corrected;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        logic [PIXEL_BITS:0] remainder;
        remainder = {1'b0, c2_data[PIXEL_BITS*(3*p+c) +: PIXEL_BITS]} - {1'b0, c2_glare[p][c], 3'b000};
        corrected[PIXEL_BITS*(3*p+c) +: PIXEL_BITS] = remainder[PIXEL_BITS] ? '0 : remainder[PIXEL_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= c2_correct ? corrected : c2_data;
    out_last <= c2_last;
    out_user <= c2_user;
  end

endmodule
