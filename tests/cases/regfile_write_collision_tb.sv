module regfile_write_collision_tb;
  import vgc_pkg::*;

  localparam int ENTRY_BITS = $clog2(RF_ENTRIES);

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic read_valid = 1'b0;
  logic [LANES-1:0][ENTRY_BITS-1:0] read_entry = '0;
  logic [LANES-1:0][WORD_BITS-1:0] operand;
  logic load_en = 1'b0;
  logic [ENTRY_BITS-1:0] load_entry = '0;
  logic [WORD_BITS-1:0] load_data = '0;
  logic coarse_en = 1'b0;
  logic [ENTRY_BITS-1:0] coarse_entry = '0;
  logic [WORD_BITS-1:0] coarse_data = '0;

  vgc_regfile dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .operand(operand),
    .load_en(load_en),
    .load_entry(load_entry),
    .load_data(load_data),
    .coarse_en(coarse_en),
    .coarse_entry(coarse_entry),
    .coarse_data(coarse_data)
  );

  always #1 clk = ~clk;

  // both write ports on entry 17 for one edge
  task automatic collide();
    @(negedge clk);
    load_en = 1'b1;
    load_entry = ENTRY_BITS'(17);
    load_data = WORD_BITS'(1);
    coarse_en = 1'b1;
    coarse_entry = ENTRY_BITS'(17);
    coarse_data = WORD_BITS'(2);
    @(negedge clk);
    load_en = 1'b0;
    coarse_en = 1'b0;
  endtask

  // the same collision before any reset, after a reset one cycle short of
  // the specified 16, and after a full one
  initial begin
    $display("CASE collision before reset");
    collide();
    repeat (2) @(negedge clk);
    $display("CASE short reset");
    rst = 1'b1;
    repeat (15) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    $display("CASE collision after the short reset");
    collide();
    repeat (2) @(negedge clk);
    $display("CASE reset");
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    $display("CASE collision after reset");
    collide();
    repeat (2) @(negedge clk);
    $display("CASE DONE");
    $finish;
  end

endmodule
