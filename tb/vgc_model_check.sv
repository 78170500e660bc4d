module vgc_model_check;

  import vgc_model_pkg::*;

  int failures = 0;

  task automatic expect_value(string name, longint seen, longint expected);
    $display("model check %-40s %0d (expected %0d)", name, seen, expected);
    if (seen != expected) begin
      $error("model check %s: %0d, expected %0d", name, seen, expected);
      failures++;
    end
  endtask

  task automatic configure(vgc_model model, int width, int height, int alpha);
    model.write_commit(REG_FRAME_SIZE, {3'b0, 13'(height), 3'b0, 13'(width)}, 4'hF);
    model.write_commit(REG_ALPHA, 32'(alpha), 4'hF);
    model.write_commit(REG_CTRL, 32'd1, 4'hF);
  endtask

  // every zone of one level gets the same taps
  task automatic load_kernel(vgc_model model, int level, int centre, int others);
    for (int zone = 0; zone < ZONES; zone++)
      for (int tap = 0; tap < 172; tap++) begin
        int coefficient;
        logic [31:0] entry;
        coefficient = (tap == 84) ? centre : (tap < 169) ? others : 0;
        entry = {2'b0, 10'(coefficient), 10'(coefficient), 10'(coefficient)};
        model.write_commit(WINDOW_KERNEL + 17'(level * 4096 + (43 * zone + tap / 4) * 16 + (tap % 4) * 4), entry, 4'hF);
      end
  endtask

  task automatic load_level0(vgc_model model, int columns, int rows, int r, int g, int b);
    for (int y = 0; y < rows; y++)
      for (int x = 0; x < columns; x++) begin
        logic [38:0] word;
        word = pack_rgb13(r, g, b);
        model.write_commit(WINDOW_LEVEL0 + 17'(8 * level0_address(x, y)), word[31:0], 4'hF);
        model.write_commit(WINDOW_LEVEL0 + 17'(8 * level0_address(x, y) + 4), {25'b0, word[38:32]}, 4'hF);
      end
  endtask

  function automatic logic [95:0] uniform_beat(int r, int g, int b);
    return {16'(b), 16'(g), 16'(r), 16'(b), 16'(g), 16'(r)};
  endfunction

  initial begin
    vgc_model model;

    // zones of the tile at rows 16 and 17, columns 28 to 31 of an 8K frame
    model = new();
    model.write_commit(REG_ZONE_THRESHOLD0, 32'd16384, 4'hF);
    for (int x = 28; x < 32; x++)
      expect_value($sformatf("zone level 0 (%0d, 16)", x), vgc_model::zone_of(model.bank, 0, x, 16),
                   (x == 29 || x == 30) ? 0 : 1);
    expect_value("zone level 0 (31, 17)", vgc_model::zone_of(model.bank, 0, 31, 17), 1);
    model.write_commit(REG_ZONE_THRESHOLD0, 32'd43263, 4'hF);
    expect_value("zone at 43263 (31, 17)", vgc_model::zone_of(model.bank, 0, 31, 17), 1);
    model.write_commit(REG_ZONE_THRESHOLD0, 32'd43264, 4'hF);
    expect_value("zone at 43264 (31, 17)", vgc_model::zone_of(model.bank, 0, 31, 17), 0);
    // odd height: frame centre 64.5 lines, block centre 64, distance 0.25 px2
    model.write_commit(REG_FRAME_SIZE, {3'b0, 13'd129, 3'b0, 13'd256}, 4'hF);
    model.write_commit(REG_ZONE_THRESHOLD0, 32'd4096, 4'hF);
    expect_value("zone odd height (0, 0) at 4096", vgc_model::zone_of(model.bank, 0, 0, 0), 1);
    model.write_commit(REG_ZONE_THRESHOLD0, 32'd4097, 4'hF);
    expect_value("zone odd height (0, 0) at 4097", vgc_model::zone_of(model.bank, 0, 0, 0), 0);

    // uniform level 0 and a centre tap of one half on every level
    model = new();
    configure(model, 1024, 512, 16);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 512, 0);
    load_level0(model, 8, 4, 1000, 2000, 7000);
    model.write_commit(REG_START, 32'd1, 4'hF);
    model.finish_work();
    expect_value("uniform R3", model.level_sum[3][0][0][0], 500);
    expect_value("uniform R2 corner", model.level_sum[2][0][1][0], 1000);
    expect_value("uniform R1 corner", model.level_sum[1][1][3][0], 1500);
    expect_value("uniform R0 corner R", model.level_sum[0][3][7][0], 2000);
    expect_value("uniform R0 corner G", model.level_sum[0][0][0][1], 4000);
    expect_value("uniform R1 clamped B", model.level_sum[1][0][2][2], 8191);
    expect_value("uniform R0 clamped B", model.level_sum[0][2][5][2], 8191);
    expect_value("uniform map written directly", rgb13_channel(model.glare_map[map_address(7, 0)], 0), 2000);
    expect_value("uniform level 1 stored", rgb13_channel(model.pyramid[pyramid_address(1, 3, 1)], 1), 2000);
    expect_value("uniform R2 stored", rgb13_channel(model.pyramid[sum_address(2, 1, 0)], 0), 1000);
    expect_value("row cache row 1", rgb13_channel(model.rowcache[rowcache_address(1, 4)][38:0], 2), 8191);

    // one bright block at (3, 1), centre taps of one half
    model = new();
    configure(model, 1024, 512, 16);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 512, 0);
    load_level0(model, 8, 4, 0, 0, 0);
    model.write_commit(WINDOW_LEVEL0 + 17'(8 * level0_address(3, 1)), 32'd800, 4'h3);
    model.write_commit(REG_START, 32'd1, 4'hF);
    model.finish_work();
    expect_value("bright block level 1 (1, 0)", model.level_value[1][0][1][0], 200);
    expect_value("bright block level 2 (0, 0)", model.level_value[2][0][0][0], 50);
    expect_value("bright block level 3 (0, 0), two blocks", model.level_value[3][0][0][0], 25);
    expect_value("bright block R3 (0, 0)", model.level_sum[3][0][0][0], 13);
    expect_value("bright block R2 (0, 0), 38.5 rounds to 38", model.level_sum[2][0][0][0], 38);
    expect_value("bright block R2 (1, 0)", model.level_sum[2][0][1][0], 13);
    expect_value("bright block R1 (2, 0)", model.level_sum[1][0][2][0], 19);
    expect_value("bright block R1 (1, 0)", model.level_sum[1][0][1][0], 132);
    expect_value("bright block G stays zero", model.level_sum[0][1][3][1], 0);

    // a spread kernel: 13 x 13 taps of 4 on level 0 only, uniform 1000
    model = new();
    configure(model, 7680, 4320, 16);
    load_kernel(model, 0, 4, 4);
    for (int l = 1; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    load_level0(model, 60, 34, 1000, 1000, 1000);
    model.write_commit(REG_START, 32'd1, 4'hF);
    // interior 169 * 4 * 1000 / 1024 = 660.16, corner 49 taps inside: 191.4, edge 91 taps: 355.5
    expect_value("spread interior", model.level_sum[0][10][10][0], 660);
    expect_value("spread corner", model.level_sum[0][0][0][0], 191);
    expect_value("spread top edge", model.level_sum[0][0][10][0], 355);
    expect_value("spread accumulator top edge", model.last_accumulator[0][0][10][0], 364000);
    expect_value("spread level 3 grid", model.grid_columns[3] * 100 + model.grid_rows[3], 805);
    model.finish_work();

    // blend rounds the step away from zero in both directions
    expect_value("blend 900 -> 1000 first step", vgc_model::blend(900, 1000, 16, 1), 907);
    expect_value("blend 1100 -> 1000 first step", vgc_model::blend(1100, 1000, 16, 1), 1093);
    expect_value("blend 985 -> 1000", vgc_model::blend(985, 1000, 16, 1), 986);
    expect_value("blend 999 -> 1000", vgc_model::blend(999, 1000, 16, 1), 1000);
    expect_value("blend 1001 -> 1000", vgc_model::blend(1001, 1000, 16, 1), 1000);
    expect_value("blend alpha 0 holds", vgc_model::blend(900, 1000, 0, 1), 900);
    expect_value("blend alpha 255 never passes", vgc_model::blend(0, 8191, 255, 1), 8160);
    expect_value("blend invalid map", vgc_model::blend(900, 1000, 16, 0), 1000);
    begin
      int up;
      int down;
      int frames;
      up = 900;
      down = 1100;
      for (frames = 0; frames < 200 && (up != 1000 || down != 1000); frames++) begin
        up = vgc_model::blend(up, 1000, 16, 1);
        down = vgc_model::blend(down, 1000, 16, 1);
      end
      expect_value("blend from below reaches R0", up, 1000);
      expect_value("blend from above reaches R0", down, 1000);
      $display("model check blend converges from both sides in %0d frames", frames);
    end

    // edge block means of a 300 x 130 frame with R rising 8 per pixel
    model = new();
    configure(model, 300, 130, 16);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    begin
      logic [95:0] out;
      for (int y = 0; y < 130; y++)
        for (int b = 0; b < 150; b++) begin
          logic [95:0] beat;
          beat = {16'd0, 16'd8, 16'(16 * b + 8), 16'd0, 16'd8, 16'(16 * b)};
          out = model.stream_beat(beat, b == 149, y == 0 && b == 0);
          if (out !== beat) begin
            $error("model check: an uncorrected frame changed a beat");
            failures++;
          end
        end
    end
    expect_value("frame ended, work running", model.work_running, 1);
    expect_value("edge mean full block (0, 0)", rgb13_channel(model.level0[level0_address(0, 0)], 0), 63);
    expect_value("edge mean block (2, 0), 44 wide", rgb13_channel(model.level0[level0_address(2, 0)], 0), 277);
    expect_value("edge mean block (1, 1), 2 lines", rgb13_channel(model.level0[level0_address(1, 1)], 0), 191);
    expect_value("edge mean block (2, 1), G of 8", rgb13_channel(model.level0[level0_address(2, 1)], 1), 1);
    expect_value("column sum R of block column 2", longint'(model.column[4][29:0]), 8 * 44 * (256 + 299));
    model.abort_work();

    // correction with a map of 0 and 100 on a 2 x 1 grid
    model = new();
    configure(model, 256, 128, 16);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    model.glare_map[map_address(0, 0)] = pack_rgb13(0, 10, 1000);
    model.glare_map[map_address(1, 0)] = pack_rgb13(100, 10, 1000);
    model.map_valid = 1;
    model.map_columns = 2;
    model.map_rows = 1;
    begin
      logic [95:0] out;
      for (int b = 0; b < 128; b++) begin
        out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, b == 0);
        if (b == 20)
          expect_value("correction px 40 R, left of the first centre", out[15:0], 1000);
        if (b == 50)
          expect_value("correction px 100 R, weight 36: 28.6", out[15:0], 1000 - 8 * 28);
        if (b == 50)
          expect_value("correction px 101 R, weight 37: 29.4", out[63:48], 1000 - 8 * 29);
        if (b == 100)
          expect_value("correction px 200 R, right edge", out[15:0], 1000 - 8 * 100);
        if (b == 10)
          expect_value("correction G", out[31:16], 920);
        if (b == 10)
          expect_value("correction B clamps at zero", out[47:32], 0);
      end
    end

    // BYPASS on a valid map of 100 and 1000: the frame passes, and with
    // kernels of zero its work steps the map down by ceil(16 * 100 / 256) = 7
    // and ceil(16 * 1000 / 256) = 63
    model = new();
    configure(model, 256, 128, 16);
    model.write_commit(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
    expect_value("CTRL reads its three bits", model.register_value(REG_CTRL), 7);
    model.write_commit(REG_CTRL, 32'd3, 4'hF);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    for (int x = 0; x < 2; x++)
      model.glare_map[map_address(x, 0)] = pack_rgb13(100, 10, 1000);
    model.map_valid = 1;
    model.map_columns = 2;
    model.map_rows = 1;
    begin
      logic [95:0] out;
      int changed;
      changed = 0;
      for (int y = 0; y < 128; y++)
        for (int b = 0; b < 128; b++) begin
          out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, y == 0 && b == 0);
          changed += out !== uniform_beat(1000, 1000, 1000);
        end
      expect_value("bypassed frame, beats changed", changed, 0);
      expect_value("bypassed frame, map still valid", model.map_valid, 1);
      model.finish_work();
      expect_value("bypassed frame's work, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
      expect_value("bypassed frame's work, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 937);
      model.write_commit(REG_CTRL, 32'd1, 4'hF);
      for (int b = 0; b < 128; b++) begin
        out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, b == 0);
        if (b == 100)
          expect_value("next frame px 200 R, map 93", out[15:0], 1000 - 8 * 93);
      end
      model.write_commit(REG_CTRL, 32'd2, 4'hF);
      out = model.stream_beat(uniform_beat(1000, 1000, 1000), 1'b0, 1'b1);
      expect_value("BYPASS with ENABLE clear, beat", out[15:0], 1000);
      expect_value("BYPASS with ENABLE clear, frame and map", {model.frame_active, model.map_valid}, 0);
      expect_value("BYPASS with ENABLE clear, cut", model.status_cut, 1);
    end

    // HOLD on the same map: the frame is corrected by 8 x 100, its work
    // leaves the map and MAP_VALID, and a START with HOLD clear then steps
    // the map to 93 and 937; HOLD on an invalid map leaves it invalid
    model = new();
    configure(model, 256, 128, 16);
    model.write_commit(REG_CTRL, 32'd5, 4'hF);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    for (int x = 0; x < 2; x++)
      model.glare_map[map_address(x, 0)] = pack_rgb13(100, 10, 1000);
    model.map_valid = 1;
    model.map_columns = 2;
    model.map_rows = 1;
    begin
      logic [95:0] out;
      for (int y = 0; y < 128; y++)
        for (int b = 0; b < 128; b++) begin
          out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, y == 0 && b == 0);
          if (y == 64 && b == 100)
            expect_value("held frame px 200 R, map 100", out[15:0], 1000 - 8 * 100);
        end
      model.finish_work();
      expect_value("held frame's work, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 100);
      expect_value("held frame's work, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 1000);
      expect_value("held frame's work, map still valid", model.map_valid, 1);
      model.write_commit(REG_CTRL, 32'd1, 4'hF);
      model.write_commit(REG_START, 32'd1, 4'hF);
      model.finish_work();
      expect_value("START with HOLD clear, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
      expect_value("START with HOLD clear, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 937);
      model.write_commit(WINDOW_MAP + 17'(8 * 2047), 32'd0, 4'hF);
      model.write_commit(REG_CTRL, 32'd4, 4'hF);
      model.write_commit(REG_START, 32'd1, 4'hF);
      model.finish_work();
      expect_value("START with HOLD on an invalid map, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
      expect_value("START with HOLD on an invalid map, valid", model.map_valid, 0);
    end

    // vertical weights of a 256 x 384 frame, map rows of 0, 64 and 128
    model = new();
    configure(model, 256, 384, 16);
    for (int l = 0; l < LEVELS; l++)
      load_kernel(model, l, 0, 0);
    for (int y = 0; y < 3; y++)
      for (int x = 0; x < 2; x++)
        model.glare_map[map_address(x, y)] = pack_rgb13(64 * y, 0, 0);
    model.map_valid = 1;
    model.map_columns = 2;
    model.map_rows = 3;
    begin
      logic [95:0] out;
      for (int y = 0; y < 384; y++)
        for (int b = 0; b < 128; b++) begin
          out = model.stream_beat(uniform_beat(4000, 0, 0), b == 127, y == 0 && b == 0);
          if (b == 0 && y == 10)
            expect_value("vertical line 10 above the first centre", out[15:0], 4000);
          if (b == 0 && y == 65)
            expect_value("vertical line 65, weight 1 of 64", out[15:0], 4000 - 8 * 1);
          if (b == 0 && y == 127)
            expect_value("vertical line 127, weight 63: 31.5 rounds up", out[15:0], 4000 - 8 * 32);
          if (b == 0 && y == 200)
            expect_value("vertical line 200, weight 8 between 64 and 128", out[15:0], 4000 - 8 * 68);
          if (b == 0 && y == 330)
            expect_value("vertical line 330 below the last centre", out[15:0], 4000 - 8 * 128);
        end
    end

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL %0d", failures);
    $finish;
  end

endmodule
