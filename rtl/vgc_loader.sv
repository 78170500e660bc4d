module vgc_loader
  import vgc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(RF_ENTRIES),
  localparam int COUNT_BITS = $clog2(ROW_ENTRIES + 1)
)
(
  input  logic clk,
  input  logic rst,

  // row request: level row y from column x on, into one register-file slot
  input  logic row_start,
  input  logic [1:0] row_level,
  input  logic signed [7:0] row_y,
  input  logic signed [7:0] row_x,
  input  logic [1:0] row_slot,

  input  logic [3:0][GRID_X_BITS-1:0] level_width,
  input  logic [3:0][GRID_Y_BITS-1:0] level_height,

  // level-0 store
  output logic level0_en,
  output logic [STORE_ADDR_BITS-1:0] level0_addr,
  input  logic [WORD_BITS-1:0] level0_rdata,

  // pyramid store, read only
  output logic pyramid_en,
  output logic pyramid_next,
  output logic [STORE_ADDR_BITS-1:0] pyramid_addr,
  input  logic [WORD_BITS-1:0] pyramid_rdata,

  // register-file loader port
  output logic load_en,
  output logic [ENTRY_BITS-1:0] load_entry,
  output logic [WORD_BITS-1:0] load_data
);

  logic signed [12:0] start_offset;
  logic signed [12:0] start_address;
  logic [STORE_ADDR_BITS-1:0] level_base;
  logic [ENTRY_BITS-1:0] slot_base;

  logic active;
  logic [COUNT_BITS-1:0] count;
  logic [1:0] level;
  logic row_inside;
  logic signed [7:0] column;
  logic [STORE_ADDR_BITS-1:0] address;
  logic [ENTRY_BITS-1:0] entry;
  logic column_inside;
  logic read;

  logic [2:0] tag_valid;
  logic [2:0] tag_zero;
  logic [2:0] tag_level0;
  logic [2:0][ENTRY_BITS-1:0] tag_entry;

  // row start address, stride times row plus column
  always_comb begin
    case (row_level)
      2'd0: start_offset = 13'(row_y) * 13'(LEVEL0_STRIDE);
      2'd1: start_offset = 13'(row_y) * 13'(LEVEL1_STRIDE);
      2'd2: start_offset = 13'(row_y) * 13'(LEVEL2_STRIDE);
      default: start_offset = 13'(row_y) * 13'(LEVEL3_STRIDE);
    endcase
  end

  always_comb begin
    case (row_level)
      2'd0: level_base = '0;
      2'd1: level_base = LEVEL1_BASE;
      2'd2: level_base = LEVEL2_BASE;
      default: level_base = LEVEL3_BASE;
    endcase
  end

  always_comb begin
    case (row_slot)
      2'd0: slot_base = '0;
      2'd1: slot_base = ENTRY_BITS'(ROW_ENTRIES);
      default: slot_base = ENTRY_BITS'(2 * ROW_ENTRIES);
    endcase
  end

  assign start_address = start_offset + 13'(level_base) + 13'(row_x);

  // row state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (row_start) begin
      active <= 1'b1;
    end else if (count == COUNT_BITS'(ROW_ENTRIES - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      count <= '0;
      level <= row_level;
      row_inside <= (row_y >= 0) && (row_y < $signed({2'b00, level_height[row_level]}));
      column <= row_x;
      address <= STORE_ADDR_BITS'(start_address);
      entry <= slot_base;
    end else if (active) begin
      count <= count + 1'b1;
      column <= column + 8'sd1;
      address <= address + 1'b1;
      entry <= entry + 1'b1;
    end
  end

  // pixels outside the grid are written as zeros without a read
  assign column_inside = (column >= 0) && (column < $signed({2'b00, level_width[level]}));
  assign read = active & row_inside & column_inside;
  assign pyramid_next = read & (level != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      level0_en <= 1'b0;
      pyramid_en <= 1'b0;
      level0_addr <= '0;
      pyramid_addr <= '0;
    end else begin
      level0_en <= read & (level == 2'd0);
      pyramid_en <= pyramid_next;
      if (read) begin
        level0_addr <= address;
        pyramid_addr <= address;
      end
    end
  end

  // write tags follow the memory latency
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], active};
    end
  end

  always_ff @(posedge clk) begin
    tag_zero <= {tag_zero[1:0], ~read};
    tag_level0 <= {tag_level0[1:0], level == 2'd0};
    tag_entry <= {tag_entry[1:0], entry};
  end

  assign load_en = tag_valid[2];
  assign load_entry = tag_entry[2];

  always_comb begin
    if (tag_zero[2]) begin
      load_data = '0;
    end else if (tag_level0[2]) begin
      load_data = level0_rdata;
    end else begin
      load_data = pyramid_rdata;
    end
  end

  // the assertions hold once a reset of the specified 16 cycles has been
  // seen, since a random start state can hold any request before it. The
  // count and flag start low by their initial values, and only the
  // assertions read them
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

  // rows never overlap
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && row_start) begin
      assert (!active || count == COUNT_BITS'(ROW_ENTRIES - 1));
    end
  end

endmodule
