module lane_gate_change_tb;
  import vgc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic active = 1'b0;
  logic tap_valid = 1'b0;
  logic tap_row = 1'b0;
  logic tap_first = 1'b0;
  logic [WORD_BITS-1:0] operand = '0;
  logic [3*COEF_BITS-1:0] coefficient = '0;
  logic [1:0][2:0][ACC_BITS-1:0] accumulator;

  vgc_lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .active(active),
    .tap_valid(tap_valid),
    .tap_row(tap_row),
    .tap_first(tap_first),
    .operand(operand),
    .coefficient(coefficient),
    .accumulator(accumulator)
  );

  always #1 clk = ~clk;

  // a reset of the given length with the gate open, then the gate open with
  // steady inputs until the pipeline has settled, then the gate closed
  task automatic reset_and_close(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    active = 1'b1;
    tap_valid = 1'b0;
    operand = WORD_BITS'(39'h12_3456_789A);
    coefficient = 30'h1234_5678;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    active = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // the tap flag and the operand change while the gate is closed
  task automatic change_behind_gate();
    @(negedge clk);
    tap_valid = 1'b1;
    operand = WORD_BITS'(39'h7F_EDCB_A987);
    repeat (2) @(negedge clk);
    tap_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // the same change after a reset one cycle short of the specified length,
  // which must not arm the assertions, and after one of the full length
  initial begin
    $display("CASE reset of 15 cycles");
    reset_and_close(15);
    $display("CASE change after the short reset");
    change_behind_gate();
    $display("CASE reset of 16 cycles");
    reset_and_close(16);
    $display("CASE change after the full reset");
    change_behind_gate();
    $display("CASE DONE");
    $finish;
  end

endmodule
