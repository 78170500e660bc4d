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

  // assertion and release both pass the two stages, so no register sees
  // its reset input change between edges
  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
    logic_rst <= ~stable;
  end

  // ready outputs clear one edge before the logic and return one edge after it
  assign ready_rst = scan_mode ? ~rst_n : (~stable | logic_rst);
  assign rst = scan_mode ? ~rst_n : logic_rst;

endmodule
