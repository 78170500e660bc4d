module vgc_window
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic request,
  input  logic request_write,
  input  target_t request_target,
  input  logic [STORE_ADDR_BITS-1:0] request_index,
  input  logic [1:0] request_part,
  input  logic [31:0] request_wdata,
  input  logic [3:0] request_wstrb,
  output logic acknowledge,
  output logic [1:0] response,
  output logic [31:0] response_rdata,

  input  logic frame_active,
  input  logic sof_now,
  input  logic busy,
  output logic start_command,
  output logic clear_overrun,
  output logic clear_cut,
  output logic invalidate_map,

  output logic [8:0] select,
  output logic mem_en,
  output logic mem_we,
  output logic [STORE_ADDR_BITS-1:0] mem_addr,
  output logic [KERNEL_WORD_BITS-1:0] mem_wdata,
  input  logic [SMALL_WORD_BITS-1:0] column_rdata,
  input  logic [SMALL_WORD_BITS-1:0] row_rdata,
  input  logic [3:0][KERNEL_WORD_BITS-1:0] kernel_rdata,
  input  logic [WORD_BITS-1:0] level0_rdata,
  input  logic [WORD_BITS-1:0] pyramid_rdata,
  input  logic [WORD_BITS-1:0] map_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    READ,
    WAIT,
    MERGE,
    WRITE,
    ANSWER
  } state_t;

  state_t state;
  logic orphan;
  logic stale;
  logic write;
  target_t target;
  logic [STORE_ADDR_BITS-1:0] index;
  logic [1:0] part;
  logic [31:0] wdata;
  logic [3:0] wstrb;

  logic is_memory;
  logic is_kernel;
  logic allowed;
  logic [8:0] target_select;
  logic [KERNEL_WORD_BITS-1:0] word;
  logic [KERNEL_WORD_BITS-1:0] merged;
  logic [KERNEL_WORD_BITS-1:0] width_mask;

  assign is_memory = target <= TARGET_MAP;
  assign is_kernel = target >= TARGET_KERNEL0 && target <= TARGET_KERNEL3;
  // a start-of-frame beat still in the input registers already counts as a
  // frame, so an access taken here has written its word before the row cache
  // reads its memory, at the earliest five edges after that beat
  assign allowed = ~busy & (is_kernel | ~(frame_active | sof_now));

  always_comb begin
    target_select = '0;
    for (int m = 0; m < 9; m++) begin
      target_select[m] = target == target_t'(m);
    end
  end

  // word as read, widened to the kernel word
  always_comb begin
    word = '0;
    width_mask = '0;
    case (target)
      TARGET_COLUMN: begin
        word = KERNEL_WORD_BITS'(column_rdata);
        width_mask = KERNEL_WORD_BITS'({SMALL_WORD_BITS{1'b1}});
      end
      TARGET_ROW: begin
        word = KERNEL_WORD_BITS'(row_rdata);
        width_mask = KERNEL_WORD_BITS'({SMALL_WORD_BITS{1'b1}});
      end
      TARGET_KERNEL0, TARGET_KERNEL1, TARGET_KERNEL2, TARGET_KERNEL3: begin
        word = kernel_rdata[2'(target - TARGET_KERNEL0)];
        width_mask = '1;
      end
      TARGET_LEVEL0: begin
        word = KERNEL_WORD_BITS'(level0_rdata);
        width_mask = KERNEL_WORD_BITS'({WORD_BITS{1'b1}});
      end
      TARGET_PYRAMID: begin
        word = KERNEL_WORD_BITS'(pyramid_rdata);
        width_mask = KERNEL_WORD_BITS'({WORD_BITS{1'b1}});
      end
      default: begin
        word = KERNEL_WORD_BITS'(map_rdata);
        width_mask = KERNEL_WORD_BITS'({WORD_BITS{1'b1}});
      end
    endcase
  end

  always_comb begin
    // parts are picked by constant selects, since a variable part-select
    // becomes a signed base in the mutation netlist, which the simulator
    // there misreads
    merged = word;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        if (part == 2'(q) && wstrb[b]) begin
          merged[32*q + 8*b +: 8] = wdata[8*b +: 8];
        end
      end
    end
    merged = merged & width_mask;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write <= request_write;
      target <= request_target;
      index <= request_index;
      part <= request_part;
      wdata <= request_wdata;
      wstrb <= request_wstrb;
    end
  end

  // four-phase handshake; a request withdrawn by an AXI4-Lite reset is
  // finished in the core but never acknowledged. A request already raised
  // when the core reset ends is left until it falls, since the slave has
  // answered it with SLVERR from its copy of the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      orphan <= 1'b0;
      stale <= 1'b1;
      acknowledge <= 1'b0;
      response <= RESP_OKAY;
      select <= '0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      start_command <= 1'b0;
      clear_overrun <= 1'b0;
      clear_cut <= 1'b0;
      invalidate_map <= 1'b0;
    end else begin
      start_command <= 1'b0;
      clear_overrun <= 1'b0;
      clear_cut <= 1'b0;
      invalidate_map <= 1'b0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      if (state != IDLE && !request) begin
        orphan <= 1'b1;
      end
      if (!request) begin
        stale <= 1'b0;
      end
      case (state)
        IDLE: begin
          orphan <= 1'b0;
          if (acknowledge) begin
            acknowledge <= request;
          end else if (request && !stale) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          response <= RESP_OKAY;
          response_rdata <= '0;
          state <= ANSWER;
          if (target == TARGET_START) begin
            if (wstrb[0] && wdata[0]) begin
              if (busy || frame_active || sof_now) begin
                response <= RESP_SLVERR;
              end else begin
                start_command <= 1'b1;
              end
            end
          end else if (target == TARGET_STATUS) begin
            clear_overrun <= wstrb[1] & wdata[8];
            clear_cut <= wstrb[1] & wdata[9];
          end else if (!is_memory || !allowed) begin
            response <= RESP_SLVERR;
          end else begin
            select <= target_select;
            mem_en <= 1'b1;
            state <= READ;
            invalidate_map <= write && (target == TARGET_MAP || target == TARGET_ROW);
          end
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= MERGE;
        end
        MERGE: begin
          case (part)
            2'd0: response_rdata <= word[31:0];
            2'd1: response_rdata <= word[63:32];
            2'd2: response_rdata <= word[95:64];
            default: response_rdata <= word[127:96];
          endcase
          if (write) begin
            mem_en <= 1'b1;
            mem_we <= 1'b1;
            state <= WRITE;
          end else begin
            select <= '0;
            state <= ANSWER;
          end
        end
        WRITE: begin
          select <= '0;
          state <= ANSWER;
        end
        default: begin
          acknowledge <= ~orphan & request;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= index;
    mem_wdata <= merged;
  end

endmodule
