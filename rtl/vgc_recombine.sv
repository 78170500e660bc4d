module vgc_recombine
  import vgc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(RF_ENTRIES),
  localparam int COARSE_COLUMNS = LANES / 2 + 2,
  localparam int COARSE_BITS = $clog2(COARSE_COLUMNS),
  localparam int LANE_BITS = $clog2(LANES)
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [3:0][GRID_X_BITS-1:0] level_width,
  input  logic [3:0][GRID_Y_BITS-1:0] level_height,
  input  logic [7:0] alpha,
  input  logic map_valid,
  input  logic map_hold,

  // coarse sums of the tile's next coarser level into one register-file slot
  input  logic coarse_start,
  input  logic [1:0] coarse_level,
  input  logic [6:0] coarse_column,
  input  logic [5:0] coarse_row,
  input  logic [1:0] coarse_slot,

  // accumulators of the tile just finished
  input  logic capture,
  input  logic [1:0] capture_level,
  input  logic [6:0] capture_column,
  input  logic [5:0] capture_row,
  input  logic [LANES-1:0][1:0][2:0][ACC_BITS-1:0] accumulator,

  output logic busy,

  // pyramid store
  input  logic loader_pyramid_next,
  output logic pyramid_en,
  output logic pyramid_we,
  output logic [STORE_ADDR_BITS-1:0] pyramid_addr,
  output logic [WORD_BITS-1:0] pyramid_wdata,
  input  logic [WORD_BITS-1:0] pyramid_rdata,

  // glare map
  output logic map_en,
  output logic map_we,
  output logic [STORE_ADDR_BITS-1:0] map_addr,
  output logic [WORD_BITS-1:0] map_wdata,
  input  logic [WORD_BITS-1:0] map_rdata,

  // register-file recombination port
  output logic coarse_en,
  output logic [ENTRY_BITS-1:0] coarse_entry,
  output logic [WORD_BITS-1:0] coarse_data
);

  typedef enum logic [2:0] {
    BLEND_SELECT,
    BLEND_WAIT,
    BLEND_READY,
    BLEND_DIFFERENCE,
    BLEND_SCALE,
    BLEND_STEP
  } blend_state_t;

  // coarse reads
  logic coarse_active;
  logic [1:0] coarse_grid;
  logic [1:0] coarse_line;
  logic [COARSE_BITS-1:0] coarse_index;
  logic signed [6:0] coarse_first_row;
  logic signed [7:0] coarse_first_column;
  logic [ENTRY_BITS-1:0] coarse_next_entry;
  logic signed [6:0] line_y;
  logic signed [7:0] line_x;
  logic [5:0] clamped_y;
  logic [6:0] clamped_x;
  logic [11:0] line_offset;
  logic [STORE_ADDR_BITS-1:0] sum_base;
  logic [STORE_ADDR_BITS-1:0] coarse_address;
  logic coarse_next;
  logic [2:0] coarse_tag_valid;
  logic [2:0][ENTRY_BITS-1:0] coarse_tag_entry;
  logic [ENTRY_BITS-1:0] slot_base;

  // results
  logic [1:0][LANES-1:0][WORD_BITS-1:0] result;
  logic result_clk;
  logic pending;
  logic [1:0] result_level;
  logic [6:0] result_column;
  logic [5:0] result_row;
  logic result_line;
  logic [LANE_BITS-1:0] result_lane;
  logic last_result;
  logic [6:0] output_x;
  logic [5:0] output_y;
  logic output_inside;
  logic [WORD_BITS-1:0] output_word;
  logic [11:0] output_offset;
  logic advance;

  // sum writes
  logic sum_write;
  logic sum_next;
  logic [STORE_ADDR_BITS-1:0] output_sum_address;

  // blend
  blend_state_t blend_state;
  logic [1:0] wait_count;
  logic [2:0] difference_negative;
  logic [2:0][VALUE_BITS-1:0] difference_magnitude;
  logic [2:0][VALUE_BITS-1:0] blend_map;
  logic [2:0][VALUE_BITS+3:0] step_low;
  logic [2:0][VALUE_BITS+3:0] step_high;
  logic [2:0][VALUE_BITS+7:0] step_scaled;
  logic [WORD_BITS-1:0] blend_word;
  logic map_read_next;
  logic map_write_next;

  // coarse slot and first coarse row and column
  always_comb begin
    case (coarse_slot)
      2'd0: slot_base = '0;
      2'd1: slot_base = ENTRY_BITS'(ROW_ENTRIES);
      default: slot_base = ENTRY_BITS'(2 * ROW_ENTRIES);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_active <= 1'b0;
    end else if (coarse_start) begin
      coarse_active <= 1'b1;
    end else if (coarse_line == 2'd2 && coarse_index == COARSE_BITS'(COARSE_COLUMNS - 1)) begin
      coarse_active <= 1'b0;
    end
  end

  // the tile's rows share the coarse row oy0 / 2, and its columns span
  // one coarse column beyond each end where the end column is even or odd
  always_ff @(posedge clk) begin
    if (coarse_start) begin
      coarse_grid <= coarse_level + 2'd1;
      coarse_line <= 2'd0;
      coarse_index <= '0;
      coarse_first_row <= 7'(coarse_row[5:1]);
      coarse_first_column <= 8'(coarse_column[6:1]) - 8'(!coarse_column[0]);
      coarse_next_entry <= slot_base;
    end else if (coarse_active) begin
      coarse_next_entry <= coarse_next_entry + 1'b1;
      if (coarse_index == COARSE_BITS'(COARSE_COLUMNS - 1)) begin
        coarse_index <= '0;
        coarse_line <= coarse_line + 2'd1;
      end else begin
        coarse_index <= coarse_index + 1'b1;
      end
    end
  end

  // lines in the order cy0, cy0 - 1, cy0 + 1, clamped to the coarser grid
  always_comb begin
    case (coarse_line)
      2'd0: line_y = coarse_first_row;
      2'd1: line_y = coarse_first_row - 7'sd1;
      default: line_y = coarse_first_row + 7'sd1;
    endcase
    line_x = coarse_first_column + 8'(coarse_index);
    if (line_y < 0) begin
      clamped_y = '0;
    end else if (line_y >= $signed({1'b0, level_height[coarse_grid]})) begin
      clamped_y = level_height[coarse_grid] - 1'b1;
    end else begin
      clamped_y = 6'(line_y);
    end
    if (line_x < 0) begin
      clamped_x = '0;
    end else if (line_x >= $signed({2'b00, level_width[coarse_grid]})) begin
      clamped_x = 7'(level_width[coarse_grid]) - 1'b1;
    end else begin
      clamped_x = 7'(line_x);
    end
  end

  always_comb begin
    case (coarse_grid)
      2'd1: line_offset = 12'(clamped_y) * 12'(LEVEL1_STRIDE);
      2'd2: line_offset = 12'(clamped_y) * 12'(LEVEL2_STRIDE);
      default: line_offset = 12'(clamped_y) * 12'(LEVEL3_STRIDE);
    endcase
    case (coarse_grid)
      2'd1: sum_base = SUM1_BASE;
      2'd2: sum_base = SUM2_BASE;
      default: sum_base = SUM3_BASE;
    endcase
  end

  assign coarse_address = sum_base + STORE_ADDR_BITS'(line_offset) + STORE_ADDR_BITS'(clamped_x);
  assign coarse_next = coarse_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_tag_valid <= '0;
    end else begin
      coarse_tag_valid <= {coarse_tag_valid[1:0], coarse_active};
    end
  end

  always_ff @(posedge clk) begin
    coarse_tag_entry <= {coarse_tag_entry[1:0], coarse_next_entry};
  end

  assign coarse_en = coarse_tag_valid[2];
  assign coarse_entry = coarse_tag_entry[2];
  assign coarse_data = pyramid_rdata;

  // rounded results, taken before the next tile overwrites the accumulators
  vgc_clock_gate u_result_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar h = 0; h < 2; h++) begin : g_line
      for (genvar c = 0; c < 3; c++) begin : g_channel
        logic [ACC_BITS-10:0] rounded;

        assign rounded = accumulator[k][h][c][ACC_BITS-1:9] + 1'b1;

        always_ff @(posedge result_clk) begin
          if (rounded[ACC_BITS-10:1] > (ACC_BITS-10)'(8191)) begin
            result[h][k][c*VALUE_BITS +: VALUE_BITS] <= 13'd8191;
          end else begin
            result[h][k][c*VALUE_BITS +: VALUE_BITS] <= rounded[VALUE_BITS:1];
          end
        end
      end
    end
  end

  // results, upper row first
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (advance && last_result) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      result_level <= capture_level;
      result_column <= capture_column;
      result_row <= capture_row;
      result_line <= 1'b0;
      result_lane <= '0;
    end else if (advance) begin
      if (result_lane == LANE_BITS'(LANES - 1)) begin
        result_lane <= '0;
        result_line <= 1'b1;
      end else begin
        result_lane <= result_lane + 1'b1;
      end
    end
  end

  assign last_result = result_line && (result_lane == LANE_BITS'(LANES - 1));
  assign output_x = result_column + 7'(result_lane);
  assign output_y = result_row + 6'(result_line);
  assign output_inside = (output_x < 7'(level_width[result_level])) && (output_y < level_height[result_level]);
  assign output_word = result[result_line][result_lane];

  always_comb begin
    case (result_level)
      2'd0: output_offset = 12'(output_y) * 12'(MAP_STRIDE);
      2'd1: output_offset = 12'(output_y) * 12'(LEVEL1_STRIDE);
      2'd2: output_offset = 12'(output_y) * 12'(LEVEL2_STRIDE);
      default: output_offset = 12'(output_y) * 12'(LEVEL3_STRIDE);
    endcase
    case (result_level)
      2'd1: output_sum_address = SUM1_BASE;
      2'd2: output_sum_address = SUM2_BASE;
      default: output_sum_address = SUM3_BASE;
    endcase
  end

  // sums of levels 1 to 3 take the pyramid port whenever loader and
  // coarse reads leave it free in the next cycle
  assign sum_next = pending & (result_level != 2'd0) & output_inside & ~loader_pyramid_next & ~coarse_next;
  assign sum_write = pending & (result_level != 2'd0) & (~output_inside | sum_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      pyramid_en <= 1'b0;
      pyramid_we <= 1'b0;
      pyramid_addr <= '0;
    end else begin
      pyramid_en <= coarse_next | sum_next;
      pyramid_we <= sum_next;
      if (coarse_next) begin
        pyramid_addr <= coarse_address;
      end else if (sum_next) begin
        pyramid_addr <= output_sum_address + STORE_ADDR_BITS'(output_offset) + STORE_ADDR_BITS'(output_x);
      end
    end
  end

  always_ff @(posedge clk) begin
    pyramid_wdata <= output_word;
  end

  // blend into the map, or a direct write while the map is invalid
  always_ff @(posedge clk) begin
    if (rst) begin
      blend_state <= BLEND_SELECT;
    end else begin
      case (blend_state)
        BLEND_SELECT: begin
          if (map_read_next) begin
            blend_state <= BLEND_WAIT;
          end
        end
        BLEND_WAIT: begin
          if (wait_count == 2'd1) begin
            blend_state <= BLEND_READY;
          end
        end
        BLEND_READY: begin
          blend_state <= BLEND_DIFFERENCE;
        end
        BLEND_DIFFERENCE: begin
          blend_state <= BLEND_SCALE;
        end
        BLEND_SCALE: begin
          blend_state <= BLEND_STEP;
        end
        default: begin
          blend_state <= BLEND_SELECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (blend_state == BLEND_WAIT) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end
  end

  assign map_read_next = pending & (result_level == 2'd0) & (blend_state == BLEND_SELECT) & output_inside & map_valid;
  assign map_write_next = (pending & (result_level == 2'd0) & (blend_state == BLEND_SELECT) & output_inside & ~map_valid)
                        | (blend_state == BLEND_STEP);

  // blend stages, difference, partial products, step and new value
  for (genvar c = 0; c < 3; c++) begin : g_blend
    logic [VALUE_BITS-1:0] result_value;
    logic [VALUE_BITS-1:0] map_value;
    logic [VALUE_BITS-1:0] step;

    assign result_value = output_word[c*VALUE_BITS +: VALUE_BITS];
    assign map_value = map_rdata[c*VALUE_BITS +: VALUE_BITS];
    assign step = step_scaled[c][VALUE_BITS+7:8];

    always_ff @(posedge clk) begin
      if (blend_state == BLEND_READY) begin
        blend_map[c] <= map_value;
        difference_negative[c] <= result_value < map_value;
        if (result_value < map_value) begin
          difference_magnitude[c] <= map_value - result_value;
        end else begin
          difference_magnitude[c] <= result_value - map_value;
        end
      end
      if (blend_state == BLEND_DIFFERENCE) begin
        step_low[c] <= difference_magnitude[c] * alpha[3:0];
        step_high[c] <= difference_magnitude[c] * alpha[7:4];
      end
      if (blend_state == BLEND_SCALE) begin
        step_scaled[c] <= (VALUE_BITS+8)'(step_low[c]) + ((VALUE_BITS+8)'(step_high[c]) << 4) + (VALUE_BITS+8)'(255);
      end
    end

    always_comb begin
      if (difference_negative[c]) begin
        blend_word[c*VALUE_BITS +: VALUE_BITS] = blend_map[c] - step;
      end else begin
        blend_word[c*VALUE_BITS +: VALUE_BITS] = blend_map[c] + step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_en <= 1'b0;
      map_we <= 1'b0;
      map_addr <= '0;
    end else begin
      map_en <= map_read_next | map_write_next;
      map_we <= map_write_next & ~map_hold;
      if (map_read_next || map_write_next) begin
        map_addr <= STORE_ADDR_BITS'(output_offset) + STORE_ADDR_BITS'(output_x);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blend_state == BLEND_STEP) begin
      map_wdata <= blend_word;
    end else begin
      map_wdata <= output_word;
    end
  end

  // next result
  always_comb begin
    if (result_level != 2'd0) begin
      advance = sum_write;
    end else if (!output_inside) begin
      advance = pending & (blend_state == BLEND_SELECT);
    end else if (map_valid) begin
      advance = blend_state == BLEND_STEP;
    end else begin
      advance = pending & (blend_state == BLEND_SELECT);
    end
  end

  assign busy = pending | coarse_active | pyramid_en | map_en;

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

  // coarse reads never meet a loader read
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(coarse_next && loader_pyramid_next));
    end
  end

endmodule
