package vgc_tests_pkg;

  import vgc_model_pkg::*;
  import vgc_tb_pkg::*;
  import vgc_env_pkg::*;
  import vgc_unused_taps_pkg::*;

  localparam int ACCESS_KINDS = 8;

  // port timing of the work: a START write whose address and data are both
  // taken at edge h starts the estimate at edge h + 7, and a STATUS read
  // taken at edge h shows BUSY as it stands after edge h + 3
  localparam int START_TO_ESTIMATE = 7;
  localparam int STATUS_SAMPLE = 3;

  // edges from an AXI4-Lite handshake at edge h: a window access or START
  // command is decided in the cycle after edge h + 5, in which a
  // start-of-frame beat accepted at edge h + 5 already counts and the last
  // beat of a frame accepted there has not yet started the work; a register
  // write is copied by a start-of-frame beat accepted from edge h + 4 on
  localparam int DECISION_EDGE = 5;
  localparam int REGISTER_EDGE = 4;

  // offsets swept either side, of a meeting edge and of a core reset's release
  localparam int MEET_SPREAD = 3;
  localparam int RELEASE_SPREAD = 6;

  // registers read back whole
  localparam int REGISTERS = 11;

  // core cycles from the START write to a start of frame or a core reset
  // that stops a held work on a 2 x 1 grid after the edge at which a blend
  // would have written the map, and before the fill ends
  localparam int HELD_STOP = 1530;

  // the first edge after a START handshake at which a start-of-frame beat
  // comes after the command's decision, and so stops the command's work
  localparam int ABORT_FIRST = DECISION_EDGE + 1;

  class vgc_tests extends vgc_env;

    function new(virtual vgc_tb_if vif, string test_name, int unsigned seed);
      super.new(vif, test_name, seed);
    endfunction

    task automatic run();
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "reset_core": test_reset(1'b1, 1'b0);
        "reset_axil": test_reset(1'b0, 1'b1);
        "reset_both": test_reset(1'b1, 1'b1);
        "size_change": test_size_change();
        "start_command": test_start_command();
        "frame_cut": test_frame_cut();
        "edges": test_edges();
        "windows": test_windows();
        "blend": test_blend();
        "random": test_random();
        "abort_sweep": test_abort_sweep();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

    int lanes;

    // both resets from time zero, longer than the minimum
    task automatic initialize();
      logic [31:0] data;
      repeat (RESET_CYCLES + 4) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      release_resets(1'b1, 1'b1);
      repeat (8) @(posedge vif.core_clk);
      check_identity();
      read_check(REG_CAPS, data);
      lanes = (data[3:0] >= 3 && data[3:0] <= 6) ? int'(data[3:0]) : 4;
    endtask

    task automatic finish_bench();
      repeat (64) @(posedge vif.core_clk);
      if (expected_beats.size() != 0)
        fail($sformatf("%0d accepted beats never left", expected_beats.size()));
      if (aw_handshakes != w_handshakes || w_handshakes != b_handshakes || ar_handshakes != r_handshakes)
        fail($sformatf("responses owed at the end: %0d addresses, %0d data, %0d write responses, %0d reads, %0d read responses",
                       aw_handshakes, w_handshakes, b_handshakes, ar_handshakes, r_handshakes));
      note($sformatf("%0d beats in, %0d out, %0d changed by the correction, %0d lost to resets",
                     beats_in, beats_out, beats_changed, beats_lost));
      note($sformatf("frames %0d started, %0d corrected; works %0d started, %0d ended, %0d stopped",
                     model.frames_started, model.frames_corrected,
                     model.works_started, model.works_completed, model.works_aborted));
      note($sformatf("%0d reads with data compared, %0d bits known to the model", reads_checked, read_bits_checked));
      if (latency_beats > 0)
        $display("FIGURE latency_cycles %0d", latency_max);
      if (test_name == "workload")
        $display("FIGURE stall_cycles %0d", stall_cycles);
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("bench failed");
      end
      $finish;
    endtask

    // tiles of level 0 that hold outputs of more than one zone
    function automatic int split_tiles();
      int count;
      count = 0;
      for (int y = 0; y < model.grid_rows[0]; y += 2)
        for (int x = 0; x < model.grid_columns[0]; x += lanes) begin
          bit mixed;
          mixed = 0;
          for (int j = y; j < y + 2 && j < model.grid_rows[0]; j++)
            for (int i = x; i < x + lanes && i < model.grid_columns[0]; i++)
              if (model.level_zone[0][j][i] != model.level_zone[0][y][x])
                mixed = 1;
          count += mixed;
        end
      return count;
    endfunction

    task automatic test_workload();
      scene grid;
      scene picture;
      logic [24:0] thresholds [4];
      longint start_cycle;
      longint end_cycle;
      watchdog_cycles = 2_000_000;
      initialize();

      // estimate on a preloaded grid of the largest frame
      radial_thresholds(layout.max_width, layout.max_height, thresholds);
      configure(layout.max_width, layout.max_height, 40, thresholds);
      program_kernels(KERNEL_GLARE, seed);
      grid = new(SCENE_NATURAL, seed + 11);
      preload_level0(grid, layout.grid_columns, layout.grid_rows);
      check_level0(layout.grid_columns, 1);
      write_register(REG_START, 32'd1);
      start_cycle = last_write_accept_cycle;
      wait_work(end_cycle);
      $display("FIGURE estimate_cycles %0d", end_cycle - start_cycle);
      note($sformatf("%0d of the level-0 tiles at %0d lanes hold more than one zone", split_tiles(), lanes));
      if (split_tiles() == 0)
        fail("bench: the thresholds split no tile");
      check_work_results();

      // frames of a smaller size at two pixels per clock
      radial_thresholds(512, 256, thresholds);
      configure(512, 256, 40, thresholds);
      picture = new(SCENE_NATURAL, seed + 12);
      frame_expect(picture, 512, 256, 0);
      finish_work();
      check_map();
      frame_expect(picture, 512, 256, 1);
      finish_work();
      frame_expect(picture, 512, 256, 1);
      finish_work();
      check_work_results();
      check_level0(4, 2);
      check_columns(4);
    endtask

    // AXI4-Lite traffic while a frame passes, ending before its last lines
    task automatic frame_traffic(int height);
      logic [31:0] data;
      while (stream_line < 1)
        @(posedge vif.core_clk);
      while (stream_line < height - 4) begin
        int choice;
        int level;
        int word;
        choice = int'($urandom % 10);
        level = int'($urandom % 4);
        word = int'($urandom % 215);
        case (choice)
          0: read_check(REG_ALPHA, data);
          1: write_register(REG_ALPHA, $urandom % 256);
          2: check_status();
          3: read_check(WINDOW_KERNEL + 17'(4096 * level + 16 * word + 4 * ($urandom % 4)), data);
          4: write_check(WINDOW_KERNEL + 17'(4096 * level + 16 * word + 4 * ($urandom % 4)),
                         {2'b0, kernel_tap(KERNEL_GLARE, $urandom, level, 0, 6, 6)}, 4'($urandom));
          5: read_check(WINDOW_LEVEL0 + 17'(8 * ($urandom % layout.store_words)), data);
          6: write_check(WINDOW_MAP + 17'(8 * ($urandom % layout.store_words)), $urandom);
          7: read_check(17'h1C000 + 17'(4 * ($urandom % 4096)), data);
          8: read_check(REG_ZONE_THRESHOLD0 + 17'(4 * ($urandom % 4)), data);
          default: read_check(WINDOW_PYRAMID + 17'(8 * ($urandom % layout.store_words)), data);
        endcase
      end
    endtask

    task automatic frame_with_traffic(scene picture, int width, int height, bit corrected);
      fork
        frame_expect(picture, width, height, corrected);
        frame_traffic(height);
      join
    endtask

    task automatic test_backpressure();
      scene picture;
      logic [24:0] thresholds [4];
      watchdog_cycles = 1_500_000;
      initialize();
      axil_valid_delay_max = 3;
      axil_ready_percent = 50;
      set_backpressure(1);
      stream_gap_percent = 8;
      radial_thresholds(256, 256, thresholds);
      configure(256, 256, 64, thresholds);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h1F);
      picture = new(SCENE_NATURAL, seed + 3);
      frame_with_traffic(picture, 256, 256, 0);
      finish_work();
      check_work_results();
      frame_with_traffic(picture, 256, 256, 1);
      finish_work();
      check_map();
      frame_with_traffic(picture, 256, 256, 1);
      finish_work();
      check_work_results();
    endtask

    // one access of each kind, reaching the core or staying in the AXI4-Lite domain
    function automatic bit access_writes(int kind);
      return kind == 1 || kind == 3 || kind == 4 || kind == 5;
    endfunction

    task automatic access(int kind, bit core_may_reset);
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] known;
      logic [1:0] response;
      int allow;
      int word;
      word = int'($urandom % 43);
      allow = core_may_reset ? ALLOW_OKAY_OR_SLVERR : ALLOW_MODEL;
      case (kind)
        0: read_check(WINDOW_KERNEL + 17'(16 * word), data, allow);
        1: begin
          // the word's own value, so either outcome leaves it as the model has it
          model.read(WINDOW_KERNEL + 17'(16 * word + 4), response, old_word, known);
          write_check(WINDOW_KERNEL + 17'(16 * word + 4), old_word, 4'($urandom), allow);
        end
        2: read_check(REG_ALPHA, data);
        3: write_register(REG_ALPHA, $urandom % 256);
        4: write_check(REG_STATUS, 32'h0, 4'hF, allow);
        5: write_check(REG_START, 32'h1, 4'hF, allow);
        6: read_check(REG_STATUS, data, ALLOW_MODEL, 32'hFFFF_FFFF);
        default: read_check(WINDOW_LEVEL0 + 17'(8 * word), data, allow);
      endcase
    endtask

    int accesses_inside_reset;

    // an access that starts and ends inside a core reset must be refused
    task automatic access_inside_reset(bit use_write);
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] known;
      logic [1:0] response;
      bit done;
      int word;
      word = int'($urandom % 43);
      if (use_write) begin
        if (write_channel_busy)
          return;
        model.read(WINDOW_KERNEL + 17'(16 * word), response, old_word, known);
        axil_write(WINDOW_KERNEL + 17'(16 * word), old_word, 4'hF, response, done);
      end
      else begin
        if (read_channel_busy)
          return;
        axil_read(WINDOW_KERNEL + 17'(16 * word), data, response, done);
      end
      if (!done)
        return;
      if (core_reset_active) begin
        accesses_inside_reset++;
        if (response !== RESP_SLVERR)
          fail($sformatf("a memory access inside a core reset got %s", response_name(response)));
      end
      else if (response !== RESP_SLVERR && response !== RESP_OKAY)
        fail($sformatf("a memory access around a core reset got %s", response_name(response)));
    endtask

    // accesses in the first cycle after a reset ends, on the channels that are free
    task automatic access_after_reset();
      logic [31:0] data;
      fork
        if (!read_channel_busy)
          read_check(WINDOW_KERNEL + 17'(16 * ($urandom % 43)), data, ALLOW_OKAY_OR_SLVERR);
        if (!write_channel_busy)
          write_register(REG_ALPHA, $urandom % 256);
      join
    endtask

    // the register bank after an AXI4-Lite reset
    task automatic check_register_reset();
      logic [31:0] data;
      read_check(REG_CTRL, data);
      read_check(REG_FRAME_SIZE, data);
      read_check(REG_ZONE_THRESHOLD0 + 17'(4 * ($urandom % 4)), data);
      read_check(REG_ID, data);
    endtask

    // a frame starts, an access starts, and a reset hits offset core cycles after the access
    task automatic reset_iteration(scene picture, bit core, bit axil, int offset, int kind);
      set_backpressure(offset % 3 == 2);
      fork
        stream_beats(picture, 256, 0, 320);
        begin
          repeat (40 + $urandom % 4) @(posedge vif.core_clk);
          @(posedge vif.axil_clk);
          fork
            access(kind, core);
            begin
              repeat (offset) @(posedge vif.core_clk);
              @(posedge vif.core_clk);
              assert_resets(core, axil);
              fork
                if (core && !axil) begin
                  repeat (4) @(posedge vif.core_clk);
                  access_inside_reset(!access_writes(kind));
                end
                begin
                  repeat (RESET_CYCLES) @(posedge vif.core_clk);
                  @(negedge vif.core_clk);
                  release_resets(core, axil);
                  access_after_reset();
                end
              join
            end
          join
        end
      join
      set_backpressure(0);
      repeat (16) @(posedge vif.core_clk);
      if (axil) begin
        check_register_reset();
        configure_zone0(256, 128, 64);
      end
      if (core)
        check_status();
    endtask

    // AXI4-Lite resets while a corrected frame passes on its shadow copies
    task automatic axil_reset_iterations(scene picture);
      fork
        frame_expect(picture, 256, 128, 1);
        begin
          while (stream_line < 2)
        @(posedge vif.core_clk);
          for (int iteration = 0; stream_line < 120; iteration++) begin
            int offset;
            int kind;
            offset = iteration % 24;
            kind = (iteration / 2) % ACCESS_KINDS;
            @(posedge vif.axil_clk);
            fork
              access(kind, 1'b0);
              begin
                repeat (offset) @(posedge vif.core_clk);
                @(posedge vif.core_clk);
                assert_resets(1'b0, 1'b1);
                repeat (RESET_CYCLES) @(posedge vif.core_clk);
                @(negedge vif.core_clk);
                release_resets(1'b0, 1'b1);
                access_after_reset();
              end
            join
            check_register_reset();
            write_register(REG_ALPHA, 32'(1 + $urandom % 255));
          end
        end
      join
    endtask

    // accesses that need the core
    function automatic string release_kind(int kind);
      case (kind)
        0: return "START";
        1: return "level-0 write";
        2: return "STATUS write";
        default: return "level-0 read";
      endcase
    endfunction

    // an access whose address and data (or read address) are taken offset
    // edges after the edge after which a core reset of 16 cycles is
    // released; the response and the effect must come from one decision
    task automatic release_case(int kind, int offset);
      logic [16:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] expected;
      logic [31:0] known;
      logic [1:0] response;
      longint accept;
      longint release_edge;
      bit write;
      address = last_store_word(WINDOW_LEVEL0);
      write = kind != 3;
      case (kind)
        0: begin
          address = REG_START;
          data = 32'd1;
        end
        1: begin
          model.read(address, response, expected, known);
          data = mix(seed, 600 + offset);
          if (data == expected)
            data = ~data;
        end
        2: begin
          address = REG_STATUS;
          data = 32'h300;
        end
        default: data = '0;
      endcase
      next_accept_edge(write, vif.core_cycle + RESET_CYCLES + RELEASE_SPREAD + 8, accept);
      release_edge = accept - offset;
      if (offset % 2 == 0)
        scope = $sformatf("%s taken %0d edges after a core reset's release at an AXI4-Lite edge", release_kind(kind), offset);
      else
        scope = $sformatf("%s taken %0d edges after a core reset's release between AXI4-Lite edges", release_kind(kind), offset);
      fork
        begin
          wait_before_edge(release_edge - RESET_CYCLES + 1, "a core reset");
          assert_resets(1'b1, 1'b0);
          repeat (RESET_CYCLES) @(posedge vif.core_clk);
          if (vif.core_cycle != release_edge)
            fail($sformatf("bench: the core reset ends after edge %0d, not %0d", vif.core_cycle, release_edge));
          @(negedge vif.core_clk);
          release_resets(1'b1, 1'b0);
        end
        begin
          wait_before_edge(accept, "an access around a core reset's release");
          if (write)
            write_raw(address, data, 4'hF, response);
          else
            read_raw(address, read_data, response);
          if ((write ? last_write_accept_cycle : last_read_accept_cycle) != accept)
            fail($sformatf("bench: the access planned for edge %0d was taken at %0d", accept,
                           write ? last_write_accept_cycle : last_read_accept_cycle));
        end
      join
      repeat (32) @(posedge vif.core_clk);
      access_outcome($sformatf("%s around a core reset's release", release_kind(kind)), offset, write, address, data,
                     response, read_data);
      case (kind)
        1: read_check(address, read_data);
        3: ;
        default: check_status();
      endcase
      scope = "";
    endtask

    // each kind of access at each edge from 6 before to 6 after a core
    // reset's release; an odd offset puts the release between two
    // AXI4-Lite edges
    task automatic release_sweep(scene grid);
      preload_level0(grid, 2, 1);
      write_check(last_store_word(WINDOW_LEVEL0), mix(seed, 599));
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = -RELEASE_SPREAD; offset <= RELEASE_SPREAD; offset++)
          release_case(kind, offset);
        sweep_report($sformatf("%s around a core reset's release", release_kind(kind)), 1'b1, RELEASE_SPREAD);
      end
      write_register(REG_START, 32'd1);
      finish_work();
    endtask

    // a core reset while the work runs; a held work leaves the map's words
    task automatic reset_during_work(bit core, bit axil, int delay, bit hold = 0);
      scene grid;
      grid = new(SCENE_NATURAL, seed + 40 + delay);
      preload_level0(grid, 2, 1);
      if (hold)
        write_register(REG_CTRL, 32'd5);
      write_register(REG_START, 32'd1);
      if (hold)
        wait_before_edge(last_write_accept_cycle + delay, "a reset late in a held work");
      else
        repeat (delay) @(posedge vif.core_clk);
      pulse_resets(core, axil);
      repeat (8) @(posedge vif.core_clk);
      check_status();
      if (axil)
        configure_zone0(256, 128, 64);
      if (hold) begin
        check_map();
        write_register(REG_CTRL, 32'd1);
      end
    endtask

    // in test mode the reset port loads both reset registers of its domain at
    // the first edge, so the readies and the output valids are cleared at the
    // second and sampled low from the third; the reset then ends as a
    // functional one
    task automatic scan_mode_reset(bit core, bit axil);
      vif.scan_mode_next = 1'b1;
      repeat (4) @(posedge vif.core_clk);
      fork
        if (core)
          stream_loose(48);
        begin
          bit valid_at_fall;
          repeat (20) @(posedge vif.core_clk);
          valid_at_fall = vif.m_axis_tvalid === 1'b1;
          read_channel_busy = 1;
          assert_resets(core, axil);
          if (axil) begin
            vif.s_axil_araddr_next = REG_ID;
            vif.s_axil_arvalid_next = 1'b1;
          end
          fork
            if (core) begin
              repeat (3) @(posedge vif.core_clk);
              if (vif.s_axis_tready !== 1'b0)
                fail("s_axis_tready high at the third edge of a test-mode core reset");
              if (vif.m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid high at the third edge of a test-mode core reset");
              if (!valid_at_fall)
                fail("bench: no beat in flight when the test-mode core reset fell");
            end
            if (axil) begin
              repeat (3) @(posedge vif.axil_clk);
              if (vif.s_axil_arready !== 1'b0 || vif.s_axil_awready !== 1'b0 || vif.s_axil_wready !== 1'b0)
                fail("an AXI4-Lite ready high at the third edge of a test-mode reset");
              if (vif.s_axil_rvalid !== 1'b0 || vif.s_axil_bvalid !== 1'b0)
                fail("an AXI4-Lite response valid high at the third edge of a test-mode reset");
              axil_abort();
            end
          join
          read_channel_busy = 0;
          @(posedge vif.core_clk);
          vif.scan_mode_next = 1'b0;
          repeat (RESET_CYCLES) @(posedge vif.core_clk);
          @(negedge vif.core_clk);
          release_resets(core, axil);
        end
      join
      repeat (16) @(posedge vif.core_clk);
      if (axil)
        check_register_reset();
      if (core)
        check_status();
    endtask

    task automatic test_reset(bit core, bit axil);
      scene picture;
      scene grid;
      watchdog_cycles = 1_500_000;
      accesses_inside_reset = 0;
      initialize();
      configure_zone0(256, 128, 64);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      picture = new(SCENE_NATURAL, seed + 5);
      grid = new(SCENE_NATURAL, seed + 45);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      frame_expect(picture, 256, 128, 1);
      finish_work();

      if (core) begin
        for (int iteration = 0; iteration < 3 * 24; iteration++)
          reset_iteration(picture, core, axil, iteration % 24, (iteration * 5 + iteration / 24) % ACCESS_KINDS);
        if (!axil)
          release_sweep(grid);
        reset_during_work(core, axil, HELD_STOP, 1'b1);
        for (int delay = 1; delay < 3000; delay += 733)
          reset_during_work(core, axil, delay);
        if (!axil && accesses_inside_reset == 0)
          fail("bench: no memory access completed inside a core reset");
        note($sformatf("%0d memory accesses completed inside a core reset", accesses_inside_reset));
        scan_mode_reset(core, axil);
        if (axil)
          configure_zone0(256, 128, 64);
        frame_expect(picture, 256, 128, 0);
        finish_work();
        check_work_results();
      end
      else begin
        axil_reset_iterations(picture);
        finish_work();
        check_work_results();
        scan_mode_reset(1'b0, 1'b1);

        // the next start of frame takes the reset bank, with ENABLE clear
        assert_resets(1'b0, 1'b1);
        repeat (RESET_CYCLES) @(posedge vif.core_clk);
        @(negedge vif.core_clk);
        release_resets(1'b0, 1'b1);
        frame_expect(picture, 256, 128, 0);
        repeat (32) @(posedge vif.core_clk);
        check_status();
        configure_zone0(256, 128, 64);
        frame_expect(picture, 256, 128, 0);
        finish_work();
      end
      frame_expect(picture, 256, 128, 1);
      finish_work();
      check_map();

      if (core && !axil) begin
        bypass_core_reset(picture);
        hold_core_reset(picture);
      end
      if (axil && !core) begin
        bypass_axil_reset();
        hold_axil_reset();
      end
    endtask

    // a reset of one domain in mid-frame, with an access to CTRL and one to
    // ALPHA offered in the first cycle after it ends
    task automatic reset_in_frame(bit core, bit axil, int line);
      logic [31:0] data;
      while (stream_line < line)
        @(posedge vif.core_clk);
      assert_resets(core, axil);
      repeat (RESET_CYCLES) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      release_resets(core, axil);
      fork
        read_check(REG_CTRL, data);
        write_register(REG_ALPHA, 32'd96);
      join
    endtask

    // an AXI4-Lite reset in a bypassed frame clears BYPASS in the bank; the
    // frame keeps its shadow copy, and its work blends into the map that the
    // next frame subtracts
    task automatic bypass_axil_reset();
      scene other;
      other = new(SCENE_NATURAL, seed + 90);
      write_register(REG_CTRL, 32'd3);
      fork
        frame_expect(other, 256, 128, 0);
        begin
          reset_in_frame(1'b0, 1'b1, 40);
          check_register_reset();
          check_status();
        end
      join
      if (!model.map_valid || !model.work_running)
        fail("bench: the model's bypassed frame left no work on a valid map");
      finish_work();
      check_work_results();
      configure_zone0(256, 128, 64);
      frame_expect(other, 256, 128, 1);
      finish_work();
      check_map();
    endtask

    // a core reset in a corrected frame, after a CTRL write that sets
    // BYPASS for the next frame: the frame and its shadow copy end, CTRL
    // keeps both bits, later beats pass unchanged, and the next frame, on an
    // invalid map, builds the map anew
    task automatic bypass_core_reset(scene picture);
      scene other;
      logic [31:0] data;
      other = new(SCENE_NATURAL, seed + 90);
      if (!model.map_valid || model.bank.enable !== 1'b1)
        fail("bench: the core reset's frame would not be corrected");
      fork
        stream_beats(other, 256, 0, 128 * 60);
        begin
          while (stream_line < 20)
            @(posedge vif.core_clk);
          write_register(REG_CTRL, 32'd3);
          reset_in_frame(1'b1, 1'b0, 40);
        end
      join
      repeat (16) @(posedge vif.core_clk);
      check_status();
      read_check(REG_CTRL, data);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_work_results();
    endtask

    // an AXI4-Lite reset in a held frame clears HOLD in the bank; the frame
    // keeps its copy, so its work leaves the map, and the next frame is
    // corrected with that map and blends into it
    task automatic hold_axil_reset();
      scene flash;
      scene other;
      logic [38:0] earlier [GRID_COLUMNS];
      flash = flash_scene(seed + 91);
      other = new(SCENE_NATURAL, seed + 92);
      write_register(REG_CTRL, 32'd5);
      map_words(earlier);
      fork
        frame_expect(flash, 256, 128, 1);
        begin
          reset_in_frame(1'b0, 1'b1, 40);
          check_register_reset();
          check_status();
        end
      join
      finish_work();
      map_outcome(earlier, 1, "a held frame with an AXI4-Lite reset");
      check_work_results();
      configure_zone0(256, 128, 64);
      map_words(earlier);
      frame_expect(other, 256, 128, 1);
      finish_work();
      map_outcome(earlier, 0, "the frame after the AXI4-Lite reset");
      check_map();
    endtask

    // a core reset in a held frame ends the frame and the map's validity,
    // and CTRL keeps HOLD: the next frame passes, and its held work leaves
    // the map invalid, so the frame after it passes as well
    task automatic hold_core_reset(scene picture);
      scene flash;
      logic [38:0] earlier [GRID_COLUMNS];
      flash = flash_scene(seed + 93);
      write_register(REG_CTRL, 32'd5);
      fork
        stream_beats(flash, 256, 0, 128 * 60);
        reset_in_frame(1'b1, 1'b0, 40);
      join
      repeat (16) @(posedge vif.core_clk);
      check_status();
      map_words(earlier);
      frame_expect(flash, 256, 128, 0);
      finish_work();
      map_outcome(earlier, 1, "a held frame after a core reset");
      check_work_results();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_work_results();
    endtask

    task automatic test_size_change();
      scene picture;
      scene grid;
      scene other;
      watchdog_cycles = 1_500_000;
      initialize();
      configure_zone0(256, 128, 80);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      picture = new(SCENE_NATURAL, seed + 6);

      frame_expect(picture, 256, 128, 0);
      finish_work();
      frame_expect(picture, 256, 128, 1);
      finish_work();

      // another grid: the first frame passes, the next is corrected
      configure_zone0(384, 256, 80);
      frame_expect(picture, 384, 256, 0);
      finish_work();
      check_work_results();
      frame_expect(picture, 384, 256, 1);
      finish_work();

      // the same 3 x 2 grid from another frame size keeps the map
      configure_zone0(300, 200, 80);
      frame_expect(picture, 300, 200, 1);
      finish_work();
      check_work_results();

      // a start command on another grid writes the map directly
      configure_zone0(256, 128, 80);
      grid = new(SCENE_NATURAL, seed + 7);
      preload_level0(grid, 2, 1);
      write_register(REG_START, 32'd1);
      if (model.map_valid)
        fail("bench: the model kept the map across a grid change");
      finish_work();
      check_work_results();
      frame_expect(picture, 256, 128, 1);
      finish_work();
      check_map();

      other = new(SCENE_NATURAL, seed + 16);
      hold_frames(picture, other);
      bypass_frames(picture, other);
    endtask

    // the model's map words of the configured grid
    function automatic void map_words(output logic [38:0] words [GRID_COLUMNS]);
      for (int x = 0; x < GRID_COLUMNS; x++)
        words[x] = model.glare_map[map_address(x, 0)];
    endfunction

    // the model's map after a work against its words before; where R0
    // equals the map, a held work and a blend look alike
    function automatic void map_outcome(logic [38:0] earlier [GRID_COLUMNS], bit held, string what);
      bit changed;
      bit differs;
      changed = 0;
      differs = 0;
      for (int x = 0; x < model.grid_columns[0]; x++) begin
        changed |= model.glare_map[map_address(x, 0)] !== earlier[x];
        for (int c = 0; c < 3; c++)
          differs |= rgb13_channel(earlier[x], c) != model.level_sum[0][0][x][c];
      end
      if (model.grid_rows[0] != 1)
        fail($sformatf("bench: %s: the map is compared on one row only", what));
      if (!differs)
        fail($sformatf("bench: %s: R0 equals the map", what));
      if (model.work_config.hold !== held)
        fail($sformatf("bench: %s: the model's work copied HOLD %b", what, model.work_config.hold));
      if (held && changed)
        fail($sformatf("bench: %s: the model's held work changed the map", what));
      if (!held && !changed)
        fail($sformatf("bench: %s: the model's work left the map as it was", what));
    endfunction

    // a scene far brighter than the others, as from a flash
    function automatic scene flash_scene(int unsigned flash_seed);
      scene flash;
      flash = new(SCENE_NATURAL, flash_seed);
      for (int c = 0; c < 3; c++)
        flash.level[c] = 50000 + 4000 * c;
      return flash;
    endfunction

    // a frame that copies BYPASS with a valid map passes unchanged, keeps
    // the map valid and blends its work into the map, which the next frame
    // with BYPASS clear subtracts
    task automatic bypassed_frame(scene picture, int width, int height);
      logic [38:0] earlier [GRID_COLUMNS];
      logic [38:0] later [GRID_COLUMNS];
      bit changed;
      if (!model.map_valid)
        fail("bench: a bypassed frame planned on an invalid map");
      map_words(earlier);
      fork
        frame_expect(picture, width, height, 0);
        begin
          while (stream_line < height / 2)
            @(posedge vif.core_clk);
          check_status();
        end
      join
      if (!model.map_valid || !model.work_running)
        fail("bench: the model's bypassed frame left no work on a valid map");
      finish_work();
      check_work_results();
      map_words(later);
      changed = 0;
      for (int x = 0; x < model.grid_columns[0]; x++)
        changed |= later[x] !== earlier[x];
      if (!changed)
        fail("bench: the bypassed frame's work left map row 0 as it was");
    endtask

    task automatic bypass_frames(scene picture, scene other);
      logic [31:0] data;

      // bypassed on a valid map; the next frame is corrected by the map that
      // its work built, and CTRL writes in mid-frame wait for the next start
      // of frame
      write_register(REG_CTRL, 32'd3);
      read_check(REG_CTRL, data);
      bypassed_frame(other, 256, 128);
      write_register(REG_CTRL, 32'd1);
      fork
        frame_expect(other, 256, 128, 1);
        begin
          while (stream_line < 60)
            @(posedge vif.core_clk);
          write_register(REG_CTRL, 32'd3);
          read_check(REG_CTRL, data);
        end
      join
      finish_work();
      fork
        bypassed_frame(picture, 256, 128);
        begin
          while (stream_line < 30)
            @(posedge vif.core_clk);
          write_register(REG_CTRL, 32'd1);
          read_check(REG_CTRL, data);
        end
      join
      frame_expect(picture, 256, 128, 1);
      finish_work();
      check_map();

      // a bypassed frame cut by a start of frame that copies ENABLE clear
      // and BYPASS set: CUT, the map invalid, no frame and no work
      write_register(REG_CTRL, 32'd3);
      stream_beats(other, 256, 0, 128 * 40);
      write_register(REG_CTRL, 32'd2);
      stream_beats(picture, 256, 0, 128 * 3);
      repeat (32) @(posedge vif.core_clk);
      if (!model.status_cut || model.map_valid || model.frame_active || model.work_running)
        fail("bench: the model's cut with ENABLE clear left a frame, a work or the map");
      check_status();
      write_register(REG_STATUS, 32'h200);

      // the start command does not depend on BYPASS
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();
      write_register(REG_CTRL, 32'd3);
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();

      // BYPASS with ENABLE clear on a valid map: no frame, and the map is
      // marked invalid
      write_register(REG_CTRL, 32'd2);
      stream_beats(picture, 256, 0, 128 * 4);
      repeat (32) @(posedge vif.core_clk);
      if (model.map_valid || model.frame_active)
        fail("bench: the model started a frame with ENABLE clear");
      check_status();

      // bypassed on another grid: the map is marked invalid as without BYPASS
      write_register(REG_START, 32'd1);
      finish_work();
      configure_zone0(384, 128, 80);
      write_register(REG_CTRL, 32'd3);
      frame_expect(other, 384, 128, 0);
      if (model.map_valid)
        fail("bench: the model kept the map of another grid");
      finish_work();
      check_work_results();
    endtask

    // a flash frame known in advance: HOLD is set before its start of frame
    // and cleared after its work, which leaves the map and MAP_VALID, so the
    // next frame is corrected with the map from before the flash
    task automatic hold_frames(scene picture, scene other);
      scene flash;
      logic [38:0] earlier [GRID_COLUMNS];
      logic [31:0] data;
      flash = flash_scene(seed + 18);

      // HOLD set in mid-frame waits for the next start of frame
      map_words(earlier);
      fork
        frame_expect(other, 256, 128, 1);
        begin
          while (stream_line < 60)
            @(posedge vif.core_clk);
          write_register(REG_CTRL, 32'd5);
          read_check(REG_CTRL, data);
        end
      join
      finish_work();
      map_outcome(earlier, 0, "a frame with HOLD set in mid-frame");
      check_work_results();

      // the flash frame
      map_words(earlier);
      fork
        frame_expect(flash, 256, 128, 1);
        begin
          while (stream_line < 64)
            @(posedge vif.core_clk);
          check_status();
        end
      join
      finish_work();
      map_outcome(earlier, 1, "the held flash frame");
      check_work_results();
      check_status();
      write_register(REG_CTRL, 32'd1);
      map_words(earlier);
      frame_expect(other, 256, 128, 1);
      finish_work();
      map_outcome(earlier, 0, "the frame after the flash");
      check_map();

      // HOLD cleared in mid-frame waits as well; with BYPASS the held frame
      // passes unchanged
      write_register(REG_CTRL, 32'd7);
      map_words(earlier);
      fork
        frame_expect(flash, 256, 128, 0);
        begin
          while (stream_line < 30)
            @(posedge vif.core_clk);
          write_register(REG_CTRL, 32'd1);
          read_check(REG_CTRL, data);
        end
      join
      finish_work();
      map_outcome(earlier, 1, "a bypassed held frame");
      check_work_results();

      // a scene cut invalidates the map; HOLD over an invalid map leaves it
      // invalid, and the next frame passes and writes the map directly
      invalidate_map();
      write_register(REG_CTRL, 32'd5);
      map_words(earlier);
      frame_expect(flash, 256, 128, 0);
      finish_work();
      map_outcome(earlier, 1, "a held frame on an invalid map");
      check_work_results();
      check_status();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_work_results();
    endtask

    task automatic test_start_command();
      scene picture;
      scene grid;
      longint end_cycle;
      logic [31:0] data;
      watchdog_cycles = 1_000_000;
      initialize();
      configure_zone0(256, 128, 100);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      picture = new(SCENE_NATURAL, seed + 8);
      grid = new(SCENE_NATURAL, seed + 9);

      // accepted while idle, refused while its work runs
      preload_level0(grid, 2, 1);
      write_register(REG_START, 32'd1);
      write_register(REG_START, 32'd1);
      write_check(WINDOW_KERNEL + 17'h10, 32'h0);
      read_check(WINDOW_LEVEL0, data);
      finish_work();
      check_work_results();

      // a second command blends into the valid map
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();

      // refused in mid-frame and while the frame's work runs
      fork
        stream_frame(picture, 256, 128);
        begin
          while (stream_line < 20)
        @(posedge vif.core_clk);
          write_register(REG_START, 32'd1);
        end
      join
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();

      // writing zero does nothing, reads return zero
      write_register(REG_START, 32'd0);
      write_check(REG_START, 32'h1, 4'hE);
      read_check(REG_START, data);
      repeat (40) @(posedge vif.core_clk);
      check_status();

      // a start of frame after the command stops its work
      write_register(REG_START, 32'd1);
      repeat (20) @(posedge vif.core_clk);
      frame_expect(picture, 256, 128, 0);
      if (!model.status_overrun)
        fail("bench: the model saw no overrun");
      finish_work();
      check_work_results();
      write_register(REG_STATUS, 32'h100);
      check_status();

      // accepted with ENABLE clear
      write_register(REG_CTRL, 32'd0);
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 128, 1);
      finish_work();

      hold_commands(picture, grid);
      abort_sample(picture, grid);
      unused_taps(this);
    endtask

    // a sample of the run abort_sweep: three stretches of edges at which a
    // stop can change the lanes' inputs behind their closed gate, one edge
    // of each other such stretch and every 128th edge of the work, then a
    // frame's work stopped in one such stretch, each followed by a whole work
    task automatic abort_sample(scene picture, scene grid);
      int delays [$];
      int others [9];
      bit stopped;
      others = '{232, 601, 786, 930, 955, 1140, 1285, 1310, 1486};
      for (int delay = 55; delay <= 58; delay++)
        delays.push_back(delay);
      for (int delay = 256; delay <= 260; delay++)
        delays.push_back(delay);
      for (int delay = 573; delay <= 581; delay++)
        delays.push_back(delay);
      foreach (others[i])
        delays.push_back(others[i]);
      for (int delay = ABORT_FIRST; delay < 1500; delay += 128)
        delays.push_back(delay);
      write_register(REG_CTRL, 32'd0);
      preload_level0(grid, 2, 1);
      foreach (delays[i]) begin
        abort_start(delays[i], stopped);
        if (!stopped)
          fail($sformatf("a beat %0d edges after START found its work ended", delays[i]));
      end
      abort_follow();
      abort_frame(picture, 281);
      preload_level0(grid, 2, 1);
      abort_follow();
      write_register(REG_CTRL, 32'd1);
    endtask

    // the start command copies HOLD at the command, so a START that re-runs
    // the work on a held frame's level-0 means runs held only if HOLD is
    // still set when START is written
    task automatic hold_commands(scene picture, scene grid);
      scene flash;
      logic [38:0] earlier [GRID_COLUMNS];
      flash = flash_scene(seed + 19);

      // with HOLD set, and with HOLD written during the work, on an invalid
      // map, which the first leaves invalid and the second writes directly
      invalidate_map();
      write_register(REG_CTRL, 32'd5);
      preload_level0(flash, 2, 1);
      map_words(earlier);
      write_register(REG_START, 32'd1);
      write_register(REG_CTRL, 32'd1);
      finish_work();
      map_outcome(earlier, 1, "START with HOLD set");
      check_work_results();
      map_words(earlier);
      write_register(REG_START, 32'd1);
      write_register(REG_CTRL, 32'd5);
      finish_work();
      map_outcome(earlier, 0, "START with HOLD set during its work");
      check_work_results();

      // a held flash frame, then START with HOLD cleared: the flash's means
      // enter the map
      write_register(REG_CTRL, 32'd1);
      preload_level0(grid, 2, 1);
      write_register(REG_START, 32'd1);
      finish_work();
      write_register(REG_CTRL, 32'd5);
      map_words(earlier);
      frame_expect(flash, 256, 128, 1);
      finish_work();
      map_outcome(earlier, 1, "a held flash frame");
      write_register(REG_CTRL, 32'd1);
      write_register(REG_START, 32'd1);
      finish_work();
      map_outcome(earlier, 0, "START with HOLD cleared after a held frame");
      check_work_results();

      // a held flash frame, then START with HOLD still set
      preload_level0(grid, 2, 1);
      write_register(REG_START, 32'd1);
      finish_work();
      write_register(REG_CTRL, 32'd5);
      map_words(earlier);
      frame_expect(flash, 256, 128, 1);
      finish_work();
      map_outcome(earlier, 1, "another held flash frame");
      write_register(REG_START, 32'd1);
      finish_work();
      map_outcome(earlier, 1, "START with HOLD set after a held frame");
      check_work_results();

      // a held START stopped by a start of frame leaves the map's words, and
      // the frame, held on the invalid map, leaves the map invalid
      write_register(REG_CTRL, 32'd5);
      write_register(REG_START, 32'd1);
      wait_before_edge(last_write_accept_cycle + HELD_STOP, "a start of frame late in a held work");
      frame_expect(picture, 256, 128, 0);
      if (!model.status_overrun)
        fail("bench: the model saw no overrun");
      finish_work();
      check_work_results();
      write_register(REG_STATUS, 32'h100);
      check_status();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_work_results();
    endtask

    task automatic test_frame_cut();
      scene picture;
      scene other;
      int cuts [5];
      watchdog_cycles = 1_500_000;
      initialize();
      configure_zone0(256, 192, 64);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      picture = new(SCENE_NATURAL, seed + 10);
      other = new(SCENE_NATURAL, seed + 20);
      frame_expect(picture, 256, 192, 0);
      finish_work();

      // cut at several beats; the new frame passes and its work writes the map
      cuts = '{1, 128 * 60, 128 * 127, 128 * 128, 128 * 191 + 127};
      foreach (cuts[i]) begin
        stream_beats(picture, 256, 0, cuts[i]);
        frame_expect(other, 256, 192, 0);
        if (!model.status_cut)
          fail("bench: the model saw no cut");
        finish_work();
        check_map();
        write_register(REG_STATUS, 32'h200);
        check_status();
      end

      // a start of frame during the work
      frame_expect(picture, 256, 192, 1);
      repeat (3) @(posedge vif.core_clk);
      frame_expect(other, 256, 192, 0);
      finish_work();
      check_work_results();
      check_status();
      write_register(REG_STATUS, 32'h300);
      check_status();

      // a cut by a start of frame with ENABLE clear leaves no frame and no work
      frame_expect(picture, 256, 192, 1);
      finish_work();
      stream_beats(picture, 256, 0, 128 * 30);
      write_register(REG_CTRL, 32'd0);
      stream_beats(other, 256, 0, 128 * 3);
      repeat (32) @(posedge vif.core_clk);
      check_status();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 192, 0);
      finish_work();
      frame_expect(picture, 256, 192, 1);
      finish_work();
    endtask

    task automatic edge_frames(scene picture, int width, int height);
      configure_zone0(width, height, 96);
      frame_expect(picture, width, height, 0);
      finish_work();
      check_work_results();
      check_level0(model.grid_columns[0], model.grid_rows[0]);
      check_columns(model.grid_columns[0]);
      frame_expect(picture, width, height, 1);
      finish_work();
      check_map();
    endtask

    // squared distance in square pixels from the frame centre to an output's block centre
    function automatic longint centre_square(int width, int height, int level, int x, int y);
      longint size;
      longint dx;
      longint dy;
      size = 128 << level;
      dx = (2 * x + 1) * size - width;
      dy = (2 * y + 1) * size - height;
      if ((dx * dx + dy * dy) % 4 != 0)
        fail("bench: a centre's squared distance is not whole");
      return (dx * dx + dy * dy) / 4;
    endfunction

    // thresholds exactly at, then one below, the squared distances of four
    // block centres of three levels, so an error of a few units in the
    // squared distance moves those outputs to another zone
    task automatic zone_boundaries(scene grid);
      int centres [4][3];
      int exact_zone [4];
      logic [24:0] thresholds [4];
      centres = '{'{0, 2, 1}, '{1, 1, 1}, '{0, 7, 3}, '{2, 0, 0}};
      for (int below = 0; below < 2; below++) begin
        for (int i = 0; i < 4; i++)
          thresholds[i] = 25'(centre_square(1088, 600, centres[i][0], centres[i][1], centres[i][2]) - below);
        configure(1088, 600, 96, thresholds);
        if (below == 0)
          preload_level0(grid, 9, 5);
        write_register(REG_START, 32'd1);
        finish_work();
        check_work_results();
        for (int i = 0; i < 4; i++) begin
          int zone;
          zone = model.level_zone[centres[i][0]][centres[i][2]][centres[i][1]];
          if (below == 0)
            exact_zone[i] = zone;
          else if (zone != exact_zone[i] + 1)
            fail($sformatf("bench: a threshold one below centre %0d moved its zone from %0d to %0d",
                           i, exact_zone[i], zone));
        end
      end
    endtask

    task automatic test_edges();
      scene uniform;
      scene picture;
      logic [24:0] thresholds [4];
      int measured;
      watchdog_cycles = 2_500_000;
      initialize();
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h1F);
      uniform = new(SCENE_UNIFORM, seed + 30);
      picture = new(SCENE_NATURAL, seed + 31);

      // a uniform 9 x 5 grid: odd edges at every level
      radial_thresholds(1090, 600, thresholds);
      configure(1090, 600, 96, thresholds);
      preload_level0(uniform, 9, 5);
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();
      zone_boundaries(picture);

      // edge blocks of 44 x 2 pixels, uniform and natural, around the smallest frame
      edge_frames(uniform, 300, 130);
      edge_frames(picture, 256, 128);
      edge_frames(picture, 300, 130);

      // edge blocks of 6 x 3 pixels on a 4 x 3 grid, odd height
      edge_frames(picture, 390, 259);

      // the close of the last block row: full rows, an edge column, an edge
      // row of 96 lines as at 8K, one of a single line ending in a one-beat
      // segment, and a full row of edge blocks at the largest width
      close_case(picture, uniform, 384, 128, measured);
      close_case(picture, uniform, 300, 128, measured);
      close_case(picture, uniform, 384, 224, measured);
      close_case(picture, uniform, 258, 129, measured);
      close_case(picture, uniform, layout.max_width, 130, measured);
      if (measured >= 0)
        $display("FIGURE close_cycles %0d", measured);
      configure_zone0(256, 128, 96);
    endtask

    // close of the last block row, in core cycles from the edge that accepts
    // the last beat to the edge at which the estimate starts
    function automatic int close_cycles(int width, int height);
      int columns;
      int edge_blocks;
      int segment;
      columns = vgc_model::grid_columns_of(width);
      segment = (width % 128 == 0) ? 64 : (width % 128) / 2;
      if (height % 128 != 0)
        edge_blocks = columns;
      else
        edge_blocks = (width % 128 != 0) ? 1 : 0;
      if (height % 128 == 1)
        return 10 + 8 * columns + 48 * edge_blocks + ((segment < 3) ? 3 - segment : 0);
      return 14 + 8 * columns + 48 * edge_blocks + ((segment < 7) ? 7 - segment : 0);
    endfunction

    // a map word that no grid uses
    task automatic invalidate_map();
      write_check(WINDOW_MAP + 17'(8 * (layout.store_words - 1)), 32'h0);
    endtask

    // a start-of-frame beat at the given edge while ENABLE is clear: it starts
    // no frame, and stops a work that still runs after that edge
    task automatic stop_probe(longint target, output bit stopped);
      hold_model();
      send_beat_at(target, '0, 1'b0, 1'b1, "a start-of-frame probe");
      probe_outcome(stopped);
    endtask

    // the model follows what the probe did
    task automatic probe_outcome(output bit stopped);
      logic [31:0] status;
      repeat (8) @(posedge vif.core_clk);
      read_status(status);
      stopped = status[STATUS_OVERRUN];
      if (status[STATUS_BUSY] !== 1'b0)
        fail("BUSY high after a start-of-frame beat");
      if (!stopped && model.work_running)
        model.finish_work();
      release_model();
      if (stopped)
        write_register(REG_STATUS, 32'h100);
      check_status();
    endtask

    // cycles from the start of the estimate to the edge after which BUSY is
    // low, on the configured grid with an invalid map: a START work polled
    // back to back, then works stopped by a probe between the two polls that
    // bracket the end, until one cycle remains
    task automatic measure_estimate(output int cycles);
      logic [31:0] status;
      longint start;
      int still_busy;
      int ended;
      bit stopped;
      invalidate_map();
      write_register(REG_START, 32'd1);
      start = last_write_accept_cycle + START_TO_ESTIMATE;
      still_busy = -1;
      forever begin
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b1)
          break;
        still_busy = int'(last_read_accept_cycle + STATUS_SAMPLE - start);
      end
      ended = int'(last_read_accept_cycle + STATUS_SAMPLE - start);
      model.finish_work();
      check_status();
      if (still_busy < 0)
        fail("bench: BUSY was low at the first poll after START");
      while (ended - still_busy > 1) begin
        int middle;
        middle = (still_busy + ended) / 2;
        invalidate_map();
        write_register(REG_START, 32'd1);
        start = last_write_accept_cycle + START_TO_ESTIMATE;
        stop_probe(start + middle, stopped);
        if (stopped)
          still_busy = middle;
        else
          ended = middle;
      end
      cycles = ended;
    endtask

    // a frame whose work must end exactly at its last beat plus the close and
    // the estimate: BUSY is still high one edge before, and a probe at that
    // edge finds the work ended
    task automatic close_case(scene picture, scene grid, int width, int height, output int measured);
      int beats;
      int tail;
      int expected;
      int estimate;
      longint read_edge;
      longint last_edge;
      longint end_edge;
      logic [31:0] status;
      bit busy_before;
      bit stopped;
      configure_zone0(width, height, 96, 0);
      preload_level0(grid, vgc_model::grid_columns_of(width), vgc_model::grid_rows_of(height));
      measure_estimate(estimate);
      expected = close_cycles(width, height);

      // the frame pauses before its last 64 beats, which then arrive back to back
      invalidate_map();
      write_register(REG_CTRL, 32'd1);
      beats = width / 2 * height;
      tail = 64;
      stream_beats(picture, width, 0, beats - tail);
      write_register(REG_CTRL, 32'd0);

      // placed so that the poll one edge before the end falls on an edge at
      // which the read channel takes an address
      next_read_edge(vif.core_cycle + 8, read_edge);
      last_edge = vif.core_cycle + tail + 4;
      while ((last_edge + expected + estimate - 1 - STATUS_SAMPLE - read_edge) % 4 != 0)
        last_edge++;
      wait_before_edge(last_edge - tail + 1, "the last beats");
      stream_beats(picture, width, beats - tail, tail, 1'b0);
      if (vif.core_cycle != last_edge)
        fail($sformatf("bench: the last beat was accepted at %0d, not at %0d", vif.core_cycle, last_edge));

      end_edge = last_edge + expected + estimate;
      hold_model();
      fork
        status_read_at(end_edge - 1 - STATUS_SAMPLE, status);
        send_beat_at(end_edge, '0, 1'b0, 1'b1, "a start-of-frame probe");
      join
      busy_before = status[STATUS_BUSY];
      probe_outcome(stopped);

      measured = (busy_before && !stopped) ? expected : -1;
      note($sformatf("close of a %0dx%0d frame: %0d cycles expected, estimate %0d; BUSY one edge before the end %b, work stopped by a probe at the end %b",
                     width, height, expected, estimate, busy_before, stopped));
      if (!busy_before)
        fail($sformatf("the work of a %0dx%0d frame ended before its last beat + %0d + %0d: the close is shorter than %0d cycles",
                       width, height, expected, estimate, expected));
      if (stopped)
        fail($sformatf("the work of a %0dx%0d frame still ran at its last beat + %0d + %0d: the close is longer than %0d cycles",
                       width, height, expected, estimate, expected));
      if (!stopped) begin
        check_level0(vgc_model::grid_columns_of(width), vgc_model::grid_rows_of(height));
        check_work_results();
      end
    endtask

    function automatic logic [16:0] register_address(int i);
      logic [16:0] addresses [REGISTERS];
      addresses = '{REG_ID, REG_CAPS, REG_CTRL, REG_START, REG_STATUS, REG_FRAME_SIZE, REG_ALPHA,
                    REG_ZONE_THRESHOLD0, REG_ZONE_THRESHOLD0 + 17'h4, REG_ZONE_THRESHOLD0 + 17'h8,
                    REG_ZONE_THRESHOLD0 + 17'hC};
      return addresses[i];
    endfunction

    task automatic read_registers(output logic [31:0] values [REGISTERS]);
      for (int i = 0; i < REGISTERS; i++)
        read_check(register_address(i), values[i]);
    endtask

    // writes to every read-only register and field with several data and
    // strobes; each completes with OKAY and no register changes
    task automatic read_only_writes(string state);
      logic [31:0] values [4];
      logic [3:0] strobes [5];
      logic [31:0] earlier [REGISTERS];
      logic [31:0] later [REGISTERS];
      values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      strobes = '{4'hF, 4'h0, 4'h1, 4'h6, 4'hA};
      read_registers(earlier);
      foreach (values[v])
        foreach (strobes[b]) begin
          logic [31:0] data;
          data = values[v];
          write_check(REG_ID, data, strobes[b]);
          write_check(REG_CAPS, ~data, strobes[b]);
          write_check(REG_STATUS, data & 32'hFFFF_FCFF, strobes[b]);
          write_check(REG_STATUS, data | 32'h0000_0300, strobes[b] & 4'hD);
          write_check(REG_START, data & 32'hFFFF_FFFE, strobes[b]);
          write_check(REG_CTRL, (data & 32'hFFFF_FFF8) | (earlier[2] & 32'h7), strobes[b]);
          write_check(REG_FRAME_SIZE, (data & 32'hE000_E001) | (earlier[5] & 32'h1FFF_1FFE), strobes[b]);
          write_check(REG_ALPHA, (data & 32'hFFFF_FF00) | (earlier[6] & 32'hFF), strobes[b]);
          for (int t = 0; t < 4; t++)
            write_check(REG_ZONE_THRESHOLD0 + 17'(4 * t), (data & 32'hFE00_0000) | (earlier[7 + t] & 32'h01FF_FFFF),
                        strobes[b]);
        end
      read_registers(later);
      for (int i = 0; i < REGISTERS; i++)
        if (later[i] !== earlier[i])
          fail($sformatf("%s: register %h read %h before the read-only writes and %h after", state,
                         register_address(i), earlier[i], later[i]));
      note($sformatf("read-only writes %s: STATUS %h", state, earlier[4]));
    endtask

    // ID and CAPS stay in the AXI4-Lite domain, a STATUS write needs the core
    task automatic read_only_writes_in_reset();
      assert_resets(1'b1, 1'b0);
      repeat (8) @(posedge vif.core_clk);
      write_check(REG_ID, 32'hFFFF_FFFF, 4'hF);
      write_check(REG_CAPS, 32'h0000_0000, 4'h3);
      write_check(REG_STATUS, 32'h0000_0007, 4'h1);
      write_check(REG_STATUS, 32'h0000_0000, 4'h0);
      repeat (RESET_CYCLES) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      release_resets(1'b1, 1'b0);
      repeat (8) @(posedge vif.core_clk);
      check_identity();
      check_status(32'hFFFF_FFFF);
    endtask

    task automatic test_read_only();
      scene picture;
      scene grid;
      read_only_writes("after reset");
      read_only_writes_in_reset();

      // OVERRUN from a start of frame during the work, CUT from one during a
      // frame, then a valid map
      configure_zone0(256, 128, 64, 0);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      grid = new(SCENE_NATURAL, seed + 70);
      picture = new(SCENE_NATURAL, seed + 71);
      preload_level0(grid, 2, 1);
      write_register(REG_START, 32'd1);
      repeat (20) @(posedge vif.core_clk);
      stream_beats(picture, 256, 0, 1);
      write_register(REG_CTRL, 32'd1);
      stream_beats(picture, 256, 0, 300);
      write_register(REG_CTRL, 32'd0);
      stream_beats(picture, 256, 0, 1);
      write_register(REG_START, 32'd1);
      finish_work();
      write_register(REG_CTRL, 32'd7);
      read_only_writes("with MAP_VALID, OVERRUN and CUT set");

      // during a frame and during the work
      write_register(REG_CTRL, 32'd1);
      fork
        stream_frame(picture, 256, 128);
        begin
          while (stream_line < 2)
            @(posedge vif.core_clk);
          read_only_writes("during a frame");
        end
      join
      finish_work();
      configure_zone0(2048, 1024, 64, 0);
      preload_level0(grid, 16, 8);
      write_register(REG_CTRL, 32'd2);
      write_register(REG_START, 32'd1);
      read_only_writes("during the work");
      finish_work();
      write_register(REG_STATUS, 32'h300);
      check_status();
    endtask

    // an access whose address is taken at edge h, against a beat accepted at
    // edge h + at
    task automatic access_against_beat(bit write, logic [16:0] address, logic [31:0] data, int at,
                                       logic [95:0] beat, logic last, logic user,
                                       output logic [1:0] response, output logic [31:0] read_data);
      longint writes_before;
      longint reads_before;
      writes_before = write_accepts;
      reads_before = read_accepts;
      read_data = '0;
      fork
        if (write)
          write_raw(address, data, 4'hF, response);
        else
          read_raw(address, read_data, response);
        begin
          if (write) begin
            wait (write_accepts != writes_before);
            send_beat_at(last_write_accept_cycle + at, beat, last, user, "a beat against an access");
          end
          else begin
            wait (read_accepts != reads_before);
            send_beat_at(last_read_accept_cycle + at, beat, last, user, "a beat against an access");
          end
        end
      join
    endtask

    // the outcome at each offset of a sweep; outcomes may change only once,
    // in order, and a sweep across a decision must show both sides
    int sweep_outcome [2 * RELEASE_SPREAD + 1];
    string sweep_label [2 * RELEASE_SPREAD + 1];

    function automatic void sweep_record(int offset, int outcome, string label);
      sweep_outcome[offset + RELEASE_SPREAD] = outcome;
      sweep_label[offset + RELEASE_SPREAD] = label;
    endfunction

    function automatic void sweep_report(string pair, bit changes, int spread = MEET_SPREAD);
      string line;
      int first;
      int last;
      line = "";
      first = RELEASE_SPREAD - spread;
      last = RELEASE_SPREAD + spread;
      for (int i = first; i <= last; i++) begin
        line = {line, $sformatf("%s%0d %s", (i == first) ? "" : ", ", i - RELEASE_SPREAD, sweep_label[i])};
        if (i > first && sweep_outcome[i] < sweep_outcome[i - 1])
          fail($sformatf("%s: the outcome at offset %0d comes before that at %0d", pair, i - RELEASE_SPREAD,
                         i - 1 - RELEASE_SPREAD));
      end
      note($sformatf("%s, by offset: %s", pair, line));
      if (changes && sweep_outcome[first] == sweep_outcome[last])
        fail($sformatf("bench: %s: the sweep shows one outcome only, so it missed the meeting edge", pair));
      if (!changes && sweep_outcome[first] != sweep_outcome[last])
        fail($sformatf("%s: the outcome depends on the offset", pair));
    endfunction

    // the model takes an access that the block took or refused
    task automatic access_outcome(string pair, int offset, bit write, logic [16:0] address, logic [31:0] data,
                                  logic [1:0] response, logic [31:0] read_data);
      logic [1:0] expected;
      logic [31:0] expected_data;
      logic [31:0] known;
      if (response === RESP_OKAY) begin
        if (write)
          model.write_commit(address, data, 4'hF);
        else begin
          model.read(address, expected, expected_data, known);
          if (((read_data ^ expected_data) & known) !== 0)
            fail($sformatf("%s, offset %0d: read %h, expected %h (known bits %h)", pair, offset, read_data,
                           expected_data, known));
        end
        sweep_record(offset, 1, "OKAY");
      end
      else if (response === RESP_SLVERR) begin
        if (!write && read_data !== 0)
          fail($sformatf("%s, offset %0d: a refused read returned %h", pair, offset, read_data));
        sweep_record(offset, 0, "SLVERR");
      end
      else begin
        fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
        sweep_record(offset, 2, response_name(response));
      end
    endtask

    // a start-of-frame beat with ENABLE clear cuts the frame in progress
    task automatic cut_frame(scene picture);
      write_register(REG_CTRL, 32'd0);
      send_beat(picture.beat(0, 0), 1'b0, 1'b1);
      stream_stop();
      repeat (16) @(posedge vif.core_clk);
      write_register(REG_STATUS, 32'h300);
      write_register(REG_CTRL, 32'd1);
      check_status();
    endtask

    // a window access against a start of frame; each frame starts with a
    // valid map, so it is corrected unless the access invalidated the map
    task automatic meet_window_frame(scene picture, string pair, bit write, logic [16:0] address, bit changes);
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] data;
        logic [31:0] read_data;
        data = mix(seed, offset + 100);
        write_register(REG_START, 32'd1);
        finish_work();
        hold_model();
        access_against_beat(write, address, data, DECISION_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
                            response, read_data);
        access_outcome(pair, offset, write, address, data, response, read_data);
        release_model();
        stream_beats(picture, 256, 1, 255, 1'b0);
        cut_frame(picture);
        read_check(address, read_data);
      end
      sweep_report(pair, changes);
    endtask

    // a window write against the last beat of a frame, which starts the work
    task automatic meet_window_work(scene picture, string pair, logic [16:0] address, bit changes);
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] data;
        logic [31:0] read_data;
        data = {2'b0, kernel_tap(KERNEL_GLARE, mix(seed, offset + 200), 0, 0, 6, 6)};
        stream_beats(picture, 256, 0, 128 * 128 - 1);
        hold_model();
        access_against_beat(1'b1, address, data, DECISION_EDGE + offset, picture.beat(127, 127), 1'b1, 1'b0,
                            response, read_data);
        access_outcome(pair, offset, 1'b1, address, data, response, read_data);
        release_model();
        finish_work();
        check_work_results();
        read_check(address, read_data);
      end
      sweep_report(pair, changes);
    endtask

    // the start command against a start-of-frame beat, each frame on a valid
    // map and run whole with its work. Where the command wins, the beat stops
    // its work, so the map is invalid from the beat on, the frame passes
    // unchanged and its work writes the map from its own result. Where the
    // beat wins, the frame is corrected and its work blends
    task automatic meet_start_frame(scene picture);
      string pair;
      pair = "START against a start of frame";
      if (!model.map_valid) begin
        write_register(REG_START, 32'd1);
        finish_work();
      end
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] read_data;
        logic [31:0] status;
        scope = $sformatf("%s, beat %0d edges after the START handshake", pair, DECISION_EDGE + offset);
        if (!model.map_valid)
          fail("bench: the frame would start on an invalid map");
        hold_model();
        access_against_beat(1'b1, REG_START, 32'd1, DECISION_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
                            response, read_data);
        if (response === RESP_OKAY)
          model.write_commit(REG_START, 32'd1, 4'hF);
        release_model();
        repeat (16) @(posedge vif.core_clk);
        read_status(status);
        if (response === RESP_SLVERR)
          sweep_record(offset, 0, "SLVERR");
        else if (response === RESP_OKAY && status[STATUS_OVERRUN] === 1'b1)
          sweep_record(offset, 2, "OKAY, work stopped with OVERRUN");
        else if (response === RESP_OKAY) begin
          sweep_record(offset, 1, "OKAY, no work and no OVERRUN");
          fail("START completed with OKAY, and neither ran its work nor set OVERRUN");
        end
        else begin
          sweep_record(offset, 3, response_name(response));
          fail($sformatf("START completed with %s", response_name(response)));
        end
        check_status();
        stream_beats(picture, 256, 1, 128 * 128 - 1, 1'b0);
        finish_work();
        check_work_results();
        if (model.status_overrun)
          write_register(REG_STATUS, 32'h100);
        scope = "";
      end
      sweep_report(pair, 1'b1);
    endtask

    // a register write against the shadow copy at a start of frame, told
    // apart by STATUS after the beats of the old frame size
    task automatic meet_register_shadow(scene picture, string pair, logic [16:0] address, logic [31:0] old_value,
                                        logic [31:0] new_value);
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] read_data;
        logic [31:0] status;
        bit new_taken;
        write_register(address, old_value);
        hold_model();
        access_against_beat(1'b1, address, new_value, REGISTER_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
                            response, read_data);
        if (response !== RESP_OKAY)
          fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
        if (address == REG_FRAME_SIZE)
          stream_beats(picture, 256, 1, 128 * 128 - 1, 1'b0);
        repeat (16) @(posedge vif.core_clk);
        read_status(status);
        new_taken = status[STATUS_FRAME];
        if (new_taken) begin
          model.write_commit(address, new_value, 4'hF);
          release_model();
        end
        else begin
          release_model();
          model.write_commit(address, new_value, 4'hF);
        end
        sweep_record(offset, new_taken, new_taken ? "new" : "old");
        if (address == REG_FRAME_SIZE) begin
          if (new_taken)
            stream_beats(picture, int'(new_value[12:0]), 128 * 128,
                         int'(new_value[12:0]) / 2 * int'(new_value[28:16]) - 128 * 128, 1'b0);
          finish_work();
          check_work_results();
          check_level0(model.grid_columns[0], model.grid_rows[0]);
        end
        else if (new_taken)
          cut_frame(picture);
        check_status();
      end
      sweep_report(pair, 1'b1);
    endtask

    // what a start of frame shows of the CTRL value that it copies, with a
    // valid map: no frame, a corrected frame or a bypassed one
    function automatic int control_outcome(logic [31:0] value);
      if (!value[0])
        return 0;
      return value[1] ? 2 : 1;
    endfunction

    function automatic string control_outcome_name(int outcome);
      case (outcome)
        0: return "no frame";
        1: return "corrected";
        2: return "bypassed";
        default: return "unknown";
      endcase
    endfunction

    // a CTRL write against the shadow copy, told apart by FRAME and by the
    // start-of-frame beat as it leaves; both bits change, so a copy that mixes
    // the old and the new value shows as an outcome of neither, except where
    // the mix has ENABLE clear and BYPASS does nothing
    task automatic meet_control_shadow(scene picture, logic [31:0] old_value, logic [31:0] new_value);
      string pair;
      pair = $sformatf("CTRL write from %0d to %0d against the shadow copy", old_value, new_value);
      if (control_outcome(old_value) == control_outcome(new_value))
        fail($sformatf("bench: %s: both values show alike", pair));
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] read_data;
        logic [31:0] status;
        int seen;
        bit new_taken;
        write_register(REG_START, 32'd1);
        finish_work();
        write_register(REG_CTRL, old_value);
        hold_model();
        access_against_beat(1'b1, REG_CTRL, new_value, REGISTER_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
                            response, read_data);
        if (response !== RESP_OKAY)
          fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
        repeat (16) @(posedge vif.core_clk);
        read_status(status);
        if (held_inputs.size() != 1 || held_outputs.size() != 1) begin
          fail($sformatf("bench: %s, offset %0d: %0d beats accepted and %0d left while the model was held",
                         pair, offset, held_inputs.size(), held_outputs.size()));
          seen = 3;
        end
        else if (status[STATUS_FRAME] !== 1'b1)
          seen = 0;
        else
          seen = (held_outputs[0].data === held_inputs[0].data) ? 2 : 1;
        new_taken = seen == control_outcome(new_value);
        if (!new_taken && seen != control_outcome(old_value))
          fail($sformatf("%s, offset %0d: the start of frame shows %s, which neither value gives whole",
                         pair, offset, control_outcome_name(seen)));
        if (new_taken) begin
          model.write_commit(REG_CTRL, new_value, 4'hF);
          release_model();
        end
        else begin
          release_model();
          model.write_commit(REG_CTRL, new_value, 4'hF);
        end
        sweep_record(offset, new_taken, $sformatf("%s (%s)", new_taken ? "new" : "old", control_outcome_name(seen)));
        if (status[STATUS_FRAME] === 1'b1)
          cut_frame(picture);
        check_status();
      end
      sweep_report(pair, 1'b1);
    endtask

    // a CTRL write from 3 to 5 against the shadow copy: BYPASS falls as HOLD
    // rises, so a HOLD copied at another edge than BYPASS shows as a
    // bypassed frame whose work leaves the map or a corrected one whose work
    // blends; each frame runs to its end on a valid map away from its R0
    task automatic meet_hold_shadow(scene picture, scene grid);
      string pair;
      pair = "CTRL write from 3 to 5 against the shadow copy";
      configure_zone0(256, 128, 64);
      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
        logic [1:0] response;
        logic [31:0] read_data;
        logic [38:0] earlier [GRID_COLUMNS];
        logic [38:0] seen_words [GRID_COLUMNS];
        bit bypassed;
        bit held;
        bit new_taken;
        string frame_kind;
        string map_kind;
        write_register(REG_CTRL, 32'd3);
        preload_level0(grid, 2, 1);
        write_register(REG_START, 32'd1);
        finish_work();
        map_words(earlier);
        hold_model();
        access_against_beat(1'b1, REG_CTRL, 32'd5, REGISTER_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
                            response, read_data);
        if (response !== RESP_OKAY)
          fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
        repeat (16) @(posedge vif.core_clk);
        bypassed = 0;
        if (held_inputs.size() != 1 || held_outputs.size() != 1)
          fail($sformatf("bench: %s, offset %0d: %0d beats accepted and %0d left while the model was held",
                         pair, offset, held_inputs.size(), held_outputs.size()));
        else
          bypassed = held_outputs[0].data === held_inputs[0].data;
        new_taken = !bypassed;
        if (new_taken) begin
          model.write_commit(REG_CTRL, 32'd5, 4'hF);
          release_model();
        end
        else begin
          release_model();
          model.write_commit(REG_CTRL, 32'd5, 4'hF);
        end
        stream_beats(picture, 256, 1, 128 * 128 - 1, 1'b0);
        finish_work();
        map_outcome(earlier, new_taken, pair);
        for (int x = 0; x < 2; x++) begin
          logic [31:0] low;
          logic [31:0] high;
          read_raw(WINDOW_MAP + 17'(8 * x), low, response);
          read_raw(WINDOW_MAP + 17'(8 * x + 4), high, response);
          seen_words[x] = {high[6:0], low};
        end
        held = seen_words[0] === earlier[0] && seen_words[1] === earlier[1];
        frame_kind = bypassed ? "bypassed" : "corrected";
        map_kind = held ? "held" : "blended";
        if (held != new_taken)
          fail($sformatf("%s, offset %0d: the frame was %s and the map %s, which neither value gives whole",
                         pair, offset, frame_kind, map_kind));
        check_map();
        sweep_record(offset, new_taken, $sformatf("%s (%s, map %s)", new_taken ? "new" : "old", frame_kind, map_kind));
      end
      sweep_report(pair, 1'b1);
      write_register(REG_CTRL, 32'd1);
    endtask

    task automatic test_meeting_requests();
      scene picture;
      scene grid;
      picture = new(SCENE_NATURAL, seed + 80);
      grid = new(SCENE_NATURAL, seed + 81);
      configure_zone0(256, 128, 64);

      meet_window_frame(picture, "map write against a start of frame", 1'b1, WINDOW_MAP + 17'h8, 1'b1);
      meet_window_frame(picture, "map read against a start of frame", 1'b0, WINDOW_MAP, 1'b1);
      meet_window_frame(picture, "row cache write against a start of frame", 1'b1, WINDOW_ROWCACHE + 17'h208, 1'b1);
      meet_window_frame(picture, "row cache read against a start of frame", 1'b0, WINDOW_ROWCACHE + 17'h8, 1'b1);
      meet_window_frame(picture, "column write against a start of frame", 1'b1, WINDOW_COLUMN + 17'h4, 1'b1);
      meet_window_frame(picture, "level-0 write against a start of frame", 1'b1, last_store_word(WINDOW_LEVEL0), 1'b1);
      meet_window_frame(picture, "kernel write against a start of frame", 1'b1, WINDOW_KERNEL + 17'hFF0, 1'b0);

      meet_window_work(picture, "kernel write against the start of the work", WINDOW_KERNEL + 17'(16 * 21), 1'b1);
      meet_window_work(picture, "level-0 write against the start of the work", last_store_word(WINDOW_LEVEL0), 1'b0);

      meet_start_frame(picture);

      meet_register_shadow(picture, "FRAME_SIZE write against the shadow copy", REG_FRAME_SIZE,
                           {16'd128, 16'd256}, {16'd130, 16'd258});
      meet_register_shadow(picture, "CTRL write against the shadow copy", REG_CTRL, 32'd0, 32'd1);
      meet_control_shadow(picture, 32'd1, 32'd2);
      meet_control_shadow(picture, 32'd2, 32'd1);
      meet_control_shadow(picture, 32'd0, 32'd3);
      meet_control_shadow(picture, 32'd3, 32'd0);
      meet_hold_shadow(picture, grid);
      configure_zone0(256, 128, 64);
    endtask

    // the master keeps several writes outstanding, each channel moving to its
    // next beat at the edge after its handshake. The first beats go out
    // start_edges edges after an edge with awready high, so that a run can
    // start them in either phase of the readies. With hold set, the first
    // response is held with bready low and the other writes' data are offered
    // ahead of their addresses, until all are taken or eight edges have passed
    task automatic outstanding_writes(string name, logic [16:0] addresses [$], logic [31:0] values [$],
                                      int start_edges, bit hold);
      logic [1:0] responses [$];
      logic [1:0] expected;
      logic [31:0] data;
      int writes;
      int ready_percent;
      int address_count;
      int data_count;
      int held_edges;
      int waited;
      bit released;
      writes = addresses.size();
      while (write_channel_busy || read_channel_busy)
        @(posedge vif.axil_clk);
      write_channel_busy = 1;
      read_channel_busy = 1;
      ready_percent = axil_ready_percent;
      axil_ready_percent = hold ? 0 : 100;
      repeat (2) @(posedge vif.axil_clk);
      waited = 0;
      while (vif.s_axil_awready !== 1'b1 && waited < AXIL_TIMEOUT) begin
        @(posedge vif.axil_clk);
        waited++;
      end
      if (vif.s_axil_awready !== 1'b1)
        fail($sformatf("%s: awready low for %0d edges before the writes", name, AXIL_TIMEOUT));
      repeat (start_edges) @(posedge vif.axil_clk);

      address_count = 0;
      data_count = 0;
      held_edges = 0;
      waited = 0;
      released = !hold;
      vif.s_axil_wstrb_next = 4'hF;
      while (responses.size() < writes) begin
        vif.s_axil_awaddr_next = addresses[(address_count < writes) ? address_count : writes - 1];
        vif.s_axil_awvalid_next = address_count < (released ? writes : 1);
        vif.s_axil_wdata_next = values[(data_count < writes) ? data_count : writes - 1];
        vif.s_axil_wvalid_next = data_count < ((released || held_edges > 0) ? writes : 1);
        @(posedge vif.axil_clk);
        if (vif.s_axil_awvalid === 1'b1 && vif.s_axil_awready === 1'b1)
          address_count++;
        if (vif.s_axil_wvalid === 1'b1 && vif.s_axil_wready === 1'b1)
          data_count++;
        if (vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready === 1'b1)
          responses.push_back(vif.s_axil_bresp);
        if (!released && vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready !== 1'b1)
          held_edges++;
        if (!released && (data_count == writes || held_edges > 8)) begin
          note($sformatf("%s: %0d of %0d data taken while the first response was held", name, data_count, writes));
          axil_ready_percent = 100;
          released = 1;
        end
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("%s: %0d addresses, %0d data and %0d responses of %0d writes after %0d edges: the slave hangs",
                         name, address_count, data_count, responses.size(), writes, waited));
          break;
        end
      end
      axil_abort();
      axil_ready_percent = ready_percent;
      write_channel_busy = 0;
      read_channel_busy = 0;

      // in order, one at a time, each with its own data
      foreach (responses[i]) begin
        expected = model.write_response(addresses[i], values[i], 4'hF);
        if (responses[i] !== expected)
          fail($sformatf("%s: write %0d of %h to %h: %s, expected %s", name, i, values[i], addresses[i],
                         response_name(responses[i]), response_name(expected)));
        if (responses[i] === RESP_OKAY)
          model.write_commit(addresses[i], values[i], 4'hF);
      end
      foreach (addresses[i])
        read_check(addresses[i], data);
    endtask

    task automatic test_windows();
      scene picture;
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      watchdog_cycles = 2_000_000;
      initialize();
      test_read_only();

      // unoccupied addresses
      read_check(17'h0001C, data);
      read_check(17'h00030, data);
      read_check(17'h03FFC, data);
      read_check(17'h1C000, data);
      read_check(17'h1FFFC, data);
      write_check(17'h0001C, 32'hFFFF_FFFF);
      write_check(17'h1C008, 32'hFFFF_FFFF);
      write_check(17'h00030, 32'hFFFF_FFFF);
      read_check(17'h04400, data);
      read_check(17'h07FFC, data);
      read_check(17'h08400, data);
      read_check(17'h0BFFC, data);
      write_check(17'h04400, 32'hFFFF_FFFF);
      write_check(17'h08404, 32'hFFFF_FFFF);

      // the low two address bits are ignored
      write_check(REG_ALPHA + 17'h3, 32'h0000_0021);
      read_check(REG_ALPHA + 17'h1, data);
      write_check(WINDOW_KERNEL + 17'h3016, 32'h1234_5678);
      read_check(WINDOW_KERNEL + 17'h3015, data);

      // register fields, reset values and strobes
      read_check(REG_FRAME_SIZE, data);
      read_check(REG_ALPHA, data);
      read_check(REG_ZONE_THRESHOLD0 + 17'h8, data);
      read_check(REG_CTRL, data);
      write_check(REG_ALPHA, 32'hFFFF_FF5A, 4'h1);
      read_check(REG_ALPHA, data);
      write_check(REG_ALPHA, 32'h0000_00C3, 4'hE);
      read_check(REG_ALPHA, data);
      write_check(REG_ZONE_THRESHOLD0 + 17'h4, 32'hFFAB_CDEF, 4'hA);
      read_check(REG_ZONE_THRESHOLD0 + 17'h4, data);
      write_check(REG_CTRL, 32'hFFFF_FFFF);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'h0000_0002);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'h0000_0001, 4'h0);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'hFFFF_FFFD, 4'hE);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'hFFFF_FFFD, 4'h1);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'hFFFF_FFFB, 4'h1);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'h0000_0004, 4'hE);
      read_check(REG_CTRL, data);
      write_check(REG_CTRL, 32'hFFFF_FF04, 4'h1);
      read_check(REG_CTRL, data);
      write_check(REG_ID, 32'h0, 4'hF);
      write_check(REG_CAPS, 32'h0, 4'hF);
      read_check(REG_ID, data);
      check_identity();

      // FRAME_SIZE range
      write_check(REG_FRAME_SIZE, {16'd128, 16'd254});
      write_check(REG_FRAME_SIZE, {16'd128, 16'd255});
      write_check(REG_FRAME_SIZE, {16'd128, 16'(layout.max_width + 2)});
      write_check(REG_FRAME_SIZE, {16'd127, 16'd256});
      write_check(REG_FRAME_SIZE, {16'(layout.max_height + 1), 16'(layout.max_width)});
      write_check(REG_FRAME_SIZE, {16'(layout.max_height), 16'(layout.max_width + 1)});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'd128, 16'd257});
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'(layout.max_height), 16'hFFFF}, 4'hC);
      write_check(REG_FRAME_SIZE, {16'h0001, 16'h0000}, 4'h4);
      write_check(REG_FRAME_SIZE, {16'h0000, 16'h0100}, 4'h2);
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'h0000, 16'h0000}, 4'h2);
      read_check(REG_FRAME_SIZE, data);
      write_check(REG_FRAME_SIZE, {16'd0, 16'h1E00}, 4'h3);
      read_check(REG_FRAME_SIZE, data);

      // memories: strobes and bits above each width
      write_check(WINDOW_LEVEL0 + 17'h18, 32'h1234_5678);
      write_check(WINDOW_LEVEL0 + 17'h1C, 32'hFFFF_FFFF);
      read_check(WINDOW_LEVEL0 + 17'h1C, data);
      write_check(WINDOW_LEVEL0 + 17'h18, 32'hAABB_CCDD, 4'h5);
      read_check(WINDOW_LEVEL0 + 17'h18, data);
      write_check(WINDOW_LEVEL0 + 17'h1C, 32'h0000_0011, 4'h2);
      read_check(WINDOW_LEVEL0 + 17'h1C, data);
      write_check(last_store_word(WINDOW_PYRAMID), 32'hCAFE_F00D);
      write_check(last_store_word(WINDOW_PYRAMID) + 17'h4, 32'h0000_0055);
      read_check(last_store_word(WINDOW_PYRAMID), data);
      read_check(last_store_word(WINDOW_PYRAMID) + 17'h4, data);
      write_check(WINDOW_COLUMN + 17'h3F8, 32'h8765_4321);
      write_check(WINDOW_COLUMN + 17'h3FC, 32'hFEDC_BA98);
      write_check(WINDOW_COLUMN + 17'h3FC, 32'h0000_0000, 4'h8);
      read_check(WINDOW_COLUMN + 17'h3F8, data);
      read_check(WINDOW_COLUMN + 17'h3FC, data);
      for (int l = 0; l < LEVELS; l++) begin
        write_check(WINDOW_KERNEL + 17'(4096 * l + 16 * 255), 32'h1111_1111 * (l + 1));
        write_check(WINDOW_KERNEL + 17'(4096 * l + 16 * 255 + 12), 32'hF0F0_F0F0, 4'h9);
        read_check(WINDOW_KERNEL + 17'(4096 * l + 16 * 255), data);
        read_check(WINDOW_KERNEL + 17'(4096 * l + 16 * 255 + 12), data);
      end

      // a write and a read waiting together: the write goes first
      fork
        write_check(REG_ALPHA, 32'h0000_0077);
        begin
          logic [1:0] read_response;
          bit read_done;
          axil_read(REG_ALPHA, data, read_response, read_done);
          if (!read_done || read_response !== RESP_OKAY || data !== 32'h77)
            fail($sformatf("a read waiting with a write to ALPHA returned %h %s", data, response_name(read_response)));
        end
      join
      fork
        write_check(WINDOW_KERNEL + 17'h2020, 32'h0ABC_DEF0);
        begin
          logic [1:0] read_response;
          bit read_done;
          axil_read(WINDOW_KERNEL + 17'h2020, data, read_response, read_done);
          if (!read_done || read_response !== RESP_OKAY || data !== 32'h0ABC_DEF0)
            fail($sformatf("a kernel read waiting with a write returned %h %s", data, response_name(read_response)));
        end
      join

      // writes kept outstanding
      outstanding_writes("back-to-back writes", '{REG_ALPHA, REG_ZONE_THRESHOLD0}, '{32'h11, 32'h22}, 0, 1'b0);
      outstanding_writes("back-to-back writes, one edge later", '{REG_ALPHA, REG_ZONE_THRESHOLD0}, '{32'h33, 32'h44}, 1, 1'b0);
      outstanding_writes("data ahead of addresses", '{REG_ALPHA, WINDOW_KERNEL + 17'h1010, REG_ZONE_THRESHOLD0 + 17'h4},
                         '{32'h55, 32'h0246_8ACE, 32'h0135_7799}, 0, 1'b1);

      // a valid map, then accesses refused during frames and during the work
      configure_zone0(256, 128, 64);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      picture = new(SCENE_NATURAL, seed + 50);
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_work_results();
      fork
        frame_expect(picture, 256, 128, 1);
        begin
          while (stream_line < 10)
        @(posedge vif.core_clk);
          read_check(WINDOW_LEVEL0, data);
          write_check(WINDOW_LEVEL0 + 17'h8, 32'h5);
          read_check(WINDOW_PYRAMID + 17'h10, data);
          write_check(WINDOW_PYRAMID, 32'h5);
          read_check(WINDOW_MAP, data);
          write_check(WINDOW_MAP + 17'h8, 32'h5);
          read_check(WINDOW_COLUMN, data);
          write_check(WINDOW_COLUMN, 32'h5);
          read_check(WINDOW_ROWCACHE, data);
          write_check(WINDOW_ROWCACHE, 32'h5);
          read_check(WINDOW_KERNEL + 17'h30, data);
          write_check(WINDOW_KERNEL + 17'h3FF0, 32'h0);
          check_status();
        end
      join
      repeat (40) @(posedge vif.core_clk);
      read_check(WINDOW_KERNEL + 17'h1000, data);
      write_check(WINDOW_KERNEL + 17'h3FF4, 32'h0);
      read_check(WINDOW_MAP, data);
      write_check(last_store_word(WINDOW_LEVEL0), 32'h0);
      read_check(WINDOW_ROWCACHE + 17'h8, data);
      finish_work();
      check_work_results();

      // a write to the map or the row cache invalidates it
      write_check(WINDOW_MAP + 17'h8, 32'h0000_2000, 4'h6);
      check_status();
      frame_expect(picture, 256, 128, 0);
      finish_work();
      check_map();
      write_check(WINDOW_ROWCACHE + 17'h204, 32'h0000_0001, 4'h1);
      read_check(WINDOW_ROWCACHE + 17'h204, data);
      check_status();
      frame_expect(picture, 256, 128, 0);
      finish_work();
      frame_expect(picture, 256, 128, 1);
      finish_work();
      check_map();

      // requests that meet, at offsets around the edge at which they meet
      test_meeting_requests();
    endtask

    // a START whose work a start-of-frame beat stops, the beat accepted delay
    // edges after the command's handshake. ENABLE is clear, so the beat
    // starts no frame and the block takes the next command at once
    task automatic abort_start(int delay, output bit stopped);
      logic [1:0] response;
      logic [31:0] read_data;
      scope = $sformatf("START work stopped %0d edges after the command", delay);
      note(scope);
      hold_model();
      access_against_beat(1'b1, REG_START, 32'd1, delay, '0, 1'b0, 1'b1, response, read_data);
      if (response === RESP_OKAY)
        model.write_commit(REG_START, 32'd1, 4'hF);
      else
        fail($sformatf("START completed with %s", response_name(response)));
      probe_outcome(stopped);
      scope = "";
    endtask

    // the work of a 256 x 128 frame, stopped delay edges after its last beat
    // by a start-of-frame beat that copies ENABLE clear
    task automatic abort_frame(scene picture, int delay);
      bit stopped;
      write_register(REG_CTRL, 32'd1);
      stream_beats(picture, 256, 0, 128);
      write_register(REG_CTRL, 32'd0);
      stream_beats(picture, 256, 128, 128 * 127, 1'b0);
      scope = $sformatf("frame work stopped %0d edges after the last beat", delay);
      note(scope);
      stop_probe(vif.core_cycle + delay, stopped);
      if (!stopped)
        fail("the beat found the work ended");
      scope = "";
    endtask

    // a whole START work after stopped ones, and its stores
    task automatic abort_follow();
      write_register(REG_START, 32'd1);
      finish_work();
      check_work_results();
    endtask

    // stops at each edge from first on, each after a whole work, until four
    // beats in a row find the work ended; returns the last edge that stopped
    // it. With invalid set, each stopped work starts on an invalid map
    task automatic abort_stretch(int first, bit invalid, output int last_stopped);
      int misses;
      last_stopped = -1;
      misses = 0;
      for (int delay = first; misses < 4; delay++) begin
        bit stopped;
        abort_follow();
        if (invalid)
          invalidate_map();
        abort_start(delay, stopped);
        if (stopped && misses > 0)
          fail($sformatf("a beat %0d edges after START stopped its work, which had ended before %0d",
                         delay, last_stopped + 1));
        if (stopped)
          last_stopped = delay;
        else
          misses++;
      end
      if (last_stopped < first)
        fail($sformatf("no beat from %0d edges after START on stopped its work", first));
    endtask

    // every edge of a START work on a 2 x 1 grid, stopped by a start-of-frame
    // beat after a whole work that leaves the map valid, so that each
    // stopped work blends and runs its longest. The last edges again on an
    // invalid map, where the work ends earlier. Then the work after a
    // frame's last beat, stopped in the close of the last block row and at
    // two stretches of the estimate, and a corrected frame
    task automatic test_abort_sweep();
      scene grid;
      scene picture;
      int last_valid;
      int last_invalid;
      int close;
      int frame_delays [$];
      watchdog_cycles = 8_000_000;
      initialize();
      configure_zone0(256, 128, 64, 0);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      grid = new(SCENE_NATURAL, seed + 100);
      picture = new(SCENE_NATURAL, seed + 101);
      preload_level0(grid, 2, 1);

      abort_stretch(ABORT_FIRST, 1'b0, last_valid);
      abort_stretch(last_valid - 64, 1'b1, last_invalid);
      note($sformatf("START works stopped by beats %0d to %0d edges after the command on a valid map, and to %0d on an invalid one",
                     ABORT_FIRST, last_valid, last_invalid));

      // the estimate after a frame runs as after START, later by the close
      // less the command's START_TO_ESTIMATE
      close = close_cycles(256, 128);
      for (int delay = 1; delay <= close + 2; delay++)
        frame_delays.push_back(delay);
      for (int delay = 55; delay <= 58; delay++)
        frame_delays.push_back(delay + close - START_TO_ESTIMATE);
      for (int delay = 256; delay <= 260; delay++)
        frame_delays.push_back(delay + close - START_TO_ESTIMATE);
      foreach (frame_delays[i])
        abort_frame(picture, frame_delays[i]);
      preload_level0(grid, 2, 1);
      abort_follow();
      write_register(REG_CTRL, 32'd1);
      frame_expect(picture, 256, 128, 1);
      finish_work();
      check_work_results();
    endtask

    task automatic test_blend();
      scene bright;
      scene dim;
      watchdog_cycles = 1_500_000;
      initialize();
      configure_zone0(256, 128, 160);
      program_kernels(KERNEL_GLARE, seed, 4'hF, 5'h01);
      bright = new(SCENE_NATURAL, seed + 60);
      dim = new(SCENE_NATURAL, seed + 60);
      for (int c = 0; c < 3; c++)
        dim.level[c] = bright.level[c] / 4;
      dim.spots = 0;

      frame_expect(bright, 256, 128, 0);
      finish_work();
      blend_phase(bright, "bright scene");
      blend_phase(dim, "dim scene, from above");
      blend_phase(bright, "bright scene, from below");
    endtask

    // frames of one static scene until the model's map equals R0
    task automatic blend_phase(scene picture, string name);
      int frames;
      bit reached;
      bit above;
      bit below;
      above = 0;
      below = 0;
      reached = 0;
      for (frames = 0; frames < 20 && !reached; frames++) begin
        frame_expect(picture, 256, 128, 1);
        if (frames == 0)
          for (int y = 0; y < model.grid_rows[0]; y++)
            for (int x = 0; x < model.grid_columns[0]; x++)
              for (int c = 0; c < 3; c++) begin
                int map_value;
                map_value = rgb13_channel(model.glare_map[map_address(x, y)], c);
                above |= map_value > model.level_sum[0][y][x][c];
                below |= map_value < model.level_sum[0][y][x][c];
              end
        finish_work();
        check_map();
        reached = 1;
        for (int y = 0; y < model.grid_rows[0]; y++)
          for (int x = 0; x < model.grid_columns[0]; x++)
            for (int c = 0; c < 3; c++)
              if (rgb13_channel(model.glare_map[map_address(x, y)], c) != model.level_sum[0][y][x][c])
                reached = 0;
      end
      note($sformatf("blend, %s: map reached R0 after %0d frames, from above %0d, from below %0d",
                     name, frames, above, below));
      if (!reached)
        fail($sformatf("bench: the map did not reach R0 in the %s", name));
      check_work_results();
    endtask

    task automatic test_random();
      scene picture;
      logic [24:0] thresholds [4];
      watchdog_cycles = 2_000_000;
      initialize();
      for (int round = 0; round < 3; round++) begin
        int width;
        int height;
        int kind;
        width = 256 + 2 * int'($urandom % 100);
        height = 128 + int'($urandom % 120);
        kind = int'($urandom % 3);
        axil_ready_percent = 100;
        axil_valid_delay_max = 0;
        if (round == 0)
          program_kernels(kernel_kind_e'(kind), $urandom);
        if (round == 2)
          program_kernels(kernel_kind_e'(kind), $urandom, 4'b0101);
        for (int i = 0; i < 4; i++)
          thresholds[i] = 25'($urandom % (width * width / 4 + height * height / 4));
        configure(width, height, int'($urandom % 256), thresholds);
        picture = new(scene_kind_e'($urandom % 3), $urandom);
        stream_gap_percent = int'($urandom % 2) * 10;
        set_backpressure($urandom % 2);
        axil_ready_percent = ($urandom % 2) ? 100 : 40 + int'($urandom % 50);
        axil_valid_delay_max = int'($urandom % 4);
        tlast_random = $urandom % 2;
        stream_loose(int'($urandom % 20));
        note($sformatf("random round %0d: %0dx%0d", round, width, height));

        // a short frame cut by the next
        if ($urandom % 2)
          stream_beats(picture, width, 0, int'($urandom % (width / 2 * height)));
        frame_expect(picture, width, height, 2);
        stream_loose(int'($urandom % 20));
        finish_work();
        check_work_results();
        frame_expect(picture, width, height, 1);
        finish_work();
        check_map();
      end
      set_backpressure(0);
      tlast_random = 0;
      axil_ready_percent = 100;
      axil_valid_delay_max = 0;
    endtask

  endclass

endpackage
