package vgc_model_pkg;

  // the model's arrays hold the largest grid and store of every layout
  localparam int GRID_COLUMNS = 60;
  localparam int GRID_ROWS = 34;
  localparam int STORE_CAPACITY = 2048;
  localparam int LEVELS = 4;
  localparam int ZONES = 5;
  localparam int TAPS = 13;
  localparam int KERNEL_WORDS = 43;
  localparam int MIN_WIDTH = 256;
  localparam int MIN_HEIGHT = 128;

  // sizes that differ between the mainline and a derivative
  typedef struct packed {
    int grid_columns;
    int grid_rows;
    int max_width;
    int max_height;
    int store_words;
    int level0_stride;
    int level1_stride;
    int level2_stride;
    int level3_stride;
    int level2_base;
    int level3_base;
    int sum_base;
    logic [31:0] id_value;
  } layout_t;

  localparam layout_t LAYOUT_8K = '{
    grid_columns: 60,
    grid_rows: 34,
    max_width: 7680,
    max_height: 4320,
    store_words: 2048,
    level0_stride: 60,
    level1_stride: 30,
    level2_stride: 15,
    level3_stride: 8,
    level2_base: 510,
    level3_base: 645,
    sum_base: 685,
    id_value: 32'h5647_4303
  };

  // the layout under test, which a derivative's bench sets before it starts
  layout_t layout = LAYOUT_8K;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // register offsets
  localparam logic [16:0] REG_ID = 17'h00000;
  localparam logic [16:0] REG_CAPS = 17'h00004;
  localparam logic [16:0] REG_CTRL = 17'h00008;
  localparam logic [16:0] REG_START = 17'h0000C;
  localparam logic [16:0] REG_STATUS = 17'h00010;
  localparam logic [16:0] REG_FRAME_SIZE = 17'h00014;
  localparam logic [16:0] REG_ALPHA = 17'h00018;
  localparam logic [16:0] REG_ZONE_THRESHOLD0 = 17'h00020;

  // window bases
  localparam logic [16:0] WINDOW_COLUMN = 17'h04000;
  localparam logic [16:0] WINDOW_ROWCACHE = 17'h08000;
  localparam logic [16:0] WINDOW_KERNEL = 17'h0C000;
  localparam logic [16:0] WINDOW_LEVEL0 = 17'h10000;
  localparam logic [16:0] WINDOW_PYRAMID = 17'h14000;
  localparam logic [16:0] WINDOW_MAP = 17'h18000;
  localparam logic [16:0] WINDOW_END = 17'h1C000;

  // status bits
  localparam int STATUS_FRAME = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_MAP_VALID = 2;
  localparam int STATUS_OVERRUN = 8;
  localparam int STATUS_CUT = 9;

  typedef enum int {
    MEMORY_NONE,
    MEMORY_COLUMN,
    MEMORY_ROWCACHE,
    MEMORY_KERNEL,
    MEMORY_LEVEL0,
    MEMORY_PYRAMID,
    MEMORY_MAP
  } memory_e;

  typedef struct packed {
    logic enable;
    logic bypass;
    logic hold;
    logic [12:0] width;
    logic [12:0] height;
    logic [7:0] alpha;
    logic [3:0][24:0] threshold;
  } config_t;

  function automatic config_t reset_config();
    config_t c;
    c.enable = 1'b0;
    c.bypass = 1'b0;
    c.hold = 1'b0;
    c.width = 13'(layout.max_width);
    c.height = 13'(layout.max_height);
    c.alpha = 8'd16;
    for (int i = 0; i < 4; i++)
      c.threshold[i] = 25'h1FF_FFFF;
    return c;
  endfunction

  // store layouts, at the strides of the layout's largest grid
  function automatic int level_stride(int level);
    case (level)
      0: return layout.level0_stride;
      1: return layout.level1_stride;
      2: return layout.level2_stride;
      default: return layout.level3_stride;
    endcase
  endfunction

  function automatic int pyramid_level_base(int level);
    case (level)
      1: return 0;
      2: return layout.level2_base;
      default: return layout.level3_base;
    endcase
  endfunction

  function automatic int level0_address(int x, int y);
    return level_stride(0) * y + x;
  endfunction

  function automatic int pyramid_address(int level, int x, int y);
    return pyramid_level_base(level) + level_stride(level) * y + x;
  endfunction

  function automatic int sum_address(int level, int x, int y);
    return layout.sum_base + pyramid_address(level, x, y);
  endfunction

  function automatic int map_address(int x, int y);
    return level_stride(0) * y + x;
  endfunction

  function automatic int rowcache_address(int slot, int x);
    return 64 * slot + x;
  endfunction

  function automatic logic [38:0] pack_rgb13(int r, int g, int b);
    logic [38:0] word;
    word[12:0] = r[12:0];
    word[25:13] = g[12:0];
    word[38:26] = b[12:0];
    return word;
  endfunction

  function automatic int rgb13_channel(logic [38:0] word, int channel);
    return int'(word[13 * channel +: 13]);
  endfunction

  function automatic int ceil_half(int value);
    return (value + 1) / 2;
  endfunction

  class vgc_model;

    // register bank and core state
    config_t bank;
    config_t shadow;
    bit core_in_reset;
    bit status_overrun;
    bit status_cut;
    bit frame_active;
    bit work_running;
    bit map_valid;
    int map_columns;
    int map_rows;

    // memories with a mask of the bits the model knows
    logic [38:0] level0 [STORE_CAPACITY];
    logic [38:0] level0_known [STORE_CAPACITY];
    logic [38:0] pyramid [STORE_CAPACITY];
    logic [38:0] pyramid_known [STORE_CAPACITY];
    logic [38:0] glare_map [STORE_CAPACITY];
    logic [38:0] glare_map_known [STORE_CAPACITY];
    logic [63:0] rowcache [128];
    logic [63:0] rowcache_known [128];
    logic [63:0] column [128];
    logic [63:0] column_known [128];
    logic [127:0] kernel [LEVELS][256];
    logic [127:0] kernel_known [LEVELS][256];

    // results of the last work
    int grid_columns [LEVELS];
    int grid_rows [LEVELS];
    int level_value [LEVELS][GRID_ROWS][GRID_COLUMNS][3];
    int level_sum [LEVELS][GRID_ROWS][GRID_COLUMNS][3];
    int level_zone [LEVELS][GRID_ROWS][GRID_COLUMNS];
    int zone_count [LEVELS][ZONES];
    longint last_accumulator [LEVELS][GRID_ROWS][GRID_COLUMNS][3];
    int work_kind;
    bit work_closes_row;
    config_t work_config;

    // the map that a corrected frame reads
    bit frame_corrects;
    int frame_width;
    int frame_height;
    int frame_columns;
    int frame_rows;
    int frame_line;
    int frame_beat;
    int frame_rows_closed;
    int frame_map [GRID_ROWS][GRID_COLUMNS][3];
    int line_vertical [GRID_COLUMNS][3];
    longint block_sum [GRID_COLUMNS][3];

    // counters for the bench's report
    int frames_started;
    int frames_completed;
    int frames_corrected;
    int works_started;
    int works_completed;
    int works_aborted;

    function new();
      bank = reset_config();
      shadow = reset_config();
      core_in_reset = 0;
      status_overrun = 0;
      status_cut = 0;
      frame_active = 0;
      work_running = 0;
      map_valid = 0;
      map_columns = 0;
      map_rows = 0;
      frame_corrects = 0;
      frame_rows_closed = 0;
      work_closes_row = 0;
      frames_started = 0;
      frames_completed = 0;
      frames_corrected = 0;
      works_started = 0;
      works_completed = 0;
      works_aborted = 0;
      for (int i = 0; i < STORE_CAPACITY; i++) begin
        level0[i] = '0;
        level0_known[i] = '0;
        pyramid[i] = '0;
        pyramid_known[i] = '0;
        glare_map[i] = '0;
        glare_map_known[i] = '0;
      end
      for (int i = 0; i < 128; i++) begin
        rowcache[i] = '0;
        rowcache_known[i] = '0;
        column[i] = '0;
        column_known[i] = '0;
      end
      for (int l = 0; l < LEVELS; l++)
        for (int i = 0; i < 256; i++) begin
          kernel[l][i] = '0;
          kernel_known[l][i] = '0;
        end
    endfunction

    // geometry
    static function int grid_columns_of(int width);
      return (width + 127) / 128;
    endfunction

    static function int grid_rows_of(int height);
      return (height + 127) / 128;
    endfunction

    function void set_grids(config_t c);
      grid_columns[0] = grid_columns_of(int'(c.width));
      grid_rows[0] = grid_rows_of(int'(c.height));
      for (int l = 1; l < LEVELS; l++) begin
        grid_columns[l] = ceil_half(grid_columns[l - 1]);
        grid_rows[l] = ceil_half(grid_rows[l - 1]);
      end
    endfunction

    // zones
    static function int zone_of(config_t c, int level, int ox, int oy);
      longint size;
      longint dx2;
      longint dy2;
      longint distance4;
      int zone;
      size = longint'(128) << level;
      // twice the distance keeps an odd frame centre exact
      dx2 = 2 * (longint'(ox) * size + size / 2) - longint'(c.width);
      dy2 = 2 * (longint'(oy) * size + size / 2) - longint'(c.height);
      distance4 = dx2 * dx2 + dy2 * dy2;
      zone = 0;
      for (int i = 0; i < 4; i++)
        if (distance4 > 4 * longint'(c.threshold[i]))
          zone++;
      return zone;
    endfunction

    function int coefficient(int level, int zone, int ky, int kx, int channel);
      int tap;
      logic [127:0] word;
      tap = TAPS * ky + kx;
      word = kernel[level][KERNEL_WORDS * zone + tap / 4];
      return int'(word[32 * (tap % 4) + 10 * channel +: 10]);
    endfunction

    function bit kernel_zone_known(int level, int zone);
      for (int t = 0; t < TAPS * TAPS; t++) begin
        logic [127:0] known;
        known = kernel_known[level][KERNEL_WORDS * zone + t / 4];
        if (known[32 * (t % 4) +: 30] !== 30'h3FFF_FFFF)
          return 0;
      end
      return 1;
    endfunction

    // pyramid
    function void build_pyramid();
      for (int l = 1; l < LEVELS; l++)
        for (int y = 0; y < grid_rows[l]; y++)
          for (int x = 0; x < grid_columns[l]; x++)
            for (int c = 0; c < 3; c++) begin
              int sum;
              int count;
              sum = 0;
              count = 0;
              for (int j = 0; j < 2; j++)
                for (int i = 0; i < 2; i++)
                  if (2 * x + i < grid_columns[l - 1] && 2 * y + j < grid_rows[l - 1]) begin
                    sum += level_value[l - 1][2 * y + j][2 * x + i][c];
                    count++;
                  end
              level_value[l][y][x][c] = (sum + count / 2) / count;
            end
    endfunction

    function int level_pixel(int level, int x, int y, int channel);
      if (x < 0 || y < 0 || x >= grid_columns[level] || y >= grid_rows[level])
        return 0;
      return level_value[level][y][x][channel];
    endfunction

    function int coarse_index(int value, int limit);
      if (value < 0)
        return 0;
      if (value > limit - 1)
        return limit - 1;
      return value;
    endfunction

    // convolution and recombination of one level
    function void convolve_level(config_t c, int l);
      for (int z = 0; z < ZONES; z++)
        zone_count[l][z] = 0;
      for (int oy = 0; oy < grid_rows[l]; oy++)
        for (int ox = 0; ox < grid_columns[l]; ox++) begin
          int zone;
          zone = zone_of(c, l, ox, oy);
          level_zone[l][oy][ox] = zone;
          zone_count[l][zone]++;
          for (int ch = 0; ch < 3; ch++) begin
            longint accumulator;
            accumulator = 0;
            for (int ky = 0; ky < TAPS; ky++)
              for (int kx = 0; kx < TAPS; kx++)
                accumulator += longint'(coefficient(l, zone, ky, kx, ch)) *
                               longint'(level_pixel(l, ox + kx - 6, oy + ky - 6, ch));
            if (l < LEVELS - 1) begin
              int cx0;
              int cx1;
              int cy0;
              int cy1;
              cx0 = ox / 2;
              cx1 = (ox % 2 == 0) ? cx0 - 1 : cx0 + 1;
              cy0 = oy / 2;
              cy1 = (oy % 2 == 0) ? cy0 - 1 : cy0 + 1;
              cx0 = coarse_index(cx0, grid_columns[l + 1]);
              cx1 = coarse_index(cx1, grid_columns[l + 1]);
              cy0 = coarse_index(cy0, grid_rows[l + 1]);
              cy1 = coarse_index(cy1, grid_rows[l + 1]);
              accumulator += 576 * longint'(level_sum[l + 1][cy0][cx0][ch]);
              accumulator += 192 * longint'(level_sum[l + 1][cy0][cx1][ch]);
              accumulator += 192 * longint'(level_sum[l + 1][cy1][cx0][ch]);
              accumulator += 64 * longint'(level_sum[l + 1][cy1][cx1][ch]);
            end
            if (accumulator >= (longint'(1) << 32))
              $error("model: accumulator of level %0d output (%0d, %0d) exceeds 32 bits", l, ox, oy);
            last_accumulator[l][oy][ox][ch] = accumulator;
            begin
              longint rounded;
              rounded = (accumulator + 512) >>> 10;
              level_sum[l][oy][ox][ch] = (rounded > 8191) ? 8191 : int'(rounded);
            end
          end
        end
    endfunction

    // blend step of one channel
    static function int blend(int map_value, int result, int alpha, bit valid);
      int difference;
      int magnitude;
      int step;
      if (!valid)
        return result;
      difference = result - map_value;
      magnitude = (difference < 0) ? -difference : difference;
      step = (alpha * magnitude + 255) / 256;
      return (difference < 0) ? map_value - step : map_value + step;
    endfunction

    // blanking work, computed when it starts and stored when the bench sees it end
    function void begin_work(bit closes_row);
      bit inputs_known;
      work_config = shadow;
      work_closes_row = closes_row;
      set_grids(work_config);
      if (map_valid && (map_columns != grid_columns[0] || map_rows != grid_rows[0]))
        map_valid = 0;
      inputs_known = 1;
      for (int y = 0; y < grid_rows[0]; y++)
        for (int x = 0; x < grid_columns[0]; x++) begin
          if (level0_known[level0_address(x, y)] !== '1)
            inputs_known = 0;
          for (int c = 0; c < 3; c++)
            level_value[0][y][x][c] = rgb13_channel(level0[level0_address(x, y)], c);
        end
      if (!inputs_known)
        $error("model: the work starts on level-0 words that the model does not know");
      build_pyramid();
      for (int l = LEVELS - 1; l >= 0; l--) begin
        convolve_level(work_config, l);
        for (int z = 0; z < ZONES; z++)
          if (zone_count[l][z] != 0 && !kernel_zone_known(l, z))
            $error("model: level %0d zone %0d is used but its kernel is not known", l, z);
      end
      work_running = 1;
      works_started++;
    endfunction

    function void finish_work();
      if (!work_running) begin
        $error("model: the work ended while none was running");
        return;
      end
      for (int l = 1; l < LEVELS; l++)
        for (int y = 0; y < grid_rows[l]; y++)
          for (int x = 0; x < grid_columns[l]; x++) begin
            pyramid[pyramid_address(l, x, y)] =
              pack_rgb13(level_value[l][y][x][0], level_value[l][y][x][1], level_value[l][y][x][2]);
            pyramid_known[pyramid_address(l, x, y)] = '1;
            pyramid[sum_address(l, x, y)] =
              pack_rgb13(level_sum[l][y][x][0], level_sum[l][y][x][1], level_sum[l][y][x][2]);
            pyramid_known[sum_address(l, x, y)] = '1;
          end
      if (!work_config.hold) begin
        for (int y = 0; y < grid_rows[0]; y++)
          for (int x = 0; x < grid_columns[0]; x++) begin
            int blended [3];
            for (int c = 0; c < 3; c++)
              blended[c] = blend(rgb13_channel(glare_map[map_address(x, y)], c),
                                 level_sum[0][y][x][c], int'(work_config.alpha), map_valid);
            glare_map[map_address(x, y)] = pack_rgb13(blended[0], blended[1], blended[2]);
            glare_map_known[map_address(x, y)] = '1;
          end
        map_valid = 1;
        map_columns = grid_columns[0];
        map_rows = grid_rows[0];
      end
      for (int x = 0; x < grid_columns[0]; x++) begin
        int lower;
        lower = (grid_rows[0] > 1) ? 1 : 0;
        rowcache[rowcache_address(0, x)] = 64'(glare_map[map_address(x, 0)]);
        rowcache_known[rowcache_address(0, x)] = {25'h1FF_FFFF, glare_map_known[map_address(x, 0)]};
        rowcache[rowcache_address(1, x)] = 64'(glare_map[map_address(x, lower)]);
        rowcache_known[rowcache_address(1, x)] = {25'h1FF_FFFF, glare_map_known[map_address(x, lower)]};
      end
      work_running = 0;
      works_completed++;
    endfunction

    // a held work never writes the map, so the map stays known
    function void forget_work_results();
      for (int i = 0; i < STORE_CAPACITY; i++) begin
        pyramid_known[i] = '0;
        if (!work_config.hold)
          glare_map_known[i] = '0;
      end
      for (int i = 0; i < 128; i++)
        rowcache_known[i] = '0;
      if (work_closes_row)
        for (int x = 0; x < layout.grid_columns; x++)
          level0_known[level0_address(x, grid_rows[0] - 1)] = '0;
    endfunction

    function void abort_work();
      if (!work_running)
        return;
      forget_work_results();
      work_running = 0;
      map_valid = 0;
      works_aborted++;
    endfunction

    // frame in progress lost without its end
    function void drop_frame();
      if (!frame_active)
        return;
      frame_active = 0;
      // the division of the last closed row may still be running
      if (frame_rows_closed > 0)
        for (int x = 0; x < layout.grid_columns; x++)
          level0_known[level0_address(x, frame_rows_closed - 1)] = '0;
      for (int i = 0; i < 128; i++) begin
        column_known[i] = '0;
        rowcache_known[i] = '0;
      end
    endfunction

    // resets
    function void core_reset_begin();
      if (frame_active) begin
        // the row that was closing may be written or not
        for (int y = 0; y < layout.grid_rows; y++)
          for (int x = 0; x < layout.grid_columns; x++)
            level0_known[level0_address(x, y)] = '0;
      end
      drop_frame();
      abort_work();
      core_in_reset = 1;
      map_valid = 0;
      status_overrun = 0;
      status_cut = 0;
      frame_corrects = 0;
    endfunction

    function void core_reset_end();
      core_in_reset = 0;
    endfunction

    function void axil_reset();
      bank = reset_config();
    endfunction

    // stream
    function void start_of_frame();
      shadow = bank;
      if (frame_active) begin
        status_cut = 1;
        map_valid = 0;
        drop_frame();
      end
      if (work_running) begin
        status_overrun = 1;
        abort_work();
      end
      if (!shadow.enable) begin
        map_valid = 0;
        return;
      end
      frame_width = int'(shadow.width);
      frame_height = int'(shadow.height);
      frame_columns = grid_columns_of(frame_width);
      frame_rows = grid_rows_of(frame_height);
      if (map_valid && (map_columns != frame_columns || map_rows != frame_rows))
        map_valid = 0;
      frame_corrects = map_valid && !shadow.bypass;
      if (frame_corrects)
        for (int y = 0; y < frame_rows; y++)
          for (int x = 0; x < frame_columns; x++)
            for (int c = 0; c < 3; c++)
              frame_map[y][x][c] = rgb13_channel(glare_map[map_address(x, y)], c);
      frame_active = 1;
      frame_line = 0;
      frame_beat = 0;
      frame_rows_closed = 0;
      for (int x = 0; x < GRID_COLUMNS; x++)
        for (int c = 0; c < 3; c++)
          block_sum[x][c] = 0;
      frames_started++;
      if (frame_corrects)
        frames_corrected++;
    endfunction

    // centre row or column and weight of one coordinate
    static function void centre_weight(int position, int blocks, output int index, output int weight);
      if (position < 64) begin
        index = 0;
        weight = 0;
      end
      else if (position >= 64 + 128 * (blocks - 1)) begin
        index = blocks - 1;
        weight = 0;
      end
      else begin
        index = (position - 64) / 128;
        weight = (position - 64) % 128;
      end
    endfunction

    function void prepare_line();
      int j;
      int wy;
      centre_weight(frame_line, frame_rows, j, wy);
      for (int k = 0; k < frame_columns; k++)
        for (int c = 0; c < 3; c++)
          if (wy == 0)
            line_vertical[k][c] = (frame_map[j][k][c] * 128 + 64) >> 7;
          else
            line_vertical[k][c] = (frame_map[j][k][c] * (128 - wy) + frame_map[j + 1][k][c] * wy + 64) >> 7;
    endfunction

    function int correction(int px, int channel);
      int k;
      int wx;
      centre_weight(px, frame_columns, k, wx);
      if (wx == 0)
        return (line_vertical[k][channel] * 128 + 64) >> 7;
      return (line_vertical[k][channel] * (128 - wx) + line_vertical[k + 1][channel] * wx + 64) >> 7;
    endfunction

    function void close_block_row(int by, bit write_store);
      int height;
      height = ((128 * by + 128 < frame_height) ? 128 * by + 128 : frame_height) - 128 * by;
      for (int bx = 0; bx < frame_columns; bx++) begin
        int width;
        int means [3];
        width = ((128 * bx + 128 < frame_width) ? 128 * bx + 128 : frame_width) - 128 * bx;
        for (int c = 0; c < 3; c++)
          means[c] = int'(block_sum[bx][c] / longint'(width * height)) >> 3;
        if (write_store) begin
          level0[level0_address(bx, by)] = pack_rgb13(means[0], means[1], means[2]);
          level0_known[level0_address(bx, by)] = '1;
        end
        column[2 * bx] = {4'b0, block_sum[bx][1][29:0], block_sum[bx][0][29:0]};
        column_known[2 * bx] = {4'b0, {60{1'b1}}};
        column[2 * bx + 1] = {34'b0, block_sum[bx][2][29:0]};
        column_known[2 * bx + 1] = {34'b0, {30{1'b1}}};
      end
    endfunction

    // one accepted beat; returns the beat that must leave
    function logic [95:0] stream_beat(logic [95:0] data, bit last, bit user);
      logic [95:0] result;
      if (core_in_reset)
        $error("model: a beat was accepted during a core reset");
      if (user)
        start_of_frame();
      result = data;
      if (!frame_active)
        return result;
      if (frame_beat == 0 && frame_corrects)
        prepare_line();
      for (int p = 0; p < 2; p++) begin
        int px;
        px = 2 * frame_beat + p;
        for (int c = 0; c < 3; c++) begin
          int value;
          value = int'(data[48 * p + 16 * c +: 16]);
          if ((px / 128) < GRID_COLUMNS)
            block_sum[px / 128][c] += value;
          if (frame_corrects) begin
            int corrected;
            corrected = value - 8 * correction(px, c);
            if (corrected < 0)
              corrected = 0;
            result[48 * p + 16 * c +: 16] = corrected[15:0];
          end
        end
      end
      frame_beat++;
      if (frame_beat == frame_width / 2) begin
        frame_beat = 0;
        if (frame_line == frame_height - 1) begin
          close_block_row(frame_line / 128, 1);
          frame_active = 0;
          frame_corrects = 0;
          frames_completed++;
          begin_work(1);
          return result;
        end
        if (frame_line % 128 == 127) begin
          close_block_row(frame_line / 128, 1);
          frame_rows_closed++;
          for (int x = 0; x < GRID_COLUMNS; x++)
            for (int c = 0; c < 3; c++)
              block_sum[x][c] = 0;
        end
        frame_line++;
      end
      return result;
    endfunction

    // window decoding
    static function memory_e window_of(logic [16:0] address, output int level, output int word, output int part);
      level = 0;
      word = 0;
      part = int'(address[2]);
      if (address >= WINDOW_END || address < WINDOW_COLUMN)
        return MEMORY_NONE;
      // a store window answers for the store's words only
      if (address >= WINDOW_MAP) begin
        word = int'((address - WINDOW_MAP) >> 3);
        return (word < layout.store_words) ? MEMORY_MAP : MEMORY_NONE;
      end
      if (address >= WINDOW_PYRAMID) begin
        word = int'((address - WINDOW_PYRAMID) >> 3);
        return (word < layout.store_words) ? MEMORY_PYRAMID : MEMORY_NONE;
      end
      if (address >= WINDOW_LEVEL0) begin
        word = int'((address - WINDOW_LEVEL0) >> 3);
        return (word < layout.store_words) ? MEMORY_LEVEL0 : MEMORY_NONE;
      end
      if (address >= WINDOW_KERNEL) begin
        level = int'((address - WINDOW_KERNEL) >> 12);
        word = int'(address[11:4]);
        part = int'(address[3:2]);
        return MEMORY_KERNEL;
      end
      if (address >= WINDOW_ROWCACHE) begin
        if (address >= WINDOW_ROWCACHE + 17'h400)
          return MEMORY_NONE;
        word = int'((address - WINDOW_ROWCACHE) >> 3);
        return MEMORY_ROWCACHE;
      end
      if (address >= WINDOW_COLUMN + 17'h400)
        return MEMORY_NONE;
      word = int'((address - WINDOW_COLUMN) >> 3);
      return MEMORY_COLUMN;
    endfunction

    // the window's part of a word, with the known bits
    function void window_part(memory_e memory, int level, int word, int part,
                              output logic [31:0] data, output logic [31:0] known);
      logic [127:0] wide;
      logic [127:0] wide_known;
      wide = '0;
      wide_known = '0;
      case (memory)
        MEMORY_COLUMN: begin
          wide = 128'(column[word]);
          wide_known = 128'(column_known[word]);
        end
        MEMORY_ROWCACHE: begin
          wide = 128'(rowcache[word]);
          wide_known = 128'(rowcache_known[word]);
        end
        MEMORY_KERNEL: begin
          wide = kernel[level][word];
          wide_known = kernel_known[level][word];
        end
        MEMORY_LEVEL0: begin
          wide = 128'(level0[word]);
          wide_known = 128'(level0_known[word]);
        end
        MEMORY_PYRAMID: begin
          wide = 128'(pyramid[word]);
          wide_known = 128'(pyramid_known[word]);
        end
        MEMORY_MAP: begin
          wide = 128'(glare_map[word]);
          wide_known = 128'(glare_map_known[word]);
        end
        default: ;
      endcase
      // bits above the memory's width read as zero
      case (memory)
        MEMORY_LEVEL0, MEMORY_PYRAMID, MEMORY_MAP:
          wide_known[127:39] = '1;
        default: ;
      endcase
      data = wide[32 * part +: 32];
      known = wide_known[32 * part +: 32];
    endfunction

    function void write_window_part(memory_e memory, int level, int word, int part,
                                    logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = {8{strobe[b]}};
      case (memory)
        MEMORY_COLUMN: begin
          column[word][32 * part +: 32] = (column[word][32 * part +: 32] & ~mask) | (data & mask);
          column_known[word][32 * part +: 32] |= mask;
        end
        MEMORY_ROWCACHE: begin
          rowcache[word][32 * part +: 32] = (rowcache[word][32 * part +: 32] & ~mask) | (data & mask);
          rowcache_known[word][32 * part +: 32] |= mask;
          map_valid = 0;
        end
        MEMORY_KERNEL: begin
          kernel[level][word][32 * part +: 32] = (kernel[level][word][32 * part +: 32] & ~mask) | (data & mask);
          kernel_known[level][word][32 * part +: 32] |= mask;
        end
        MEMORY_LEVEL0, MEMORY_PYRAMID, MEMORY_MAP: begin
          logic [63:0] wide;
          logic [63:0] wide_known;
          logic [63:0] wide_mask;
          wide = 64'(memory == MEMORY_LEVEL0 ? level0[word] : memory == MEMORY_PYRAMID ? pyramid[word] : glare_map[word]);
          wide_known = 64'(memory == MEMORY_LEVEL0 ? level0_known[word] : memory == MEMORY_PYRAMID ? pyramid_known[word] : glare_map_known[word]);
          wide_mask = '0;
          wide_mask[32 * part +: 32] = mask;
          wide = (wide & ~wide_mask) | ({data, data} & wide_mask);
          wide_known |= wide_mask;
          case (memory)
            MEMORY_LEVEL0: begin
              level0[word] = wide[38:0];
              level0_known[word] = wide_known[38:0];
            end
            MEMORY_PYRAMID: begin
              pyramid[word] = wide[38:0];
              pyramid_known[word] = wide_known[38:0];
            end
            default: begin
              glare_map[word] = wide[38:0];
              glare_map_known[word] = wide_known[38:0];
              map_valid = 0;
            end
          endcase
        end
        default: ;
      endcase
    endfunction

    function bit window_open(memory_e memory);
      if (core_in_reset || work_running)
        return 0;
      if (memory == MEMORY_KERNEL)
        return 1;
      return !frame_active;
    endfunction

    // AXI4-Lite writes: the expected response, then the change it makes
    function logic [1:0] write_response(logic [16:0] address, logic [31:0] data, logic [3:0] strobe);
      memory_e memory;
      int level;
      int word;
      int part;
      memory = window_of(address, level, word, part);
      if (memory != MEMORY_NONE)
        return window_open(memory) ? RESP_OKAY : RESP_SLVERR;
      if (address >= WINDOW_COLUMN)
        return RESP_DECERR;
      case ({address[16:2], 2'b00})
        REG_ID, REG_CAPS, REG_CTRL, REG_ALPHA:
          return RESP_OKAY;
        REG_ZONE_THRESHOLD0, REG_ZONE_THRESHOLD0 + 4, REG_ZONE_THRESHOLD0 + 8, REG_ZONE_THRESHOLD0 + 12:
          return RESP_OKAY;
        REG_START: begin
          if (!(data[0] && strobe[0]))
            return core_in_reset ? RESP_SLVERR : RESP_OKAY;
          return (core_in_reset || frame_active || work_running) ? RESP_SLVERR : RESP_OKAY;
        end
        REG_STATUS:
          return core_in_reset ? RESP_SLVERR : RESP_OKAY;
        REG_FRAME_SIZE: begin
          logic [31:0] merged;
          int width;
          int height;
          merged = merge(register_value(REG_FRAME_SIZE), data, strobe);
          width = int'({merged[12:1], 1'b0});
          height = int'(merged[28:16]);
          if (width < MIN_WIDTH || width > layout.max_width || height < MIN_HEIGHT || height > layout.max_height)
            return RESP_SLVERR;
          return RESP_OKAY;
        end
        default:
          return RESP_DECERR;
      endcase
    endfunction

    static function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] result;
      for (int b = 0; b < 4; b++)
        result[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
      return result;
    endfunction

    function void write_commit(logic [16:0] address, logic [31:0] data, logic [3:0] strobe);
      memory_e memory;
      int level;
      int word;
      int part;
      logic [31:0] merged;
      memory = window_of(address, level, word, part);
      if (memory != MEMORY_NONE) begin
        write_window_part(memory, level, word, part, data, strobe);
        return;
      end
      if (address >= WINDOW_COLUMN)
        return;
      merged = merge(register_value({address[16:2], 2'b00}), data, strobe);
      case ({address[16:2], 2'b00})
        REG_CTRL: begin
          bank.enable = merged[0];
          bank.bypass = merged[1];
          bank.hold = merged[2];
        end
        REG_START:
          if (data[0] && strobe[0]) begin
            shadow = bank;
            begin_work(0);
          end
        REG_STATUS: begin
          if (strobe[1] && data[STATUS_OVERRUN])
            status_overrun = 0;
          if (strobe[1] && data[STATUS_CUT])
            status_cut = 0;
        end
        REG_FRAME_SIZE: begin
          bank.width = {merged[12:1], 1'b0};
          bank.height = merged[28:16];
        end
        REG_ALPHA:
          bank.alpha = merged[7:0];
        REG_ZONE_THRESHOLD0:
          bank.threshold[0] = merged[24:0];
        REG_ZONE_THRESHOLD0 + 4:
          bank.threshold[1] = merged[24:0];
        REG_ZONE_THRESHOLD0 + 8:
          bank.threshold[2] = merged[24:0];
        REG_ZONE_THRESHOLD0 + 12:
          bank.threshold[3] = merged[24:0];
        default: ;
      endcase
    endfunction

    // register contents without side effects; STATUS as the model sees it
    function logic [31:0] register_value(logic [16:0] address);
      logic [31:0] value;
      value = '0;
      case (address)
        REG_ID: value = layout.id_value;
        REG_CTRL: value[2:0] = {bank.hold, bank.bypass, bank.enable};
        REG_STATUS: begin
          value[STATUS_FRAME] = frame_active;
          value[STATUS_BUSY] = work_running;
          value[STATUS_MAP_VALID] = map_valid;
          value[STATUS_OVERRUN] = status_overrun;
          value[STATUS_CUT] = status_cut;
        end
        REG_FRAME_SIZE: begin
          value[12:0] = bank.width;
          value[28:16] = bank.height;
        end
        REG_ALPHA: value[7:0] = bank.alpha;
        REG_ZONE_THRESHOLD0: value[24:0] = bank.threshold[0];
        REG_ZONE_THRESHOLD0 + 4: value[24:0] = bank.threshold[1];
        REG_ZONE_THRESHOLD0 + 8: value[24:0] = bank.threshold[2];
        REG_ZONE_THRESHOLD0 + 12: value[24:0] = bank.threshold[3];
        default: ;
      endcase
      return value;
    endfunction

    // AXI4-Lite reads: response, data and the bits of it that are known
    function void read(logic [16:0] address, output logic [1:0] response,
                       output logic [31:0] data, output logic [31:0] known);
      memory_e memory;
      int level;
      int word;
      int part;
      data = '0;
      known = '1;
      memory = window_of(address, level, word, part);
      if (memory != MEMORY_NONE) begin
        if (!window_open(memory)) begin
          response = RESP_SLVERR;
          known = '0;
          return;
        end
        response = RESP_OKAY;
        window_part(memory, level, word, part, data, known);
        return;
      end
      if (address >= WINDOW_COLUMN) begin
        response = RESP_DECERR;
        return;
      end
      case ({address[16:2], 2'b00})
        REG_ID, REG_CTRL, REG_START, REG_STATUS, REG_FRAME_SIZE, REG_ALPHA,
        REG_ZONE_THRESHOLD0, REG_ZONE_THRESHOLD0 + 4, REG_ZONE_THRESHOLD0 + 8, REG_ZONE_THRESHOLD0 + 12: begin
          response = RESP_OKAY;
          data = register_value({address[16:2], 2'b00});
        end
        REG_CAPS: begin
          response = RESP_OKAY;
          known = 32'hFFFF_FFF0;
        end
        default:
          response = RESP_DECERR;
      endcase
    endfunction

  endclass

endpackage
