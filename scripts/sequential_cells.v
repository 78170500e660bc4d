// register updates are nonblocking, so a flop behind a clock gate or a clock
// buffer still takes its data from before the edge; the kit's table models
// update at once, so with no delays such a flop can take its neighbour's new
// value

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFHQNx3_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;

endmodule
