package vgc_4k_tests_pkg;

  import vgc_model_pkg::*;
  import vgc_tb_pkg::*;
  import vgc_env_pkg::*;
  import vgc_tests_pkg::*;

  // each store is two banks of 256 words
  localparam int BANK_WORDS = 256;

  class vgc_4k_tests extends vgc_tests;

    function new(virtual vgc_tb_if vif, string test_name, int unsigned seed);
      super.new(vif, test_name, seed);
    endfunction

    task automatic run();
      case (test_name)
        "windows": begin
          test_windows();
          test_bounds();
          finish_bench();
        end
        "banks": begin
          test_blend();
          test_banks();
          finish_bench();
        end
        default: super.run();
      endcase
    endtask

    logic [16:0] store_windows [3] = '{WINDOW_LEVEL0, WINDOW_PYRAMID, WINDOW_MAP};

    function automatic logic [16:0] word_address(logic [16:0] window, int word, int part = 0);
      return window + 17'(8 * word + 4 * part);
    endfunction

    // words of a store's window in the store and outside it
    function automatic void bound_words(output int stored [5], output int outside [7]);
      stored = '{0, 1, BANK_WORDS - 1, BANK_WORDS, layout.store_words - 1};
      outside = '{layout.store_words, layout.store_words + 1, layout.store_words + BANK_WORDS - 1,
                 layout.store_words + BANK_WORDS, 2 * layout.store_words - 1, 2 * layout.store_words,
                 4 * layout.store_words - 1};
    endfunction

    // the rest of a store's window responds with DECERR, reads zero and
    // changes no word, also where it would alias a word of the store
    task automatic store_bounds(logic [16:0] window, string what);
      int stored [5];
      int outside [7];
      logic [31:0] data;
      bound_words(stored, outside);
      foreach (stored[i]) begin
        write_check(word_address(window, stored[i]), mix(seed, stored[i]));
        write_check(word_address(window, stored[i], 1), mix(seed, stored[i] + 1000) & 32'h7F);
      end
      foreach (outside[i]) begin
        write_check(word_address(window, outside[i]), 32'hFFFF_FFFF);
        write_check(word_address(window, outside[i], 1), 32'hFFFF_FFFF, 4'h1);
        read_check(word_address(window, outside[i]), data);
        read_check(word_address(window, outside[i], 1), data);
      end
      read_check(window + 17'h3FFC, data);
      foreach (stored[i])
        check_word39(window, stored[i], what);
    endtask

    // window bounds while a frame passes, where the store's own words are refused
    task automatic store_bounds_in_frame(scene picture);
      logic [31:0] data;
      fork
        frame_expect(picture, 256, 128, 1);
        begin
          while (stream_line < 8)
            @(posedge vif.core_clk);
          foreach (store_windows[s]) begin
            read_check(word_address(store_windows[s], BANK_WORDS - 1), data);
            write_check(word_address(store_windows[s], BANK_WORDS), 32'h0);
            read_check(word_address(store_windows[s], layout.store_words), data);
            write_check(word_address(store_windows[s], layout.store_words, 1), 32'h0);
          end
          check_status();
        end
      join
      finish_work();
      check_work_results();
    endtask

    // words past the store respond with DECERR also during a core reset
    task automatic store_bounds_in_reset();
      logic [31:0] data;
      assert_resets(1'b1, 1'b0);
      repeat (8) @(posedge vif.core_clk);
      foreach (store_windows[s]) begin
        read_check(word_address(store_windows[s], layout.store_words), data);
        write_check(word_address(store_windows[s], 2 * layout.store_words - 1), 32'h0);
        read_check(word_address(store_windows[s], BANK_WORDS), data);
      end
      repeat (RESET_CYCLES) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      release_resets(1'b1, 1'b0);
      repeat (8) @(posedge vif.core_clk);
      check_status();
    endtask

    // widths and heights at and past the largest frame; each refused write
    // leaves the register as it was
    task automatic frame_size_bounds();
      int width;
      int height;
      logic [31:0] data;
      width = layout.max_width;
      height = layout.max_height;
      write_check(REG_FRAME_SIZE, {16'd128, 16'd256});
      write_check(REG_FRAME_SIZE, {16'(height), 16'(width)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'd128, 16'd256});
      write_check(REG_FRAME_SIZE, {16'd128, 16'(width + 2)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height + 1), 16'd256});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height + 1), 16'(width + 2)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height), 16'(width + 1)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'd0, 16'(width + 2)}, 4'h3);
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height + 1), 16'd0}, 4'hC);
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height - 1), 16'(width - 2)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(height), 16'(width)}, 4'hC);
      write_check(REG_FRAME_SIZE, {16'(height), 16'(width)}, 4'h3);
      read_check(REG_FRAME_SIZE, data);

      // the mainline's largest frame is refused
      write_check(REG_FRAME_SIZE, {16'd4320, 16'd7680});
      write_check(REG_FRAME_SIZE, {16'(height), 16'd7680});
      write_check(REG_FRAME_SIZE, {16'd4320, 16'(width)});
      read_check(REG_FRAME_SIZE, data);
    endtask

    task automatic test_bounds();
      scene picture;
      logic [31:0] data;
      read_check(REG_ID, data);
      note($sformatf("ID %h", data));
      frame_size_bounds();
      foreach (store_windows[s])
        store_bounds(store_windows[s], $sformatf("window %h", store_windows[s]));
      store_bounds_in_reset();

      // the reset value of FRAME_SIZE
      pulse_resets(1'b0, 1'b1);
      repeat (8) @(posedge vif.core_clk);
      check_register_reset();
      configure_zone0(256, 128, 64);

      picture = new(SCENE_NATURAL, seed + 110);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      store_bounds_in_frame(picture);
    endtask

    // reads that alternate between the banks, with a write to each bank between them
    task automatic alternate_banks(logic [16:0] window, string what);
      logic [31:0] data;
      for (int part = 0; part < 2; part++) begin
        read_check(word_address(window, BANK_WORDS - 1, part), data);
        read_check(word_address(window, BANK_WORDS, part), data);
        read_check(word_address(window, BANK_WORDS - 1, part), data);
      end
      write_check(word_address(window, BANK_WORDS), mix(seed, 300) & 32'h03FF_FFFF);
      read_check(word_address(window, BANK_WORDS - 1), data);
      read_check(word_address(window, BANK_WORDS), data);
      write_check(word_address(window, BANK_WORDS - 1), mix(seed, 301) & 32'h03FF_FFFF);
      read_check(word_address(window, BANK_WORDS), data);
      read_check(word_address(window, BANK_WORDS - 1), data);
      read_check(word_address(window, 0), data);
      read_check(word_address(window, layout.store_words - 1), data);
      check_word39(window, BANK_WORDS - 1, what);
      check_word39(window, BANK_WORDS, what);
    endtask

    // while the work runs, the words either side of the boundary are refused
    // and the words past the store respond with DECERR
    task automatic boundary_in_work();
      logic [31:0] data;
      if (!model.work_running)
        fail("bench: boundary accesses planned outside the work");
      foreach (store_windows[s]) begin
        read_check(word_address(store_windows[s], BANK_WORDS - 1), data);
        read_check(word_address(store_windows[s], BANK_WORDS, 1), data);
        write_check(word_address(store_windows[s], BANK_WORDS), 32'h1FFF);
        write_check(word_address(store_windows[s], BANK_WORDS - 1, 1), 32'h7F);
        read_check(word_address(store_windows[s], layout.store_words), data);
      end
      check_status();
      if (!model.work_running)
        fail("bench: the work ended before the boundary accesses");
    endtask

    // the map and pyramid words either side of the boundary
    function automatic void boundary_words(output logic [38:0] words [4]);
      words[0] = model.glare_map[BANK_WORDS - 1];
      words[1] = model.glare_map[BANK_WORDS];
      words[2] = model.pyramid[BANK_WORDS - 1];
      words[3] = model.pyramid[BANK_WORDS];
    endfunction

    task automatic test_banks();
      scene grid;
      scene other;
      scene picture;
      logic [38:0] earlier [4];
      logic [38:0] later [4];
      longint start_cycle;
      longint end_cycle;
      watchdog_cycles = 2_000_000;
      grid = new(SCENE_NATURAL, seed + 120);
      other = new(SCENE_NOISE, seed + 121);
      picture = new(SCENE_NATURAL, seed + 122);

      // level 0 and the map at row 8, columns 15 and 16; level-1 sums at
      // row 4, columns 8 and 9
      if (level0_address(15, 8) != BANK_WORDS - 1 || map_address(16, 8) != BANK_WORDS ||
          sum_address(1, 8, 4) != BANK_WORDS - 1 || sum_address(1, 9, 4) != BANK_WORDS)
        fail("bench: the full grid does not meet the bank boundary where planned");

      // the register bank's reset values give the full grid, zone 0 alone
      // and ALPHA 16
      pulse_resets(1'b0, 1'b1);
      repeat (8) @(posedge vif.core_clk);
      check_register_reset();

      // sequential writes and reads of level 0 across the boundary
      preload_level0(grid, layout.grid_columns, layout.grid_rows);
      check_level0(layout.grid_columns, layout.grid_rows);
      alternate_banks(WINDOW_LEVEL0, "level-0");

      // a work on an invalid map writes it directly; the boundary is
      // refused while it runs
      invalidate_map();
      write_register(REG_START, 32'd1);
      start_cycle = last_write_accept_cycle;
      boundary_in_work();
      wait_work(end_cycle);
      note($sformatf("work on the full grid: %0d cycles from START to the poll that shows its end", end_cycle - start_cycle));
      check_work_results();

      // the next work blends: each map word is read before it is written
      preload_level0(other, layout.grid_columns, layout.grid_rows);
      boundary_words(earlier);
      if (!model.map_valid)
        fail("bench: the blend planned on an invalid map");
      write_register(REG_START, 32'd1);
      boundary_in_work();
      finish_work();
      boundary_words(later);
      for (int i = 0; i < 4; i++)
        if (later[i] === earlier[i])
          fail($sformatf("bench: the blend left boundary word %0d of the %s as it was", i % 2 ? BANK_WORDS : BANK_WORDS - 1,
                         i < 2 ? "map" : "pyramid store"));
      check_work_results();
      alternate_banks(WINDOW_PYRAMID, "pyramid");
      alternate_banks(WINDOW_MAP, "map");

      // a tall frame on a map of its grid: the correction fills the row
      // cache from map rows in both banks, and the front end writes level-0
      // rows in both banks
      configure_zone0(256, 1160, 112);
      preload_level0(grid, 2, 10);
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();
      frame_expect(picture, 256, 1160, 1);
      finish_work();
      check_level0(2, 10);
      check_work_results();
      boundary_frame(picture);
      configure_zone0(256, 128, 64);
    endtask

    // the smallest frame whose grid reaches row 8, column 16, with a last
    // block column of two pixels and a last block row of one line
    localparam int BOUNDARY_WIDTH = 2050;
    localparam int BOUNDARY_HEIGHT = 1025;

    // a frame of the 17 x 9 grid on a map of its grid, whose correction fills
    // the row cache with map row 8 across the boundary and whose close writes
    // level-0 row 8 across it, one block column after another
    task automatic boundary_frame(scene picture);
      int columns;
      int rows;
      columns = (BOUNDARY_WIDTH + 127) / 128;
      rows = (BOUNDARY_HEIGHT + 127) / 128;
      if (columns != 17 || rows != 9 || level0_address(columns - 1, rows - 1) != BANK_WORDS ||
          map_address(columns - 2, rows - 1) != BANK_WORDS - 1)
        fail("bench: the boundary frame's last row does not cross the bank boundary");

      // the map of the grid from the level-0 store as it stands
      configure_zone0(BOUNDARY_WIDTH, BOUNDARY_HEIGHT, 112);
      write_register(REG_START, 32'd1);
      finish_work();

      frame_expect(picture, BOUNDARY_WIDTH, BOUNDARY_HEIGHT, 1);
      finish_work();
      check_level0(columns, rows);
      check_work_results();
    endtask

  endclass

endpackage
