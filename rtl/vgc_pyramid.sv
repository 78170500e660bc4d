module vgc_pyramid
  import vgc_pkg::*;
#(
  localparam int SUM_WIDTH = VALUE_BITS + 2
)
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  output logic done,

  input  logic [3:0][GRID_X_BITS-1:0] level_width,
  input  logic [3:0][GRID_Y_BITS-1:0] level_height,

  // level-0 store, read only
  output logic level0_en,
  output logic [STORE_ADDR_BITS-1:0] level0_addr,
  input  logic [WORD_BITS-1:0] level0_rdata,

  // pyramid store
  output logic pyramid_en,
  output logic pyramid_we,
  output logic [STORE_ADDR_BITS-1:0] pyramid_addr,
  output logic [WORD_BITS-1:0] pyramid_wdata,
  input  logic [WORD_BITS-1:0] pyramid_rdata
);

  logic active;
  logic [1:0] level;
  logic [1:0] source;
  logic [GRID_X_BITS-1:0] x;
  logic [GRID_Y_BITS-1:0] y;
  logic [2:0] slot;
  logic [2:0] last_slot;
  logic [2:0] write_slot;
  logic flushing;
  logic has_previous;
  logic step_end;

  logic column_pair;
  logic row_pair;
  logic input_inside;
  logic read;
  logic write;
  logic [6:0] input_row;
  logic [6:0] input_column;
  logic [11:0] input_offset;
  logic [STORE_ADDR_BITS-1:0] source_base;
  logic [STORE_ADDR_BITS-1:0] input_address;
  logic [11:0] output_offset;
  logic [STORE_ADDR_BITS-1:0] output_base;
  logic [STORE_ADDR_BITS-1:0] output_address;
  logic [STORE_ADDR_BITS-1:0] previous_address;

  logic [2:0] tag_valid;
  logic [2:0] tag_read;
  logic [2:0] tag_first;
  logic [2:0] tag_final;
  logic [2:0] tag_level0;
  logic [2:0][1:0] tag_count;
  logic [WORD_BITS-1:0] data;
  logic [2:0][SUM_WIDTH-1:0] sum;
  logic [2:0][SUM_WIDTH-1:0] final_sum;
  logic [1:0] final_count;
  logic [WORD_BITS-1:0] average;

  // level 1 reads the level-0 store, so its write shares a slot with a read
  assign source = level - 2'd1;
  assign last_slot = (level == 2'd1) ? 3'd3 : 3'd4;
  assign write_slot = last_slot;
  assign step_end = active & (slot == last_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (step_end && flushing && level == 2'd3) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // outputs row by row, then one step that writes the last one
  always_ff @(posedge clk) begin
    if (start) begin
      level <= 2'd1;
      x <= '0;
      y <= '0;
      slot <= '0;
      flushing <= 1'b0;
      has_previous <= 1'b0;
    end else if (active) begin
      if (!step_end) begin
        slot <= slot + 3'd1;
      end else begin
        slot <= '0;
        if (flushing) begin
          level <= level + 2'd1;
          flushing <= 1'b0;
          has_previous <= 1'b0;
        end else begin
          has_previous <= 1'b1;
          if (x == level_width[level] - 1'b1) begin
            x <= '0;
            if (y == level_height[level] - 1'b1) begin
              y <= '0;
              flushing <= 1'b1;
            end else begin
              y <= y + 1'b1;
            end
          end else begin
            x <= x + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_end && !flushing) begin
      previous_address <= output_address;
    end
  end

  // the 2 x 2 inputs that lie inside the finer grid
  assign column_pair = 7'({x, 1'b1}) < 7'(level_width[source]);
  assign row_pair = 7'({y, 1'b1}) < 7'(level_height[source]);
  assign input_column = {x, slot[0]};
  assign input_row = {y, slot[1]};
  assign input_inside = (!slot[0] || column_pair) && (!slot[1] || row_pair);
  assign read = active & ~flushing & ~slot[2] & input_inside;
  assign write = active & has_previous & (slot == write_slot);

  always_comb begin
    case (source)
      2'd0: input_offset = 12'(input_row) * 12'(LEVEL0_STRIDE);
      2'd1: input_offset = 12'(input_row) * 12'(LEVEL1_STRIDE);
      default: input_offset = 12'(input_row) * 12'(LEVEL2_STRIDE);
    endcase
    case (source)
      2'd0: source_base = '0;
      2'd1: source_base = LEVEL1_BASE;
      default: source_base = LEVEL2_BASE;
    endcase
    case (level)
      2'd1: output_offset = 12'(y) * 12'(LEVEL1_STRIDE);
      2'd2: output_offset = 12'(y) * 12'(LEVEL2_STRIDE);
      default: output_offset = 12'(y) * 12'(LEVEL3_STRIDE);
    endcase
    case (level)
      2'd1: output_base = LEVEL1_BASE;
      2'd2: output_base = LEVEL2_BASE;
      default: output_base = LEVEL3_BASE;
    endcase
  end

  assign input_address = source_base + STORE_ADDR_BITS'(input_offset) + STORE_ADDR_BITS'(input_column);
  assign output_address = output_base + STORE_ADDR_BITS'(output_offset) + STORE_ADDR_BITS'(x);

  // memory ports
  always_ff @(posedge clk) begin
    if (rst) begin
      level0_en <= 1'b0;
      level0_addr <= '0;
      pyramid_en <= 1'b0;
      pyramid_we <= 1'b0;
      pyramid_addr <= '0;
    end else begin
      level0_en <= read & (source == 2'd0);
      pyramid_en <= (read & (source != 2'd0)) | write;
      pyramid_we <= write;
      if (read) begin
        level0_addr <= input_address;
      end
      if (write) begin
        pyramid_addr <= previous_address;
      end else if (read) begin
        pyramid_addr <= input_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    pyramid_wdata <= average;
  end

  // read tags follow the memory latency
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], active & ~flushing & ~slot[2]};
    end
  end

  always_ff @(posedge clk) begin
    tag_read <= {tag_read[1:0], read};
    tag_first <= {tag_first[1:0], slot[1:0] == 2'd0};
    tag_final <= {tag_final[1:0], slot[1:0] == 2'd3};
    tag_level0 <= {tag_level0[1:0], source == 2'd0};
    tag_count <= {tag_count[1:0], {row_pair, column_pair}};
  end

  assign data = tag_level0[2] ? level0_rdata : pyramid_rdata;

  // sums, and the rounded mean of 1, 2 or 4 values as it is written
  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [SUM_WIDTH-1:0] addend;
    logic [SUM_WIDTH-1:0] total;

    assign addend = tag_read[2] ? SUM_WIDTH'(data[c*VALUE_BITS +: VALUE_BITS]) : '0;
    assign total = (tag_first[2] ? '0 : sum[c]) + addend;

    always_ff @(posedge clk) begin
      if (tag_valid[2]) begin
        sum[c] <= total;
      end
      if (tag_valid[2] && tag_final[2]) begin
        final_sum[c] <= total;
      end
    end

    always_comb begin
      case (final_count)
        2'b11: average[c*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'((final_sum[c] + SUM_WIDTH'(2)) >> 2);
        2'b00: average[c*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'(final_sum[c]);
        default: average[c*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'((final_sum[c] + SUM_WIDTH'(1)) >> 1);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && tag_final[2]) begin
      final_count <= tag_count[2];
    end
  end

endmodule
