module vgc_coefbuf
  import vgc_pkg::*;
#(
  localparam int TAP_BITS = 3 * COEF_BITS
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // kernel reads, in the cycle the memory takes them
  input  logic fill_valid,
  input  logic [2:0] fill_zone,
  input  logic [1:0] fill_level,
  input  logic [3:0][KERNEL_WORD_BITS-1:0] kernel_rdata,

  // next words become current at the end of a word
  input  logic advance,

  // selection, in the cycle of the register-file read
  input  logic select_upsample,
  input  logic [1:0] select_tap,
  input  logic [LANES-1:0][2:0] lane_zone,

  output logic [LANES-1:0][TAP_BITS-1:0] coefficient
);

  logic [1:0] fill_valid_pipe;
  logic [1:0][2:0] fill_zone_pipe;
  logic [1:0][1:0] fill_level_pipe;
  logic [KERNEL_WORD_BITS-1:0] fill_word;
  logic [ZONES-1:0][3:0][TAP_BITS-1:0] next_word;
  logic [ZONES-1:0][3:0][TAP_BITS-1:0] current_word;
  logic [7:0][TAP_BITS-1:0] zone_tap;
  logic [COEF_BITS-1:0] weight;

  // read tags follow the two-cycle memory latency
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_pipe <= '0;
    end else begin
      fill_valid_pipe <= {fill_valid_pipe[0], fill_valid};
    end
  end

  always_ff @(posedge clk) begin
    fill_zone_pipe <= {fill_zone_pipe[0], fill_zone};
    fill_level_pipe <= {fill_level_pipe[0], fill_level};
  end

  assign fill_word = kernel_rdata[fill_level_pipe[1]];

  // next and current word of each zone
  for (genvar z = 0; z < ZONES; z++) begin : g_zone
    logic next_clk;
    logic current_clk;

    vgc_clock_gate u_next_gate (
      .clk(clk),
      .enable(fill_valid_pipe[1] & (fill_zone_pipe[1] == 3'(z))),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    vgc_clock_gate u_current_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(current_clk)
    );

    for (genvar t = 0; t < 4; t++) begin : g_tap
      always_ff @(posedge next_clk) begin
        next_word[z][t] <= fill_word[32*t +: TAP_BITS];
      end

      always_ff @(posedge current_clk) begin
        current_word[z][t] <= next_word[z][t];
      end
    end

    assign zone_tap[z] = current_word[z][select_tap];
  end

  for (genvar z = ZONES; z < 8; z++) begin : g_unused_zone
    assign zone_tap[z] = '0;
  end

  // upsample weights
  always_comb begin
    case (select_tap)
      2'd0: weight = COEF_BITS'(UP_NEAR);
      2'd3: weight = COEF_BITS'(UP_FAR);
      default: weight = COEF_BITS'(UP_SIDE);
    endcase
  end

  // lane coefficient registers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (select_upsample) begin
        coefficient[k] <= {weight, weight, weight};
      end else begin
        coefficient[k] <= zone_tap[lane_zone[k]];
      end
    end
  end

endmodule
