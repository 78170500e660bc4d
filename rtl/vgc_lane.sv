module vgc_lane
  import vgc_pkg::*;
#(
  localparam int PRODUCT_BITS = VALUE_BITS + COEF_BITS
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // tap control, in the cycle of the register-file read
  input  logic tap_valid,
  input  logic tap_row,
  input  logic tap_first,

  // operand and coefficient registers, one cycle later
  input  logic [WORD_BITS-1:0] operand,
  input  logic [3*COEF_BITS-1:0] coefficient,

  output logic [1:0][2:0][ACC_BITS-1:0] accumulator
);

  logic operand_valid;
  logic operand_row;
  logic operand_first;
  logic product_valid;
  logic product_row;
  logic product_first;
  logic [2:0][PRODUCT_BITS-1:0] product;

  // control alongside the operand register
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= tap_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_row <= tap_row;
    operand_first <= tap_first;
    product_row <= operand_row;
    product_first <= operand_first;
  end

  // multipliers
  for (genvar c = 0; c < 3; c++) begin : g_multiply
    always_ff @(posedge clk) begin
      product[c] <= operand[c*VALUE_BITS +: VALUE_BITS] * coefficient[c*COEF_BITS +: COEF_BITS];
    end
  end

  // accumulators, one set for each output row
  for (genvar h = 0; h < 2; h++) begin : g_row
    logic row_clk;

    vgc_clock_gate u_gate (
      .clk(clk),
      .enable(product_valid & (product_row == h[0])),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    for (genvar c = 0; c < 3; c++) begin : g_channel
      always_ff @(posedge row_clk) begin
        if (product_first) begin
          accumulator[h][c] <= ACC_BITS'(product[c]);
        end else begin
          accumulator[h][c] <= accumulator[h][c] + ACC_BITS'(product[c]);
        end
      end
    end
  end

endmodule
