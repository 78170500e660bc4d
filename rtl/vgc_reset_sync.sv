module vgc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic ready_rst,
  output logic rst
);

  logic meta;
  logic stable;
  logic stable_delayed;
  logic logic_rst;
  logic ready_hold;

  // assertion and release both pass the two stages, so no register sees
  // its reset input change between edges
  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
    stable_delayed <= stable;
  end

  // the test bypass selects the port at the D inputs of the two reset
  // registers, so in functional mode the raw reset reaches nothing past the
  // first stage and both resets leave this block straight from registers.
  // The port's term is a kept net behind scan_mode, since a mux mapped with
  // its consensus term leaves the port a structural path to the registers
  (* keep *) logic bypass_rst;

  assign bypass_rst = scan_mode & ~rst_n;

  always_ff @(posedge clk) begin
    logic_rst <= bypass_rst | (~scan_mode & ~stable_delayed);
  end

  // ready outputs clear one edge before the logic and return one edge after it
  always_ff @(posedge clk) begin
    ready_hold <= bypass_rst | (~scan_mode & (~stable | logic_rst));
  end

  assign ready_rst = ready_hold;
  assign rst = logic_rst;

endmodule
