module vgc_zone
  import vgc_pkg::*;
#(
  localparam int TAG_BITS = 8,
  localparam int OFFSET_BITS = 15,
  localparam int SLICE_BITS = 5,
  localparam int SQUARE_BITS = 2 * OFFSET_BITS,
  localparam int STAGES = 5
)
(
  input  logic clk,
  input  logic rst,

  input  logic request,
  input  logic [TAG_BITS-1:0] request_tag,
  input  logic [1:0] level,
  input  logic [6:0] column,
  input  logic [5:0] row,

  input  logic [WIDTH_BITS-1:0] frame_width,
  input  logic [HEIGHT_BITS-1:0] frame_height,
  input  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,

  output logic result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [2:0] zone
);

  logic [15:0] centre_x;
  logic [15:0] centre_y;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [1:0][OFFSET_BITS-1:0] distance;
  logic [1:0][2:0][OFFSET_BITS+SLICE_BITS-1:0] partial;
  logic [1:0][SQUARE_BITS-1:0] square;
  logic [SQUARE_BITS:0] total;
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0][TAG_BITS-1:0] tag_pipe;
  logic [2:0] count;

  // twice the offsets from the frame centre keep an odd height exact
  assign centre_x = 16'({column, 1'b1}) << (4'd7 + 4'(level));
  assign centre_y = 16'({row, 1'b1}) << (4'd7 + 4'(level));
  assign offset_x = $signed({1'b0, centre_x}) - $signed(17'(frame_width));
  assign offset_y = $signed({1'b0, centre_y}) - $signed(17'(frame_height));

  always_ff @(posedge clk) begin
    if (offset_x < 0) begin
      distance[0] <= OFFSET_BITS'(-offset_x);
    end else begin
      distance[0] <= OFFSET_BITS'(offset_x);
    end
    if (offset_y < 0) begin
      distance[1] <= OFFSET_BITS'(-offset_y);
    end else begin
      distance[1] <= OFFSET_BITS'(offset_y);
    end
  end

  // squares from three partial products, then their sum, each a stage
  for (genvar i = 0; i < 2; i++) begin : g_square
    for (genvar j = 0; j < 3; j++) begin : g_slice
      always_ff @(posedge clk) begin
        partial[i][j] <= distance[i] * distance[i][j*SLICE_BITS +: SLICE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      square[i] <= SQUARE_BITS'(partial[i][0])
                 + (SQUARE_BITS'(partial[i][1]) << SLICE_BITS)
                 + (SQUARE_BITS'(partial[i][2]) << (2 * SLICE_BITS));
    end
  end

  always_ff @(posedge clk) begin
    total <= {1'b0, square[0]} + {1'b0, square[1]};
  end

  // thresholds scaled by four
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (total > (SQUARE_BITS + 1)'({zone_threshold[i], 2'b00})) begin
        count = count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    zone <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[STAGES-2:0], request_tag};
  end

  assign result_valid = valid_pipe[STAGES-1];
  assign result_tag = tag_pipe[STAGES-1];

endmodule
