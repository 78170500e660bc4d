module vgc_regfile
  import vgc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(RF_ENTRIES)
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // lane reads, addressed from the sequencer's address registers
  input  logic read_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] read_entry,
  output logic [LANES-1:0][WORD_BITS-1:0] operand,

  // loader port
  input  logic load_en,
  input  logic [ENTRY_BITS-1:0] load_entry,
  input  logic [WORD_BITS-1:0] load_data,

  // recombination port
  input  logic coarse_en,
  input  logic [ENTRY_BITS-1:0] coarse_entry,
  input  logic [WORD_BITS-1:0] coarse_data
);

  logic [RF_ENTRIES-1:0][WORD_BITS-1:0] entry;

  // entries
  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    logic load_hit;
    logic coarse_hit;
    logic entry_clk;
    logic [WORD_BITS-1:0] value;

    assign load_hit = load_en & (load_entry == ENTRY_BITS'(e));
    assign coarse_hit = coarse_en & (coarse_entry == ENTRY_BITS'(e));

    vgc_clock_gate u_gate (
      .clk(clk),
      .enable(load_hit | coarse_hit),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (coarse_hit) begin
        value <= coarse_data;
      end else begin
        value <= load_data;
      end
    end

    assign entry[e] = value;
  end

  // read ports with recombination bypass
  for (genvar k = 0; k < LANES; k++) begin : g_read
    logic bypass;
    logic [WORD_BITS-1:0] selected;

    assign bypass = coarse_en & (coarse_entry == read_entry[k]);

    // one-hot selection reads zero past the last entry
    always_comb begin
      selected = '0;
      for (int e = 0; e < RF_ENTRIES; e++) begin
        if (read_entry[k] == ENTRY_BITS'(e)) begin
          selected = selected | entry[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bypass) begin
        operand[k] <= coarse_data;
      end else begin
        operand[k] <= selected;
      end
    end
  end

  // write ordering guaranteed by the sequencer, judged only after a reset of
  // the specified 16 cycles has been seen. A random start state can hold any
  // request before that, and the reset register itself can start with a
  // short pulse. The count and flag start low by their initial values, which
  // a random start leaves alone, and nothing but the assertions reads them,
  // so synthesis drops them.
  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_count = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else if (reset_count != 5'(RESET_CYCLES)) begin
      reset_count <= reset_count + 5'd1;
    end
    if (rst && reset_count == 5'(RESET_CYCLES - 1)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (load_en && coarse_en) begin
        assert (load_entry != coarse_entry);
      end
      for (int k = 0; k < LANES; k++) begin
        if (load_en && read_valid) begin
          assert (load_entry != read_entry[k]);
        end
      end
    end
  end

endmodule
