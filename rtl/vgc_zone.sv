module vgc_zone
  import vgc_pkg::*;
#(
  localparam int OFFSET_BITS = 15,
  localparam int SQUARE_BITS = 2 * OFFSET_BITS
)
(
  input  logic clk,
  input  logic rst,

  input  logic request,
  input  logic [1:0] level,
  input  logic [6:0] column,
  input  logic [5:0] row,

  input  logic [WIDTH_BITS-1:0] frame_width,
  input  logic [HEIGHT_BITS-1:0] frame_height,
  input  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,

  output logic result_valid,
  output logic [2:0] zone
);

  logic [15:0] centre_x;
  logic [15:0] centre_y;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [OFFSET_BITS-1:0] distance_x;
  logic [OFFSET_BITS-1:0] distance_y;
  logic [SQUARE_BITS-1:0] square_x;
  logic [SQUARE_BITS-1:0] square_y;
  logic [SQUARE_BITS:0] distance;
  logic [2:0] valid_pipe;
  logic [2:0] count;

  // twice the offsets from the frame centre keep an odd height exact
  assign centre_x = 16'({column, 1'b1}) << (4'd7 + 4'(level));
  assign centre_y = 16'({row, 1'b1}) << (4'd7 + 4'(level));
  assign offset_x = $signed({1'b0, centre_x}) - $signed(17'(frame_width));
  assign offset_y = $signed({1'b0, centre_y}) - $signed(17'(frame_height));

  always_ff @(posedge clk) begin
    if (offset_x < 0) begin
      distance_x <= OFFSET_BITS'(-offset_x);
    end else begin
      distance_x <= OFFSET_BITS'(offset_x);
    end
    if (offset_y < 0) begin
      distance_y <= OFFSET_BITS'(-offset_y);
    end else begin
      distance_y <= OFFSET_BITS'(offset_y);
    end
  end

  // squares, then their sum, each a stage
  always_ff @(posedge clk) begin
    square_x <= distance_x * distance_x;
    square_y <= distance_y * distance_y;
    distance <= {1'b0, square_x} + {1'b0, square_y};
  end

  // thresholds scaled by four
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (distance > (SQUARE_BITS + 1)'({zone_threshold[i], 2'b00})) begin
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
      result_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], request};
      result_valid <= valid_pipe[2];
    end
  end

endmodule
