module vgc_lane
  import vgc_pkg::*;
#(
  localparam int LOW_BITS = 4,
  localparam int MIDDLE_BITS = 3,
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS - MIDDLE_BITS,
  localparam int PRODUCT_BITS = VALUE_BITS + COEF_BITS
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // high while the work runs, and through a reset
  input  logic active,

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
  logic partial_valid;
  logic partial_row;
  logic partial_first;
  logic product_valid;
  logic product_row;
  logic [2:0] product_first;
  logic [2:0][VALUE_BITS+LOW_BITS-1:0] low_product;
  logic [2:0][VALUE_BITS+MIDDLE_BITS-1:0] middle_product;
  logic [2:0][VALUE_BITS+HIGH_BITS-1:0] high_product;
  logic [2:0][PRODUCT_BITS-1:0] product;
  logic pipeline_clk;

  // the multiplier pipeline is clocked only while the work runs; outside it
  // its inputs hold, so every register already holds its next value
  vgc_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // control alongside the data
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= tap_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  // taken only with valid data, since the sequencer's tap flags move while
  // the work is idle. The first-tap flag is kept once for each channel,
  // since it selects all 32 accumulator bits
  always_ff @(posedge pipeline_clk) begin
    if (tap_valid) begin
      operand_row <= tap_row;
      operand_first <= tap_first;
    end
    if (operand_valid) begin
      partial_row <= operand_row;
      partial_first <= operand_first;
    end
    if (partial_valid) begin
      product_row <= partial_row;
      product_first <= {3{partial_first}};
    end
  end

  // the gate's assertions hold once a reset of the specified 16 cycles has
  // been seen. A random start state can give the synchronizer's output a
  // pulse of a few cycles before the first reset, which leaves the pipeline
  // half cleared. The count and flag start low by their initial values, and
  // only the assertions read them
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
    if (reset_seen && !active) begin
      assert (operand_valid === tap_valid);
      assert (partial_valid === operand_valid);
      assert (product_valid === partial_valid);
      assert (!tap_valid || (operand_row === tap_row && operand_first === tap_first));
      assert (!operand_valid || (partial_row === operand_row && partial_first === operand_first));
      assert (!partial_valid || (product_row === partial_row && product_first === {3{partial_first}}));
    end
  end

  // multipliers in two stages: partial products of three slices of the
  // coefficient, then their sum
  for (genvar c = 0; c < 3; c++) begin : g_multiply
    logic [VALUE_BITS-1:0] value;
    logic [COEF_BITS-1:0] weight;

    assign value = operand[c*VALUE_BITS +: VALUE_BITS];
    assign weight = coefficient[c*COEF_BITS +: COEF_BITS];

    always_ff @(posedge pipeline_clk) begin
      low_product[c] <= value * weight[LOW_BITS-1:0];
      middle_product[c] <= value * weight[LOW_BITS+MIDDLE_BITS-1:LOW_BITS];
      high_product[c] <= value * weight[COEF_BITS-1:LOW_BITS+MIDDLE_BITS];
      product[c] <= PRODUCT_BITS'(low_product[c])
                  + (PRODUCT_BITS'(middle_product[c]) << LOW_BITS)
                  + (PRODUCT_BITS'(high_product[c]) << (LOW_BITS + MIDDLE_BITS));
    end

    // nothing behind the pipeline gate may change while it is closed
    always_ff @(posedge clk) begin
      if (reset_seen && !active) begin
        assert (low_product[c] === value * weight[LOW_BITS-1:0]);
        assert (middle_product[c] === value * weight[LOW_BITS+MIDDLE_BITS-1:LOW_BITS]);
        assert (high_product[c] === value * weight[COEF_BITS-1:LOW_BITS+MIDDLE_BITS]);
        assert (product[c] === PRODUCT_BITS'(low_product[c])
                             + (PRODUCT_BITS'(middle_product[c]) << LOW_BITS)
                             + (PRODUCT_BITS'(high_product[c]) << (LOW_BITS + MIDDLE_BITS)));
      end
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
      logic [ACC_BITS-1:0] base;

      assign base = product_first[c] ? '0 : accumulator[h][c];

      always_ff @(posedge row_clk) begin
        accumulator[h][c] <= base + ACC_BITS'(product[c]);
      end
    end
  end

endmodule
