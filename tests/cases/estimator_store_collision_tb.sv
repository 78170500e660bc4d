module estimator_store_collision_tb;
  import vgc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b0;

  vgc_estimator dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(1'b0),
    .abort(1'b0),
    .busy(),
    .done(),
    .grid_width('0),
    .grid_height('0),
    .frame_width('0),
    .frame_height('0),
    .zone_threshold('0),
    .alpha('0),
    .map_valid(1'b0),
    .map_hold(1'b0),
    .level0_en(),
    .level0_addr(),
    .level0_rdata('0),
    .pyramid_en(),
    .pyramid_we(),
    .pyramid_addr(),
    .pyramid_wdata(),
    .pyramid_rdata('0),
    .map_en(),
    .map_we(),
    .map_addr(),
    .map_wdata(),
    .map_rdata('0),
    .kernel_en(),
    .kernel_addr(),
    .kernel_rdata('0)
  );

  always #1 clk = ~clk;

  // the units' store requests are internal, so each pair that the estimator
  // and the recombination unit must never see together is forced for one edge
  task automatic collide();
    @(negedge clk);
    force dut.loader_pyramid_en = 1'b1;
    force dut.recombine_pyramid_en = 1'b1;
    @(negedge clk);
    release dut.loader_pyramid_en;
    release dut.recombine_pyramid_en;
    force dut.build_pyramid_en = 1'b1;
    force dut.loader_pyramid_en = 1'b1;
    @(negedge clk);
    release dut.build_pyramid_en;
    release dut.loader_pyramid_en;
    force dut.build_level0_en = 1'b1;
    force dut.loader_level0_en = 1'b1;
    @(negedge clk);
    release dut.build_level0_en;
    release dut.loader_level0_en;
    force dut.u_recombine.coarse_next = 1'b1;
    force dut.u_recombine.loader_pyramid_next = 1'b1;
    @(negedge clk);
    release dut.u_recombine.coarse_next;
    release dut.u_recombine.loader_pyramid_next;
    repeat (2) @(negedge clk);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // the same collisions after a reset one cycle short of the specified 16,
  // which must not arm the assertions, and after a full one
  initial begin
    $display("CASE short reset");
    reset_for(15);
    $display("CASE collisions after the short reset");
    collide();
    $display("CASE full reset");
    reset_for(16);
    $display("CASE collisions after the full reset");
    collide();
    $display("CASE DONE");
    $finish;
  end

endmodule
