module vgc_front
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  beat_t beat,
  input  logic [WIDTH_BITS-1:0] frame_width,
  input  logic [HEIGHT_BITS-1:0] frame_height,
  input  logic [GRID_X_BITS-1:0] grid_width,
  input  logic [GRID_Y_BITS-1:0] grid_height,
  output logic close_done,

  output logic column_en,
  output logic column_we,
  output logic [SMALL_ADDR_BITS-1:0] column_addr,
  output logic [SMALL_WORD_BITS-1:0] column_wdata,
  input  logic [SMALL_WORD_BITS-1:0] column_rdata,

  output logic level0_en,
  output logic [STORE_ADDR_BITS-1:0] level0_addr,
  output logic [WORD_BITS-1:0] level0_wdata
);

  localparam int SEGMENT_BITS = PIXEL_BITS + 7;

  typedef struct packed {
    logic [GRID_X_BITS-1:0] column;
    logic [GRID_Y_BITS-1:0] row;
    logic first_line;
    logic row_end;
    logic frame_end;
  } place_t;

  typedef struct packed {
    place_t place;
    logic [2:0][SEGMENT_BITS-1:0] sums;
  } segment_t;

  logic restart;
  logic beat_used;

  // a start of frame, enabled or not, abandons whatever the last one left
  assign restart = beat.valid & beat.user;
  assign beat_used = beat.valid & beat.frame;

  // pixel pairs, then sums of one line across one block column
  logic [2:0][PIXEL_BITS:0] pair_sums;
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  place_t pair_info;
  logic [2:0][SEGMENT_BITS-1:0] segment_sums;
  logic segment_done;
  place_t segment_info;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      pair_sums[c] <= (PIXEL_BITS+1)'(beat.data[PIXEL_BITS*c +: PIXEL_BITS]) + (PIXEL_BITS+1)'(beat.data[PIXEL_BITS*(c+3) +: PIXEL_BITS]);
    end
    pair_first <= beat.x[5:0] == '0;
    pair_last <= beat.x[5:0] == 6'd63 || beat.line_end;
    pair_info.column <= beat.x[BEAT_X_BITS-1:6];
    pair_info.row <= beat.y[BEAT_Y_BITS-1:7];
    pair_info.first_line <= beat.y[6:0] == '0;
    pair_info.row_end <= beat.row_end & beat.line_end;
    pair_info.frame_end <= beat.frame_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_used;
    end
  end

  // wide banks below load on gated clocks rather than through enables
  logic sum_clk;

  vgc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      segment_sums[c] <= (pair_first ? '0 : segment_sums[c]) + SEGMENT_BITS'(pair_sums[c]);
    end
    segment_info <= pair_info;
  end

  // a beat of the last frame still in the pair stage ends no segment
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= pair_valid & pair_last & ~restart;
    end
  end

  // segments waiting for their read-modify-write
  segment_t [1:0] queue;
  logic queue_head;
  logic queue_tail;
  logic [1:0] queue_count;
  logic queue_pop;
  segment_t current;

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic entry_clk;
    segment_t entry;

    vgc_clock_gate u_gate (
      .clk(clk),
      .enable(segment_done && queue_tail == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{place: segment_info, sums: segment_sums};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_tail <= queue_tail ^ segment_done;
      queue_count <= queue_count + segment_done - queue_pop;
    end
  end

  // column accumulator port: segment updates first, then block row reads
  typedef enum logic [3:0] {
    PORT_IDLE,
    PORT_UPDATE_READ_LOW,
    PORT_UPDATE_READ_HIGH,
    PORT_UPDATE_WAIT,
    PORT_UPDATE_TAKE,
    PORT_UPDATE_WRITE_LOW,
    PORT_UPDATE_WRITE_HIGH,
    PORT_CLOSE_READ_LOW,
    PORT_CLOSE_READ_HIGH
  } port_state_t;

  port_state_t port_state;
  logic close_wants_port;
  logic close_row_request;
  logic [GRID_X_BITS-1:0] close_column;
  logic [3:0] close_read_pipe;
  logic [2*SUM_BITS-1:0] read_low;
  logic [SUM_BITS-1:0] read_high;

  assign queue_pop = port_state == PORT_IDLE && queue_count != '0;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      port_state <= PORT_IDLE;
      close_row_request <= 1'b0;
    end else begin
      close_row_request <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (queue_count != '0) begin
            port_state <= PORT_UPDATE_READ_LOW;
          end else if (close_wants_port) begin
            port_state <= PORT_CLOSE_READ_LOW;
          end
        end
        PORT_UPDATE_READ_LOW: begin
          port_state <= PORT_UPDATE_READ_HIGH;
        end
        PORT_UPDATE_READ_HIGH: begin
          port_state <= current.place.first_line ? PORT_IDLE : PORT_UPDATE_WAIT;
          close_row_request <= current.place.first_line & current.place.row_end;
        end
        PORT_UPDATE_WAIT: begin
          port_state <= PORT_UPDATE_TAKE;
        end
        PORT_UPDATE_TAKE: begin
          port_state <= PORT_UPDATE_WRITE_LOW;
        end
        PORT_UPDATE_WRITE_LOW: begin
          port_state <= PORT_UPDATE_WRITE_HIGH;
        end
        PORT_UPDATE_WRITE_HIGH: begin
          port_state <= PORT_IDLE;
          close_row_request <= current.place.row_end;
        end
        PORT_CLOSE_READ_LOW: begin
          port_state <= PORT_CLOSE_READ_HIGH;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  logic current_clk;

  vgc_clock_gate u_current_gate (
    .clk(clk),
    .enable(queue_pop),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= queue[queue_head];
  end

  // read data of an update, one edge after each word arrives
  always_ff @(posedge clk) begin
    if (port_state == PORT_UPDATE_TAKE) begin
      read_low <= column_rdata[2*SUM_BITS-1:0];
    end
    if (port_state == PORT_UPDATE_WRITE_LOW) begin
      read_high <= column_rdata[SUM_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      column_en <= 1'b0;
      column_we <= 1'b0;
    end else begin
      column_en <= port_state != PORT_IDLE && port_state != PORT_UPDATE_WAIT && port_state != PORT_UPDATE_TAKE;
      column_we <= port_state == PORT_UPDATE_WRITE_LOW || port_state == PORT_UPDATE_WRITE_HIGH
                || (current.place.first_line && (port_state == PORT_UPDATE_READ_LOW || port_state == PORT_UPDATE_READ_HIGH));
    end
  end

  always_ff @(posedge clk) begin
    case (port_state)
      PORT_UPDATE_READ_LOW: begin
        column_addr <= {current.place.column, 1'b0};
        column_wdata <= {4'd0, SUM_BITS'(current.sums[1]), SUM_BITS'(current.sums[0])};
      end
      PORT_UPDATE_READ_HIGH: begin
        column_addr <= {current.place.column, 1'b1};
        column_wdata <= {34'd0, SUM_BITS'(current.sums[2])};
      end
      PORT_UPDATE_WRITE_LOW: begin
        column_addr <= {current.place.column, 1'b0};
        column_wdata <= {4'd0,
                         read_low[2*SUM_BITS-1:SUM_BITS] + SUM_BITS'(current.sums[1]),
                         read_low[SUM_BITS-1:0] + SUM_BITS'(current.sums[0])};
      end
      PORT_UPDATE_WRITE_HIGH: begin
        column_addr <= {current.place.column, 1'b1};
        column_wdata <= {34'd0, read_high + SUM_BITS'(current.sums[2])};
      end
      PORT_CLOSE_READ_LOW: begin
        column_addr <= {close_column, 1'b0};
      end
      default: begin
        column_addr <= {close_column, 1'b1};
      end
    endcase
  end

  // close of a block row: level-0 means of every block column. The close
  // reads a column within a few cycles of the last update, while the next
  // block row overwrites that column only at the end of its 64-beat segment,
  // so no copy of the sums is kept.
  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_READ,
    CLOSE_WAIT,
    CLOSE_SIZE,
    CLOSE_DIVIDE,
    CLOSE_DIVIDING,
    CLOSE_WRITE
  } close_state_t;

  close_state_t close_state;
  logic [GRID_Y_BITS-1:0] close_row;
  logic close_final;
  logic pending;
  logic [GRID_Y_BITS-1:0] pending_row;
  logic pending_final;
  logic [2:0][SUM_BITS-1:0] block_sums;
  logic [2:0][VALUE_BITS-1:0] block_means;
  logic [1:0] channel;
  logic edge_width;
  logic edge_height;
  logic edge_block;
  logic [7:0] block_width;
  logic [7:0] block_height;
  logic [11:0] area_low;
  logic [11:0] area_high;
  logic [14:0] block_area;
  logic [17:0] block_divisor;
  logic divider_start;
  logic divider_done;
  logic [VALUE_BITS-1:0] divider_quotient;
  logic [SUM_BITS-1:0] divider_dividend;

  assign close_wants_port = close_state == CLOSE_READ;
  assign edge_width = close_column == grid_width - 1'b1 && frame_width[6:0] != '0;
  assign edge_height = close_row == grid_height - 1'b1 && frame_height[6:0] != '0;

  // block size and area, settled while the column's sums are read
  always_ff @(posedge clk) begin
    if (close_state == CLOSE_READ) begin
      edge_block <= edge_width | edge_height;
      block_width <= edge_width ? {1'b0, frame_width[6:0]} : 8'd128;
      block_height <= edge_height ? {1'b0, frame_height[6:0]} : 8'd128;
    end
    if (close_state == CLOSE_WAIT) begin
      area_low <= block_height * block_width[3:0];
      area_high <= block_height * block_width[7:4];
      block_area <= 15'(area_low) + {area_high[10:0], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      close_read_pipe <= '0;
    end else begin
      close_read_pipe <= {close_read_pipe[2:0], port_state == PORT_CLOSE_READ_LOW};
    end
  end

  always_ff @(posedge clk) begin
    if (close_read_pipe[2]) begin
      block_sums[0] <= column_rdata[SUM_BITS-1:0];
      block_sums[1] <= column_rdata[2*SUM_BITS-1:SUM_BITS];
    end
    if (close_read_pipe[3]) begin
      block_sums[2] <= column_rdata[SUM_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      close_state <= CLOSE_IDLE;
      pending <= 1'b0;
      close_done <= 1'b0;
      divider_start <= 1'b0;
      level0_en <= 1'b0;
    end else begin
      close_done <= 1'b0;
      divider_start <= 1'b0;
      level0_en <= 1'b0;
      if (close_row_request) begin
        pending <= 1'b1;
        pending_row <= current.place.row;
        pending_final <= current.place.frame_end;
      end
      case (close_state)
        CLOSE_IDLE: begin
          if (pending) begin
            pending <= close_row_request;
            close_row <= pending_row;
            close_final <= pending_final;
            close_column <= '0;
            close_state <= CLOSE_READ;
          end
        end
        CLOSE_READ: begin
          if (port_state == PORT_IDLE && queue_count == '0) begin
            close_state <= CLOSE_WAIT;
          end
        end
        CLOSE_WAIT: begin
          if (close_read_pipe[3]) begin
            close_state <= CLOSE_SIZE;
          end
        end
        CLOSE_SIZE: begin
          block_divisor <= {block_area, 3'b000};
          channel <= '0;
          if (edge_block) begin
            close_state <= CLOSE_DIVIDE;
          end else begin
            for (int c = 0; c < 3; c++) begin
              block_means[c] <= block_sums[c][SUM_BITS-1:SUM_BITS-VALUE_BITS];
            end
            close_state <= CLOSE_WRITE;
          end
        end
        CLOSE_DIVIDE: begin
          divider_start <= 1'b1;
          close_state <= CLOSE_DIVIDING;
        end
        CLOSE_DIVIDING: begin
          if (divider_done) begin
            block_means[channel] <= divider_quotient;
            channel <= channel + 1'b1;
            close_state <= channel == 2'd2 ? CLOSE_WRITE : CLOSE_DIVIDE;
          end
        end
        CLOSE_WRITE: begin
          level0_en <= 1'b1;
          level0_addr <= STORE_ADDR_BITS'(close_row) * STORE_ADDR_BITS'(LEVEL0_STRIDE) + STORE_ADDR_BITS'(close_column);
          level0_wdata <= {block_means[2], block_means[1], block_means[0]};
          close_column <= close_column + 1'b1;
          if (close_column == grid_width - 1'b1) begin
            close_done <= close_final;
            close_state <= CLOSE_IDLE;
          end else begin
            close_state <= CLOSE_READ;
          end
        end
        default: begin
          close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  // the channel count passes the last channel after the third quotient, while
  // the divider samples its dividend only at a start
  always_comb begin
    case (channel)
      2'd0: divider_dividend = block_sums[0];
      2'd1: divider_dividend = block_sums[1];
      default: divider_dividend = block_sums[2];
    endcase
  end

  vgc_divider #(
    .DIVIDEND_BITS(SUM_BITS),
    .DIVISOR_BITS(18),
    .QUOTIENT_BITS(VALUE_BITS)
  ) u_divider (
    .clk(clk),
    .rst(rst | restart),
    .start(divider_start),
    .dividend(divider_dividend),
    .divisor(block_divisor),
    .done(divider_done),
    .quotient(divider_quotient)
  );

endmodule
