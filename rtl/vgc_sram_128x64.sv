module vgc_sram_128x64
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic en,
  input  logic we,
  input  logic [SMALL_ADDR_BITS-1:0] addr,
  input  logic [SMALL_WORD_BITS-1:0] wdata,
  output logic [SMALL_WORD_BITS-1:0] rdata
);

  logic [SMALL_WORD_BITS-1:0] macro_rdata;
  logic read_pending;
  logic macro_clk;
  logic read_clk;

  // clocked only on a cycle that reads or writes it
  vgc_memory_clock_gate u_clock_gate (
    .clk(clk),
    .enable(en),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(en)
  );

  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  // read data taken on the cycle after a read alone
  vgc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
