module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] words [0:255];

  // read data is defined only after an edge that reads
  always @(posedge clk) begin
    if (ce_in && we_in)
      words[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= words[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
