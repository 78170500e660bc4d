module vgc_sram_2048x39
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic en,
  input  logic we,
  input  logic [STORE_ADDR_BITS-1:0] addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  localparam int BANK_WORD_BITS = 64;

  // bank select by the top address bit
  logic bank;
  logic [STORE_ADDR_BITS-2:0] bank_addr;
  logic [BANK_WORD_BITS-1:0] bank_wdata;
  logic bank0_enable;
  logic bank1_enable;

  assign bank = addr[STORE_ADDR_BITS-1];
  assign bank_addr = addr[STORE_ADDR_BITS-2:0];
  assign bank_wdata = BANK_WORD_BITS'(wdata);
  assign bank0_enable = en & ~bank;
  assign bank1_enable = en & bank;

  // lower bank
  logic bank0_clk;
  logic [BANK_WORD_BITS-1:0] bank0_rdata;

  vgc_memory_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(bank0_enable),
    .test_enable(scan_en),
    .gated_clk(bank0_clk)
  );

  fakeram_256x64 u_bank0 (
    .rd_out(bank0_rdata),
    .addr_in(bank_addr),
    .we_in(we),
    .wd_in(bank_wdata),
    .clk(bank0_clk),
    .ce_in(bank0_enable)
  );

  // upper bank
  logic bank1_clk;
  logic [BANK_WORD_BITS-1:0] bank1_rdata;

  vgc_memory_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(bank1_enable),
    .test_enable(scan_en),
    .gated_clk(bank1_clk)
  );

  fakeram_256x64 u_bank1 (
    .rd_out(bank1_rdata),
    .addr_in(bank_addr),
    .we_in(we),
    .wd_in(bank_wdata),
    .clk(bank1_clk),
    .ce_in(bank1_enable)
  );

  // read data of the bank read, taken on the cycle after a read alone
  logic read_pending;
  logic read_bank;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    read_bank <= bank;
  end

  vgc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_bank ? bank1_rdata[WORD_BITS-1:0] : bank0_rdata[WORD_BITS-1:0];
  end

endmodule
