module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input [10:0] addr_in,
  input we_in,
  input [38:0] wd_in,
  input clk,
  input ce_in
);

  reg [38:0] words [0:2047];

  // read data is defined only after an edge that reads
  always @(posedge clk) begin
    if (ce_in && we_in)
      words[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= words[addr_in];
    else
      rd_out <= {39{1'bx}};
  end

endmodule
