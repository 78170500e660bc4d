module vgc_correct
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,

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
  logic t2_shift;
  logic t2_interior;
  logic [6:0] t2_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= beat.valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_correct <= beat.frame & correct_frame;
    t2_data <= beat.data;
    t2_last <= beat.last;
    t2_user <= beat.user;
    t2_line_start <= beat.line_start;
    t2_pop <= beat.pop;
    t2_shift <= beat.shift;
    t2_interior <= beat.interior;
    t2_weight <= beat.weight;
  end

  // block column values for the current segment
  logic use_beat;
  logic [WORD_BITS-1:0] left_value;
  logic [WORD_BITS-1:0] right_value;
  logic [2:0][DIFF_BITS-1:0] difference;
  logic [WORD_BITS-1:0] new_left;
  logic [WORD_BITS-1:0] new_right;

  assign use_beat = t2_valid & t2_correct;
  assign pop_count = !use_beat ? 2'd0 : t2_line_start ? 2'd2 : t2_pop ? 2'd1 : 2'd0;
  assign new_left = t2_line_start ? head0 : right_value;
  assign new_right = t2_line_start ? head1 : head0;

  always_ff @(posedge clk) begin
    if (use_beat && (t2_line_start || t2_pop || t2_shift)) begin
      left_value <= new_left;
    end
    if (use_beat && (t2_line_start || t2_pop)) begin
      right_value <= new_right;
      for (int c = 0; c < 3; c++) begin
        difference[c] <= {1'b0, new_right[VALUE_BITS*c +: VALUE_BITS]} - {1'b0, new_left[VALUE_BITS*c +: VALUE_BITS]};
      end
    end
  end

  logic c1_valid;
  logic c1_correct;
  logic [STREAM_BITS-1:0] c1_data;
  logic c1_last;
  logic c1_user;
  logic c1_interior;
  logic [6:0] c1_weight;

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
    c1_weight <= t2_weight;
  end

  // horizontal interpolation
  logic [1:0][2:0][VALUE_BITS-1:0] glare;
  logic [1:0][6:0] pixel_weight;

  assign pixel_weight[0] = c1_weight;
  assign pixel_weight[1] = {c1_weight[6:1], c1_interior};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [TOTAL_BITS:0] total;
        total = $signed({2'b00, left_value[VALUE_BITS*c +: VALUE_BITS], 7'd64})
              + $signed(difference[c]) * $signed({1'b0, pixel_weight[p]});
        glare[p][c] = total[VALUE_BITS+6:7];
      end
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
