module vgc_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // a memory clock pin is about 25 fF; the single-drive gate of
  // vgc_clock_gate gives it an edge slower than the memory's characterization
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
