module vgc_axil
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ready_rst,

  input  logic [AXIL_ADDR_BITS-1:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output logic config_enable,
  output logic config_bypass,
  output logic config_hold,
  output logic [WIDTH_BITS-1:0] config_width,
  output logic [HEIGHT_BITS-1:0] config_height,
  output logic [GRID_X_BITS-1:0] config_grid_width,
  output logic [GRID_Y_BITS-1:0] config_grid_height,
  output logic [7:0] config_alpha,
  output logic [3:0][THRESHOLD_BITS-1:0] config_threshold,

  input  logic status_frame,
  input  logic status_busy,
  input  logic status_map_valid,
  input  logic status_overrun,
  input  logic status_cut,
  input  logic core_rst,

  output logic request,
  output logic request_write,
  output target_t request_target,
  output logic [STORE_ADDR_BITS-1:0] request_index,
  output logic [1:0] request_part,
  output logic [31:0] request_wdata,
  output logic [3:0] request_wstrb,
  input  logic acknowledge,
  input  logic [1:0] response,
  input  logic [31:0] response_rdata
);

  // port registers
  logic aw_valid_in;
  logic [AXIL_ADDR_BITS-1:0] aw_addr_in;
  logic w_valid_in;
  logic [31:0] w_data_in;
  logic [3:0] w_strb_in;
  logic ar_valid_in;
  logic [AXIL_ADDR_BITS-1:0] ar_addr_in;

  always_ff @(posedge clk) begin
    aw_valid_in <= s_axil_awvalid;
    aw_addr_in <= s_axil_awaddr;
    w_valid_in <= s_axil_wvalid;
    w_data_in <= s_axil_wdata;
    w_strb_in <= s_axil_wstrb;
    ar_valid_in <= s_axil_arvalid;
    ar_addr_in <= s_axil_araddr;
  end

  // each ready is high for single edges, and the registered valid of that
  // edge tells whether a transfer took place
  logic aw_sampled;
  logic w_sampled;
  logic ar_sampled;
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [AXIL_ADDR_BITS-1:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic [AXIL_ADDR_BITS-1:0] ar_addr;
  logic write_start;
  logic read_start;

  assign aw_taken = aw_sampled & aw_valid_in;
  assign w_taken = w_sampled & w_valid_in;
  assign ar_taken = ar_sampled & ar_valid_in;

  always_ff @(posedge clk) begin
    if (ready_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      aw_sampled <= 1'b0;
      w_sampled <= 1'b0;
      ar_sampled <= 1'b0;
    end else begin
      s_axil_awready <= ~s_axil_awready & ~aw_full & ~aw_taken;
      s_axil_wready <= ~s_axil_wready & ~w_full & ~w_taken;
      s_axil_arready <= ~s_axil_arready & ~ar_full & ~ar_taken;
      aw_sampled <= s_axil_awready;
      w_sampled <= s_axil_wready;
      ar_sampled <= s_axil_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_taken | (aw_full & ~write_start);
      w_full <= w_taken | (w_full & ~write_start);
      ar_full <= ar_taken | (ar_full & ~read_start);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_taken) begin
      aw_addr <= aw_addr_in;
    end
    if (w_taken) begin
      w_data <= w_data_in;
      w_strb <= w_strb_in;
    end
    if (ar_taken) begin
      ar_addr <= ar_addr_in;
    end
  end

  // the core's answer, taken at one edge so that it is seen whole
  logic core_acknowledge;
  logic [1:0] core_response;
  logic [31:0] core_rdata;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_acknowledge <= acknowledge;
    core_response <= response;
    core_rdata <= response_rdata;
    core_in_reset <= core_rst;
  end

  // one transaction at a time, a waiting write first
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RELEASE,
    RESPOND
  } state_t;

  state_t state;
  logic serving_write;
  logic [AXIL_ADDR_BITS-1:0] address;
  logic [2:0] region;
  logic [11:0] register_word;
  logic memory_hit;
  target_t memory_target;
  logic register_hit;
  logic [31:0] register_value;

  // each channel's ready pulses in a phase of its own, so a write raised
  // together with a read can be taken an edge after the read. a write whose
  // address and data are both taken or still offered holds the read back.
  logic write_waiting;

  assign write_waiting = (aw_full | aw_valid_in) & (w_full | w_valid_in);
  assign write_start = state == IDLE && !core_acknowledge && aw_full && w_full;
  assign read_start = state == IDLE && !core_acknowledge && !write_waiting && ar_full;
  assign address = write_start ? aw_addr : ar_addr;
  assign region = address[16:14];
  assign register_word = address[13:2];

  // address decode
  always_comb begin
    memory_hit = 1'b1;
    memory_target = TARGET_COLUMN;
    case (region)
      3'd1: begin
        memory_target = TARGET_COLUMN;
        memory_hit = address[13:10] == '0;
      end
      3'd2: begin
        memory_target = TARGET_ROW;
        memory_hit = address[13:10] == '0;
      end
      3'd3: memory_target = target_t'(TARGET_KERNEL0 + 4'(address[13:12]));
      // words beyond the store respond with DECERR. The index is shifted
      // rather than compared, so that a store filling its window decodes to
      // a constant and adds no logic.
      3'd4: begin
        memory_target = TARGET_LEVEL0;
        memory_hit = (address[13:3] >> STORE_ADDR_BITS) == '0;
      end
      3'd5: begin
        memory_target = TARGET_PYRAMID;
        memory_hit = (address[13:3] >> STORE_ADDR_BITS) == '0;
      end
      3'd6: begin
        memory_target = TARGET_MAP;
        memory_hit = (address[13:3] >> STORE_ADDR_BITS) == '0;
      end
      default: memory_hit = 1'b0;
    endcase
  end

  always_comb begin
    register_hit = region == 3'd0 && (register_word <= 12'd6 || (register_word >= 12'd8 && register_word <= 12'd11));
    case (register_word)
      12'd0: register_value = ID_VALUE;
      12'd1: register_value = 32'(LANES);
      12'd2: register_value = {29'd0, config_hold, config_bypass, config_enable};
      12'd4: register_value = {22'd0, status_cut, status_overrun, 5'd0, status_map_valid, status_busy, status_frame};
      12'd5: register_value = {3'd0, config_height, 3'd0, config_width};
      12'd6: register_value = {24'd0, config_alpha};
      12'd8, 12'd9, 12'd10, 12'd11: register_value = {7'd0, config_threshold[register_word[1:0]]};
      default: register_value = '0;
    endcase
  end

  // register writes, byte by byte
  logic [31:0] written;
  logic [WIDTH_BITS-1:0] written_width;
  logic [HEIGHT_BITS-1:0] written_height;
  logic size_valid;

  always_comb begin
    written = register_value;
    for (int b = 0; b < 4; b++) begin
      if (w_strb[b]) begin
        written[8*b +: 8] = w_data[8*b +: 8];
      end
    end
  end

  assign written_width = {written[12:1], 1'b0};
  assign written_height = written[28:16];
  assign size_valid = written_width >= 13'd256 && written_width <= MAX_FRAME_WIDTH
                   && written_height >= 13'd128 && written_height <= MAX_FRAME_HEIGHT;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_enable <= 1'b0;
      config_bypass <= 1'b0;
      config_hold <= 1'b0;
      config_width <= MAX_FRAME_WIDTH;
      config_height <= MAX_FRAME_HEIGHT;
      config_grid_width <= MAX_GRID_WIDTH;
      config_grid_height <= MAX_GRID_HEIGHT;
      config_alpha <= 8'd16;
      config_threshold <= '1;
    end else if (write_start && register_hit) begin
      case (register_word)
        12'd2: begin
          config_enable <= written[0];
          config_bypass <= written[1];
          config_hold <= written[2];
        end
        12'd5: begin
          if (size_valid) begin
            config_width <= written_width;
            config_height <= written_height;
            config_grid_width <= GRID_X_BITS'((written_width + 13'd127) >> 7);
            config_grid_height <= GRID_Y_BITS'((written_height + 13'd127) >> 7);
          end
        end
        12'd6: config_alpha <= written[7:0];
        12'd8, 12'd9, 12'd10, 12'd11: config_threshold[register_word[1:0]] <= written[THRESHOLD_BITS-1:0];
        default: begin
        end
      endcase
    end
  end

  // requests to the core
  logic needs_core;

  assign needs_core = memory_hit || (write_start && register_hit && (register_word == 12'd3 || register_word == 12'd4));

  always_ff @(posedge clk) begin
    if (write_start || read_start) begin
      serving_write <= write_start;
      request_write <= write_start;
      request_target <= memory_hit ? memory_target : register_word == 12'd3 ? TARGET_START : TARGET_STATUS;
      request_index <= region == 3'd3 ? STORE_ADDR_BITS'(address[11:4]) : STORE_ADDR_BITS'(address[13:3]);
      request_part <= region == 3'd3 ? address[3:2] : {1'b0, address[2]};
      request_wdata <= w_data;
      request_wstrb <= w_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (write_start || read_start) begin
            if (needs_core) begin
              request <= 1'b1;
              state <= CORE;
            end else begin
              state <= RESPOND;
              if (write_start) begin
                s_axil_bvalid <= 1'b1;
                s_axil_bresp <= !register_hit ? RESP_DECERR : (register_word == 12'd5 && !size_valid) ? RESP_SLVERR : RESP_OKAY;
              end else begin
                s_axil_rvalid <= 1'b1;
                s_axil_rresp <= register_hit ? RESP_OKAY : RESP_DECERR;
                s_axil_rdata <= register_hit ? register_value : '0;
              end
            end
          end
        end
        CORE: begin
          if (core_acknowledge || core_in_reset) begin
            request <= 1'b0;
            state <= RELEASE;
            if (serving_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= core_acknowledge ? core_response : RESP_SLVERR;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= core_acknowledge ? core_response : RESP_SLVERR;
              s_axil_rdata <= core_acknowledge && core_response == RESP_OKAY ? core_rdata : '0;
            end
          end
        end
        RELEASE: begin
          if (!core_acknowledge) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (!s_axil_bvalid && !s_axil_rvalid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
