module loader_row_overlap_tb;
  import vgc_pkg::*;

  localparam int ENTRY_BITS = $clog2(RF_ENTRIES);

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic row_start = 1'b0;
  logic [3:0][GRID_X_BITS-1:0] level_width;
  logic [3:0][GRID_Y_BITS-1:0] level_height;
  logic level0_en;
  logic [STORE_ADDR_BITS-1:0] level0_addr;
  logic pyramid_en;
  logic pyramid_next;
  logic [STORE_ADDR_BITS-1:0] pyramid_addr;
  logic load_en;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [WORD_BITS-1:0] load_data;

  assign level_width = {4{GRID_X_BITS'(8)}};
  assign level_height = {4{GRID_Y_BITS'(8)}};

  vgc_loader dut (
    .clk(clk),
    .rst(rst),
    .row_start(row_start),
    .row_level(2'd0),
    .row_y(8'sd2),
    .row_x(8'sd0),
    .row_slot(2'd1),
    .level_width(level_width),
    .level_height(level_height),
    .level0_en(level0_en),
    .level0_addr(level0_addr),
    .level0_rdata('0),
    .pyramid_en(pyramid_en),
    .pyramid_next(pyramid_next),
    .pyramid_addr(pyramid_addr),
    .pyramid_rdata('0),
    .load_en(load_en),
    .load_entry(load_entry),
    .load_data(load_data)
  );

  always #1 clk = ~clk;

  // a second row request three cycles into the first
  task automatic overlap();
    @(negedge clk);
    row_start = 1'b1;
    @(negedge clk);
    row_start = 1'b0;
    repeat (2) @(negedge clk);
    row_start = 1'b1;
    @(negedge clk);
    row_start = 1'b0;
    repeat (ROW_ENTRIES + 4) @(negedge clk);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // the same overlap after a reset one cycle short of the specified 16, which
  // must not arm the assertion, and after a full one
  initial begin
    $display("CASE short reset");
    reset_for(15);
    $display("CASE overlap after the short reset");
    overlap();
    $display("CASE full reset");
    reset_for(16);
    $display("CASE overlap after the full reset");
    overlap();
    $display("CASE DONE");
    $finish;
  end

endmodule
