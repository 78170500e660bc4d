module vgc_sequencer
  import vgc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(RF_ENTRIES),
  localparam int COARSE_COLUMNS = LANES / 2 + 2,
  localparam int LANE_BITS = $clog2(LANES)
)
(
  input  logic clk,
  input  logic rst,

  // work control
  input  logic start,
  output logic busy,
  output logic done,

  input  logic [3:0][GRID_X_BITS-1:0] level_width,
  input  logic [3:0][GRID_Y_BITS-1:0] level_height,
  input  logic [WIDTH_BITS-1:0] frame_width,
  input  logic [HEIGHT_BITS-1:0] frame_height,
  input  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,

  // pyramid build
  output logic build_start,
  input  logic build_done,

  // lanes and register-file reads
  output logic read_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] read_entry,
  output logic tap_row,
  output logic tap_first,

  // coefficient buffer
  output logic select_upsample,
  output logic [1:0] select_tap,
  output logic [LANES-1:0][2:0] lane_zone,
  output logic advance,
  output logic fill_valid,
  output logic [2:0] fill_zone,
  output logic [1:0] fill_level,

  // kernel memories
  output logic [3:0] kernel_en,
  output logic [KERNEL_ADDR_BITS-1:0] kernel_addr,

  // loader rows
  output logic row_start,
  output logic [1:0] row_level,
  output logic signed [7:0] row_y,
  output logic signed [7:0] row_x,
  output logic [1:0] row_slot,

  // recombination
  output logic coarse_start,
  output logic [1:0] coarse_level,
  output logic [6:0] coarse_column,
  output logic [5:0] coarse_row,
  output logic [1:0] coarse_slot,
  output logic capture,
  output logic [1:0] capture_level,
  output logic [6:0] capture_column,
  output logic [5:0] capture_row,
  input  logic recombine_busy
);

  // tile schedule, in cycles of the register-file read from the tile start
  // the next tile's first row follows row 13 at once, and its second row
  // waits for cycle 325, from which kernel row 12 stays ahead of the writes
  // in its upper row's slot
  // the coarse sums are written one a cycle, so late that the last ones
  // reach the upsample through the bypass
  // the work opens with the end of a tile without taps, which loads the
  // first tile's rows, zones and kernel words
  localparam int KERNEL_CYCLES = 2 * TAPS;
  localparam int ROW_LEAD = 4;
  localparam int FIRST_ROW_WRITE = 302 + LANES;
  localparam int SECOND_ROW_WRITE = (FIRST_ROW_WRITE + ROW_ENTRIES > 325) ? FIRST_ROW_WRITE + ROW_ENTRIES : 325;
  localparam int COARSE_WRITE = 345 - 3 * COARSE_COLUMNS - (LANES % 2);
  localparam int GAP = (SECOND_ROW_WRITE + ROW_ENTRIES > COARSE_WRITE) ? SECOND_ROW_WRITE + ROW_ENTRIES - COARSE_WRITE : 0;
  localparam int UPSAMPLE_CYCLES = 8;
  localparam int PERIOD_FINE = KERNEL_CYCLES + UPSAMPLE_CYCLES;
  localparam int PERIOD_SHARED = KERNEL_CYCLES + GAP + UPSAMPLE_CYCLES;
  localparam int PERIOD_COARSEST = 344;
  localparam int VIRTUAL_START = 290;
  localparam int CAPTURE_TICK = 3;
  localparam int TICK_BITS = 9;

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    TILES,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  logic [TICK_BITS-1:0] tick;
  logic [TICK_BITS-1:0] period;
  logic [TICK_BITS-1:0] upsample_start;
  logic [TICK_BITS-1:0] coarse_tick;
  logic switch_tile;

  // previous, current and next tile
  logic current_valid;
  logic [1:0] current_level;
  logic [6:0] current_column;
  logic [5:0] current_row;
  logic [1:0] current_slot;
  logic [1:0][LANES-1:0][2:0] current_zone;
  logic [ZONES-1:0] current_present;
  logic previous_valid;
  logic [1:0] previous_level;
  logic [6:0] previous_column;
  logic [5:0] previous_row;
  logic next_valid;
  logic [1:0] next_level;
  logic [6:0] next_column;
  logic [5:0] next_row;
  logic [1:0] next_slot;
  logic [1:0][LANES-1:0][2:0] next_zone;
  logic [ZONES-1:0] next_present;
  logic after_valid;
  logic [1:0] after_level;
  logic [6:0] after_column;
  logic [5:0] after_row;

  // taps of the current tile
  logic kernel_phase;
  logic upsample_phase;
  logic [3:0] kernel_row;
  logic [3:0] kernel_column;
  logic tap_line;
  logic [1:0] word_tap;
  logic [1:0] upper_slot;
  logic [1:0] lower_slot;
  logic [1:0] free_slot;
  logic [1:0] coarse_slot_of_tile;
  logic [2:0] upsample_step;
  logic [1:0] upsample_tap;
  logic upsample_line;

  // zones of the next tile
  logic zone_active;
  logic zone_line;
  logic [LANE_BITS-1:0] zone_lane;
  logic zone_request;
  logic [6:0] zone_column;
  logic [5:0] zone_row;
  logic zone_inside;
  logic [7:0] zone_request_tag;
  logic [7:0] zone_result_tag;
  logic zone_result_inside;
  logic zone_result_line;
  logic [LANE_BITS-1:0] zone_result_lane;
  logic zone_valid;
  logic [2:0] zone_value;

  // kernel reads
  logic [7:0] current_present_padded;
  logic [7:0] next_present_padded;
  logic current_read;
  logic next_read;
  logic [2:0] read_zone;
  logic [5:0] read_word;
  logic [2:0] next_read_zone;

  // loader rows
  logic own_row;
  logic first_row;
  logic second_row;

  function automatic logic [ENTRY_BITS-1:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: slot_base = '0;
      2'd1: slot_base = ENTRY_BITS'(ROW_ENTRIES);
      default: slot_base = ENTRY_BITS'(2 * ROW_ENTRIES);
    endcase
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(step);
    if (sum >= 3'd3) begin
      slot_after = 2'(sum - 3'd3);
    end else begin
      slot_after = 2'(sum);
    end
  endfunction

  // period and phases of the current tile
  // levels 1 and 2 wait before the upsample, because there the loader and
  // the coarse reads share the pyramid store
  always_comb begin
    if (!current_valid || current_level == 2'd3) begin
      period = TICK_BITS'(PERIOD_COARSEST);
    end else if (current_level == 2'd0) begin
      period = TICK_BITS'(PERIOD_FINE);
    end else begin
      period = TICK_BITS'(PERIOD_SHARED);
    end
    if (current_level == 2'd0) begin
      upsample_start = TICK_BITS'(KERNEL_CYCLES);
      coarse_tick = TICK_BITS'(COARSE_WRITE - ROW_LEAD);
    end else begin
      upsample_start = TICK_BITS'(KERNEL_CYCLES + GAP);
      coarse_tick = TICK_BITS'(COARSE_WRITE + GAP - ROW_LEAD);
    end
  end

  assign switch_tile = (state == TILES) && (tick == period - 1'b1);
  assign kernel_phase = current_valid && (tick < TICK_BITS'(KERNEL_CYCLES));
  assign upsample_phase = current_valid && (current_level != 2'd3) && (tick >= upsample_start)
                        && (tick < upsample_start + TICK_BITS'(UPSAMPLE_CYCLES));

  // work state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      build_start <= 1'b0;
    end else begin
      build_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUILD;
            build_start <= 1'b1;
          end
        end
        BUILD: begin
          if (build_done) begin
            state <= TILES;
          end
        end
        TILES: begin
          if (switch_tile && !next_valid) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (tick > TICK_BITS'(CAPTURE_TICK + 1) && !recombine_busy) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISH;

  // tile clock
  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      tick <= TICK_BITS'(VIRTUAL_START);
    end else if (switch_tile) begin
      tick <= '0;
    end else begin
      tick <= tick + 1'b1;
    end
  end

  // tile order, levels 3 to 0 in strips of two rows
  always_comb begin
    after_valid = 1'b1;
    after_level = next_level;
    after_column = next_column + 7'(LANES);
    after_row = next_row;
    if (next_column + 7'(LANES) >= 7'(level_width[next_level])) begin
      after_column = '0;
      after_row = next_row + 6'd2;
      if (next_row + 6'd2 >= level_height[next_level]) begin
        after_row = '0;
        after_level = next_level - 2'd1;
        if (next_level == 2'd0) begin
          after_valid = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (state == BUILD) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      next_valid <= 1'b1;
    end else if (switch_tile) begin
      current_valid <= next_valid;
      previous_valid <= current_valid;
      next_valid <= after_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      next_level <= 2'd3;
      next_column <= '0;
      next_row <= '0;
      current_slot <= 2'd1;
    end else if (switch_tile) begin
      previous_level <= current_level;
      previous_column <= current_column;
      previous_row <= current_row;
      current_level <= next_level;
      current_column <= next_column;
      current_row <= next_row;
      current_slot <= next_slot;
      current_zone <= next_zone;
      current_present <= next_present;
      next_level <= after_level;
      next_column <= after_column;
      next_row <= after_row;
    end
  end

  // each tile takes 14 rows, so its first row moves two slots on
  assign next_slot = slot_after(current_slot, 2'd2);
  assign coarse_slot_of_tile = slot_after(current_slot, 2'd1);

  // kernel taps, upper then lower output row
  always_ff @(posedge clk) begin
    if (state == BUILD || switch_tile) begin
      kernel_row <= '0;
      kernel_column <= '0;
      tap_line <= 1'b0;
      word_tap <= '0;
      if (state == BUILD) begin
        upper_slot <= 2'd0;
        lower_slot <= 2'd1;
      end else begin
        upper_slot <= next_slot;
        lower_slot <= slot_after(next_slot, 2'd1);
      end
    end else if (kernel_phase) begin
      tap_line <= ~tap_line;
      if (tap_line) begin
        word_tap <= word_tap + 2'd1;
        if (kernel_column == 4'd12) begin
          kernel_column <= '0;
          kernel_row <= kernel_row + 4'd1;
          upper_slot <= lower_slot;
          lower_slot <= free_slot;
        end else begin
          kernel_column <= kernel_column + 4'd1;
        end
      end
    end
  end

  assign free_slot = 2'd3 - upper_slot - lower_slot;

  // upsample taps, near, side, side across rows and far
  assign upsample_step = 3'(tick - upsample_start);
  assign upsample_tap = upsample_step[2:1];
  assign upsample_line = upsample_step[0];

  // register-file addresses and lane control
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0] near_column;
    logic [2:0] far_column;
    logic [2:0] column;
    logic [ENTRY_BITS-1:0] line_base;
    logic odd;

    // coarse columns from floor(ox0 / 2) - 1 for an even ox0, floor(ox0 / 2) otherwise
    assign odd = current_column[0] ^ k[0];
    assign near_column = 3'((32'(current_column[0]) + k) / 2) + 3'(!current_column[0]);
    assign far_column = odd ? near_column + 3'd1 : near_column - 3'd1;
    assign column = upsample_tap[0] ? far_column : near_column;

    always_comb begin
      if (upsample_tap[1] == 1'b0) begin
        line_base = slot_base(coarse_slot_of_tile);
      end else if (!upsample_line) begin
        line_base = slot_base(coarse_slot_of_tile) + ENTRY_BITS'(COARSE_COLUMNS);
      end else begin
        line_base = slot_base(coarse_slot_of_tile) + ENTRY_BITS'(2 * COARSE_COLUMNS);
      end
    end

    always_ff @(posedge clk) begin
      if (upsample_phase) begin
        read_entry[k] <= line_base + ENTRY_BITS'(column);
        lane_zone[k] <= current_zone[upsample_line][k];
      end else begin
        read_entry[k] <= slot_base(tap_line ? lower_slot : upper_slot) + ENTRY_BITS'(kernel_column) + ENTRY_BITS'(k);
        lane_zone[k] <= current_zone[tap_line][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (state == TILES) && (kernel_phase || upsample_phase);
    end
  end

  always_ff @(posedge clk) begin
    tap_row <= upsample_phase ? upsample_line : tap_line;
    tap_first <= tick < TICK_BITS'(2);
    select_upsample <= upsample_phase;
    select_tap <= upsample_phase ? upsample_tap : word_tap;
  end

  // kernel words
  // each word of four taps is read once for each zone of the tile during
  // the word before, and the next tile's first words at the end of this one
  assign current_present_padded = 8'(current_present);
  assign next_present_padded = 8'(next_present);
  assign read_zone = tick[2:0];
  assign read_word = tick[8:3] + 6'd1;
  assign next_read_zone = 3'(tick - (period - TICK_BITS'(8)));
  assign current_read = kernel_phase && (tick < TICK_BITS'(8 * (ZONE_WORDS - 1)))
                      && current_present_padded[read_zone];
  assign next_read = (state == TILES) && next_valid && (tick >= period - TICK_BITS'(8))
                   && (tick < period - TICK_BITS'(3)) && next_present_padded[next_read_zone];

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_en <= '0;
      fill_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      kernel_en <= '0;
      if (current_read) begin
        kernel_en[current_level] <= 1'b1;
      end else if (next_read) begin
        kernel_en[next_level] <= 1'b1;
      end
      fill_valid <= current_read | next_read;
      advance <= (kernel_phase && tick < TICK_BITS'(8 * (ZONE_WORDS - 1)) && tick[2:0] == 3'd7) || switch_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_addr <= '0;
    end else if (current_read) begin
      kernel_addr <= KERNEL_ADDR_BITS'(ZONE_WORDS * 32'(read_zone)) + KERNEL_ADDR_BITS'(read_word);
    end else if (next_read) begin
      kernel_addr <= KERNEL_ADDR_BITS'(ZONE_WORDS * 32'(next_read_zone));
    end
  end

  always_ff @(posedge clk) begin
    if (current_read) begin
      fill_zone <= read_zone;
      fill_level <= current_level;
    end else begin
      fill_zone <= next_read_zone;
      fill_level <= next_level;
    end
  end

  // loader rows
  // rows 2 to 13 of this tile load in its kernel rows 0 to 11, and rows 0
  // and 1 of the next tile late in kernel rows 11 and 12
  assign own_row = kernel_phase && !tap_line && kernel_column == 4'd0 && kernel_row <= 4'd11;
  assign first_row = (state == TILES) && next_valid && tick == TICK_BITS'(FIRST_ROW_WRITE - ROW_LEAD);
  assign second_row = (state == TILES) && next_valid && tick == TICK_BITS'(SECOND_ROW_WRITE - ROW_LEAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_start <= 1'b0;
    end else begin
      row_start <= own_row || first_row || second_row;
    end
  end

  always_ff @(posedge clk) begin
    if (own_row) begin
      row_level <= current_level;
      row_y <= 8'(current_row) - 8'sd4 + 8'(kernel_row);
      row_x <= 8'(current_column) - 8'sd6;
      row_slot <= free_slot;
    end else if (first_row) begin
      row_level <= next_level;
      row_y <= 8'(next_row) - 8'sd6;
      row_x <= 8'(next_column) - 8'sd6;
      row_slot <= next_slot;
    end else begin
      row_level <= next_level;
      row_y <= 8'(next_row) - 8'sd5;
      row_x <= 8'(next_column) - 8'sd6;
      row_slot <= slot_after(next_slot, 2'd1);
    end
  end

  // coarse sums and results
  // the previous tile's results are taken before the accumulators restart
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_start <= 1'b0;
      capture <= 1'b0;
    end else begin
      coarse_start <= (state == TILES) && current_valid && (current_level != 2'd3) && (tick == coarse_tick);
      capture <= ((state == TILES) || (state == DRAIN)) && previous_valid && (tick == TICK_BITS'(CAPTURE_TICK));
    end
  end

  always_ff @(posedge clk) begin
    coarse_level <= current_level;
    coarse_column <= current_column;
    coarse_row <= current_row;
    coarse_slot <= coarse_slot_of_tile;
    capture_level <= previous_level;
    capture_column <= previous_column;
    capture_row <= previous_row;
  end

  // zones of the next tile, computed during this one
  always_ff @(posedge clk) begin
    if (rst) begin
      zone_active <= 1'b0;
    end else if (state == BUILD || switch_tile) begin
      zone_active <= 1'b1;
    end else if (zone_line && zone_lane == LANE_BITS'(LANES - 1)) begin
      zone_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD || switch_tile) begin
      zone_line <= 1'b0;
      zone_lane <= '0;
    end else if (zone_active) begin
      if (zone_lane == LANE_BITS'(LANES - 1)) begin
        zone_lane <= '0;
        zone_line <= 1'b1;
      end else begin
        zone_lane <= zone_lane + 1'b1;
      end
    end
  end

  assign zone_request = zone_active;
  assign zone_column = next_column + 7'(zone_lane);
  assign zone_row = next_row + 6'(zone_line);
  assign zone_inside = (zone_column < 7'(level_width[next_level])) && (zone_row < level_height[next_level]);

  assign zone_request_tag = 8'({zone_inside, zone_line, zone_lane});

  vgc_zone u_zone (
    .clk(clk),
    .rst(rst),
    .request(zone_request),
    .request_tag(zone_request_tag),
    .level(next_level),
    .column(zone_column),
    .row(zone_row),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .zone_threshold(zone_threshold),
    .result_valid(zone_valid),
    .result_tag(zone_result_tag),
    .zone(zone_value)
  );

  assign zone_result_inside = zone_result_tag[LANE_BITS+1];
  assign zone_result_line = zone_result_tag[LANE_BITS];
  assign zone_result_lane = zone_result_tag[LANE_BITS-1:0];

  // outputs outside the grid take the zone of the tile's first output,
  // so they add no kernel reads
  always_ff @(posedge clk) begin
    if (state == BUILD || switch_tile) begin
      next_present <= '0;
    end else if (zone_valid && zone_result_inside) begin
      next_present[zone_value] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (zone_valid) begin
      if (zone_result_inside) begin
        next_zone[zone_result_line][zone_result_lane] <= zone_value;
      end else begin
        next_zone[zone_result_line][zone_result_lane] <= next_zone[0][0];
      end
    end
  end

endmodule
