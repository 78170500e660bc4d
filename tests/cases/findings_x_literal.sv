module findings_x_literal (
  input  logic clk,
  input  logic [1:0] select,
  input  logic [7:0] value,
  output logic [7:0] word
);

  always_ff @(posedge clk) begin
    case (select)
      2'd0: word <= value;
      2'd1: word <= ~value;
      default: word <= 'x;
    endcase
  end

endmodule
