module vgc_divider #(
  parameter int DIVIDEND_BITS = 30,
  parameter int DIVISOR_BITS = 18,
  parameter int QUOTIENT_BITS = 13
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0] divisor,
  output logic done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // the quotient must fit: dividend < divisor << QUOTIENT_BITS
  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0] held_divisor;
  logic [QUOTIENT_BITS-1:0] pending_bits;
  logic [$clog2(QUOTIENT_BITS+1)-1:0] steps;
  logic running;
  logic [DIVISOR_BITS:0] trial;
  logic fits;

  assign trial = {remainder, pending_bits[QUOTIENT_BITS-1]};
  assign fits = trial >= {1'b0, held_divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && steps == 1;
      if (start) begin
        running <= 1'b1;
      end else if (running && steps == 1) begin
        running <= 1'b0;
      end
    end
  end

  // restoring division, one quotient bit a cycle, shifted in where the
  // dividend's low bits shift out
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_BITS'(dividend >> QUOTIENT_BITS);
      pending_bits <= dividend[QUOTIENT_BITS-1:0];
      held_divisor <= divisor;
      steps <= ($clog2(QUOTIENT_BITS+1))'(QUOTIENT_BITS);
    end else if (running) begin
      remainder <= fits ? DIVISOR_BITS'(trial - {1'b0, held_divisor}) : trial[DIVISOR_BITS-1:0];
      pending_bits <= {pending_bits[QUOTIENT_BITS-2:0], fits};
      steps <= steps - 1'b1;
    end
  end

  assign quotient = pending_bits;

endmodule
