module vgc_rowcache
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [GRID_X_BITS-1:0] grid_width,
  input  logic [GRID_Y_BITS-1:0] grid_height,
  input  logic fill_start,
  input  logic fill,
  input  logic run,
  output logic fill_done,

  input  logic [1:0] pop_count,
  output logic [WORD_BITS-1:0] head0,
  output logic [WORD_BITS-1:0] head1,

  output logic row_en,
  output logic row_we,
  output logic [SMALL_ADDR_BITS-1:0] row_addr,
  output logic [SMALL_WORD_BITS-1:0] row_wdata,
  input  logic [SMALL_WORD_BITS-1:0] row_rdata,

  output logic map_en,
  output logic [STORE_ADDR_BITS-1:0] map_addr,
  input  logic [WORD_BITS-1:0] map_rdata
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    REFILL,
    READ_UPPER,
    READ_LOWER,
    WAIT,
    TAKE_UPPER,
    TAKE_LOWER,
    SCALE,
    PUSH
  } state_t;

  typedef enum logic [1:0] {
    ABOVE,
    BETWEEN,
    BELOW
  } region_t;

  state_t state;
  region_t region;

  // vertically interpolated values, in the order the lines use them
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic push;
  logic [WORD_BITS-1:0] push_value;

  assign head0 = queue[queue_head];
  assign head1 = queue[queue_head + 1'b1];

  always_ff @(posedge clk) begin
    if (rst || fill_start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + pop_count;
      queue_tail <= queue_tail + push;
      queue_count <= queue_count + push - pop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_value;
    end
  end

  // position of the next value: line region, map row j, weight wy, column k
  logic [5:0] above_count;
  logic [GRID_Y_BITS-1:0] row;
  logic [6:0] row_weight;
  logic [GRID_X_BITS-1:0] column;
  logic [GRID_Y_BITS-1:0] cached_row;
  logic last_column;
  logic needs_lower;
  logic needs_refill;
  logic producing;

  assign needs_lower = region == BETWEEN && row_weight != '0;
  assign needs_refill = needs_lower && row != cached_row;
  assign producing = fill | run;

  // refill of one map row into its slot
  logic [GRID_Y_BITS-1:0] refill_row;
  logic refill_slot;
  logic [GRID_X_BITS-1:0] refill_column;
  logic refill_issuing;
  logic [2:0] refill_valid;
  logic [2:0][GRID_X_BITS-1:0] refill_target;
  logic [1:0] rows_loaded;
  logic [STORE_ADDR_BITS-1:0] refill_base;

  assign refill_base = STORE_ADDR_BITS'(refill_row) * STORE_ADDR_BITS'(MAP_STRIDE);

  // vertical interpolation, the weighted difference added bit by bit of
  // the weight
  localparam int TOTAL_BITS = VALUE_BITS + 8;

  logic [WORD_BITS-1:0] upper_value;
  logic [2:0][TOTAL_BITS-1:0] total;
  logic [2:0][TOTAL_BITS-1:0] shifted;
  logic [6:0] weight_bits;
  logic [2:0] steps;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      push_value[VALUE_BITS*c +: VALUE_BITS] = total[c][VALUE_BITS+6:7];
    end
  end

  assign push = state == PUSH;

  always_ff @(posedge clk) begin
    if (rst || fill_start) begin
      state <= IDLE;
      region <= ABOVE;
      above_count <= '0;
      row <= '0;
      row_weight <= '0;
      column <= '0;
      last_column <= 1'b0;
      cached_row <= '0;
      rows_loaded <= '0;
      refill_issuing <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fill && rows_loaded != 2'd2) begin
            refill_row <= rows_loaded[0] ? GRID_Y_BITS'(grid_height != 1) : '0;
            refill_slot <= rows_loaded[0];
            refill_column <= '0;
            refill_issuing <= 1'b1;
            state <= REFILL;
          end else if (fill && queue_count == 3'(QUEUE_DEPTH)) begin
            fill_done <= 1'b1;
          end else if (producing && needs_refill) begin
            refill_row <= row + 1'b1;
            refill_slot <= ~row[0];
            refill_column <= '0;
            refill_issuing <= 1'b1;
            cached_row <= row;
            state <= REFILL;
          end else if (producing && queue_count != 3'(QUEUE_DEPTH)) begin
            state <= READ_UPPER;
          end
        end
        REFILL: begin
          if (refill_issuing) begin
            refill_column <= refill_column + 1'b1;
            refill_issuing <= refill_column != grid_width - 1'b1;
          end else if (refill_valid == '0) begin
            rows_loaded <= rows_loaded + (rows_loaded != 2'd2);
            state <= IDLE;
          end
        end
        READ_UPPER: begin
          state <= READ_LOWER;
        end
        READ_LOWER: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= TAKE_UPPER;
        end
        TAKE_UPPER: begin
          state <= TAKE_LOWER;
        end
        TAKE_LOWER: begin
          state <= SCALE;
        end
        SCALE: begin
          if (steps == 3'd6) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          state <= IDLE;
          column <= last_column ? '0 : column + 1'b1;
          last_column <= !last_column && column + 2'd2 == grid_width;
          if (last_column) begin
            case (region)
              ABOVE: begin
                above_count <= above_count + 1'b1;
                if (above_count == 6'd63) begin
                  region <= grid_height == 1 ? BELOW : BETWEEN;
                end
              end
              BETWEEN: begin
                row_weight <= row_weight + 1'b1;
                if (row_weight == 7'd127) begin
                  row <= row + 1'b1;
                  if (row + GRID_Y_BITS'(2) == grid_height) begin
                    region <= BELOW;
                  end
                end
              end
              default: begin
              end
            endcase
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (!producing && state != PUSH) begin
        state <= IDLE;
        refill_issuing <= 1'b0;
      end
    end
  end

  // a stopped frame leaves the queue as it is; the next fill starts anew
  always_ff @(posedge clk) begin
    if (state == TAKE_UPPER) begin
      upper_value <= row_rdata[WORD_BITS-1:0];
    end
    if (state == TAKE_LOWER) begin
      for (int c = 0; c < 3; c++) begin
        total[c] <= {1'b0, upper_value[VALUE_BITS*c +: VALUE_BITS], 7'd64};
        shifted[c] <= TOTAL_BITS'($signed({1'b0, row_rdata[VALUE_BITS*c +: VALUE_BITS]}) - $signed({1'b0, upper_value[VALUE_BITS*c +: VALUE_BITS]}));
      end
      weight_bits <= row_weight;
      steps <= '0;
    end
    if (state == SCALE) begin
      for (int c = 0; c < 3; c++) begin
        total[c] <= total[c] + (weight_bits[0] ? shifted[c] : '0);
        shifted[c] <= {shifted[c][TOTAL_BITS-2:0], 1'b0};
      end
      weight_bits <= weight_bits >> 1;
      steps <= steps + 1'b1;
    end
  end

  // refill pipeline: map read, two edges, row cache write
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid <= '0;
    end else begin
      refill_valid <= {refill_valid[1:0], state == REFILL && refill_issuing && producing};
    end
  end

  always_ff @(posedge clk) begin
    refill_target <= {refill_target[1:0], refill_column};
  end

  // memory ports
  always_ff @(posedge clk) begin
    if (rst) begin
      map_en <= 1'b0;
      row_en <= 1'b0;
      row_we <= 1'b0;
    end else begin
      map_en <= state == REFILL && refill_issuing && producing;
      row_en <= refill_valid[2] || (producing && (state == READ_UPPER || (state == READ_LOWER && needs_lower)));
      row_we <= refill_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    map_addr <= refill_base + STORE_ADDR_BITS'(refill_column);
    row_wdata <= SMALL_WORD_BITS'(map_rdata);
    if (refill_valid[2]) begin
      row_addr <= {refill_slot, refill_target[2]};
    end else if (state == READ_UPPER) begin
      row_addr <= {row[0], column};
    end else begin
      row_addr <= {~row[0], column};
    end
  end

endmodule
