module vgc_access_count #(
  parameter string KIND = "access"
) (
  input logic clk,
  input logic active
);

  longint unsigned cycles = 0;
  longint unsigned active_cycles = 0;

  // an unknown enable is not counted
  always @(posedge clk) begin
    cycles++;
    if (active === 1'b1)
      active_cycles++;
  end

  final
    $display("COUNT %s %m %0d of %0d", KIND, active_cycles, cycles);

endmodule

bind vgc_sram_2048x39 vgc_access_count #(.KIND("access")) u_access_count (.clk(clk), .active(en));
bind vgc_sram_256x128 vgc_access_count #(.KIND("access")) u_access_count (.clk(clk), .active(en));
bind vgc_sram_128x64 vgc_access_count #(.KIND("access")) u_access_count (.clk(clk), .active(en));
bind vgc_sram_2048x39 vgc_access_count #(.KIND("read")) u_read_count (.clk(clk), .active(en & ~we));
bind vgc_sram_256x128 vgc_access_count #(.KIND("read")) u_read_count (.clk(clk), .active(en & ~we));
bind vgc_sram_128x64 vgc_access_count #(.KIND("read")) u_read_count (.clk(clk), .active(en & ~we));
bind vgc_estimator vgc_access_count #(.KIND("busy")) u_busy_count (.clk(clk), .active(busy));
bind vgc_top vgc_access_count #(.KIND("beat")) u_beat_count (.clk(core_clk), .active(s_axis_tvalid & s_axis_tready));
