module findings_read_past_end (
  input  logic clk,
  input  logic [1:0] select,
  input  logic [2:0][7:0] words,
  output logic [7:0] word
);

  // three words under a two-bit select
  always_ff @(posedge clk) begin
    word <= words[select];
  end

endmodule
