module vgc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic ready_rst,
  output logic rst
);

  logic meta;
  logic stable;
  logic logic_rst;
  logic ready_hold;

  // assertion and release both pass the two stages, so no register sees
  // its reset input change between edges
  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
    logic_rst <= ~stable;
  end

  // ready outputs clear one edge before the logic and return one edge after it
  always_ff @(posedge clk) begin
    ready_hold <= ~meta | ~stable | logic_rst;
  end

  assign ready_rst = scan_mode ? ~rst_n : ready_hold;
  assign rst = scan_mode ? ~rst_n : logic_rst;

endmodule
