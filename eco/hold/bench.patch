--- a/model/vgc_model_pkg.sv
+++ b/model/vgc_model_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [16:0] REG_ALPHA = 17'h00018;
   localparam logic [16:0] REG_ZONE_THRESHOLD0 = 17'h00020;
 
-  localparam logic [31:0] ID_VALUE = 32'h5647_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5647_4303;
 
   // window bases
   localparam logic [16:0] WINDOW_COLUMN = 17'h04000;
@@ -56,6 +56,7 @@
   typedef struct packed {
     logic enable;
     logic bypass;
+    logic hold;
     logic [12:0] width;
     logic [12:0] height;
     logic [7:0] alpha;
@@ -66,6 +67,7 @@
     config_t c;
     c.enable = 1'b0;
     c.bypass = 1'b0;
+    c.hold = 1'b0;
     c.width = 13'd7680;
     c.height = 13'd4320;
     c.alpha = 8'd16;
@@ -425,32 +427,38 @@
               pack_rgb13(level_sum[l][y][x][0], level_sum[l][y][x][1], level_sum[l][y][x][2]);
             pyramid_known[sum_address(l, x, y)] = '1;
           end
-      for (int y = 0; y < grid_rows[0]; y++)
-        for (int x = 0; x < grid_columns[0]; x++) begin
-          int blended [3];
-          for (int c = 0; c < 3; c++)
-            blended[c] = blend(rgb13_channel(glare_map[map_address(x, y)], c),
-                               level_sum[0][y][x][c], int'(work_config.alpha), map_valid);
-          glare_map[map_address(x, y)] = pack_rgb13(blended[0], blended[1], blended[2]);
-          glare_map_known[map_address(x, y)] = '1;
-        end
-      map_valid = 1;
-      map_columns = grid_columns[0];
-      map_rows = grid_rows[0];
+      if (!work_config.hold) begin
+        for (int y = 0; y < grid_rows[0]; y++)
+          for (int x = 0; x < grid_columns[0]; x++) begin
+            int blended [3];
+            for (int c = 0; c < 3; c++)
+              blended[c] = blend(rgb13_channel(glare_map[map_address(x, y)], c),
+                                 level_sum[0][y][x][c], int'(work_config.alpha), map_valid);
+            glare_map[map_address(x, y)] = pack_rgb13(blended[0], blended[1], blended[2]);
+            glare_map_known[map_address(x, y)] = '1;
+          end
+        map_valid = 1;
+        map_columns = grid_columns[0];
+        map_rows = grid_rows[0];
+      end
       for (int x = 0; x < grid_columns[0]; x++) begin
+        int lower;
+        lower = (grid_rows[0] > 1) ? 1 : 0;
         rowcache[rowcache_address(0, x)] = 64'(glare_map[map_address(x, 0)]);
-        rowcache_known[rowcache_address(0, x)] = '1;
-        rowcache[rowcache_address(1, x)] = 64'(glare_map[map_address(x, (grid_rows[0] > 1) ? 1 : 0)]);
-        rowcache_known[rowcache_address(1, x)] = '1;
+        rowcache_known[rowcache_address(0, x)] = {25'h1FF_FFFF, glare_map_known[map_address(x, 0)]};
+        rowcache[rowcache_address(1, x)] = 64'(glare_map[map_address(x, lower)]);
+        rowcache_known[rowcache_address(1, x)] = {25'h1FF_FFFF, glare_map_known[map_address(x, lower)]};
       end
       work_running = 0;
       works_completed++;
     endfunction
 
+    // a held work never writes the map, so the map stays known
     function void forget_work_results();
       for (int i = 0; i < 2048; i++) begin
         pyramid_known[i] = '0;
-        glare_map_known[i] = '0;
+        if (!work_config.hold)
+          glare_map_known[i] = '0;
       end
       for (int i = 0; i < 128; i++)
         rowcache_known[i] = '0;
@@ -859,6 +867,7 @@
         REG_CTRL: begin
           bank.enable = merged[0];
           bank.bypass = merged[1];
+          bank.hold = merged[2];
         end
         REG_START:
           if (data[0] && strobe[0]) begin
@@ -895,7 +904,7 @@
       value = '0;
       case (address)
         REG_ID: value = ID_VALUE;
-        REG_CTRL: value[1:0] = {bank.bypass, bank.enable};
+        REG_CTRL: value[2:0] = {bank.hold, bank.bypass, bank.enable};
         REG_STATUS: begin
           value[STATUS_FRAME] = frame_active;
           value[STATUS_BUSY] = work_running;
--- a/tb/vgc_env_pkg.sv
+++ b/tb/vgc_env_pkg.sv
@@ -835,7 +835,7 @@
       if (polls == 1)
         fail("STATUS showed BUSY low at the first poll after the work started");
       model.finish_work();
-      if (status[STATUS_FRAME] !== 1'b0 || status[STATUS_MAP_VALID] !== 1'b1 ||
+      if (status[STATUS_FRAME] !== 1'b0 || status[STATUS_MAP_VALID] !== model.map_valid ||
           status[STATUS_OVERRUN] !== model.status_overrun || status[STATUS_CUT] !== model.status_cut)
         fail($sformatf("STATUS %h at the end of the work, expected %h", status, model.register_value(REG_STATUS)));
     endtask
--- a/tb/vgc_model_check.sv
+++ b/tb/vgc_model_check.sv
@@ -205,7 +205,8 @@
     model = new();
     configure(model, 256, 128, 16);
     model.write_commit(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
-    expect_value("CTRL reads both bits", model.register_value(REG_CTRL), 3);
+    expect_value("CTRL reads its three bits", model.register_value(REG_CTRL), 7);
+    model.write_commit(REG_CTRL, 32'd3, 4'hF);
     for (int l = 0; l < LEVELS; l++)
       load_kernel(model, l, 0, 0);
     for (int x = 0; x < 2; x++)
@@ -240,6 +241,44 @@
       expect_value("BYPASS with ENABLE clear, cut", model.status_cut, 1);
     end
 
+    // HOLD on the same map: the frame is corrected by 8 x 100, its work
+    // leaves the map and MAP_VALID, and a START with HOLD clear then steps
+    // the map to 93 and 937; HOLD on an invalid map leaves it invalid
+    model = new();
+    configure(model, 256, 128, 16);
+    model.write_commit(REG_CTRL, 32'd5, 4'hF);
+    for (int l = 0; l < LEVELS; l++)
+      load_kernel(model, l, 0, 0);
+    for (int x = 0; x < 2; x++)
+      model.glare_map[map_address(x, 0)] = pack_rgb13(100, 10, 1000);
+    model.map_valid = 1;
+    model.map_columns = 2;
+    model.map_rows = 1;
+    begin
+      logic [95:0] out;
+      for (int y = 0; y < 128; y++)
+        for (int b = 0; b < 128; b++) begin
+          out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, y == 0 && b == 0);
+          if (y == 64 && b == 100)
+            expect_value("held frame px 200 R, map 100", out[15:0], 1000 - 8 * 100);
+        end
+      model.finish_work();
+      expect_value("held frame's work, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 100);
+      expect_value("held frame's work, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 1000);
+      expect_value("held frame's work, map still valid", model.map_valid, 1);
+      model.write_commit(REG_CTRL, 32'd1, 4'hF);
+      model.write_commit(REG_START, 32'd1, 4'hF);
+      model.finish_work();
+      expect_value("START with HOLD clear, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
+      expect_value("START with HOLD clear, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 937);
+      model.write_commit(WINDOW_MAP + 17'(8 * 2047), 32'd0, 4'hF);
+      model.write_commit(REG_CTRL, 32'd4, 4'hF);
+      model.write_commit(REG_START, 32'd1, 4'hF);
+      model.finish_work();
+      expect_value("START with HOLD on an invalid map, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
+      expect_value("START with HOLD on an invalid map, valid", model.map_valid, 0);
+    end
+
     // vertical weights of a 256 x 384 frame, map rows of 0, 64 and 128
     model = new();
     configure(model, 256, 384, 16);
--- a/tb/vgc_tests_pkg.sv
+++ b/tb/vgc_tests_pkg.sv
@@ -26,6 +26,11 @@
   // registers read back whole
   localparam int REGISTERS = 11;
 
+  // core cycles from the START write to a start of frame or a core reset
+  // that stops a held work on a 2 x 1 grid after the edge at which a blend
+  // would have written the map, and before the fill ends
+  localparam int HELD_STOP = 1530;
+
   class vgc_tests extends vgc_env;
 
     function new(virtual vgc_tb_if vif, string test_name, int unsigned seed);
@@ -363,18 +368,27 @@
       join
     endtask
 
-    // a core reset while the work runs
-    task automatic reset_during_work(bit core, bit axil, int delay);
+    // a core reset while the work runs; a held work leaves the map's words
+    task automatic reset_during_work(bit core, bit axil, int delay, bit hold = 0);
       scene grid;
       grid = new(SCENE_NATURAL, seed + 40 + delay);
       preload_level0(grid, 2, 1);
+      if (hold)
+        write_register(REG_CTRL, 32'd5);
       write_register(REG_START, 32'd1);
-      repeat (delay) @(posedge vif.core_clk);
+      if (hold)
+        wait_before_edge(last_write_accept_cycle + delay, "a reset late in a held work");
+      else
+        repeat (delay) @(posedge vif.core_clk);
       pulse_resets(core, axil);
       repeat (8) @(posedge vif.core_clk);
       check_status();
       if (axil)
         configure_zone0(256, 128, 64);
+      if (hold) begin
+        check_map();
+        write_register(REG_CTRL, 32'd1);
+      end
     endtask
 
     // in test mode the reset port loads both reset registers of its domain at
@@ -447,6 +461,7 @@
       if (core) begin
         for (int iteration = 0; iteration < 3 * 24; iteration++)
           reset_iteration(picture, core, axil, iteration % 24, (iteration * 5 + iteration / 24) % ACCESS_KINDS);
+        reset_during_work(core, axil, HELD_STOP, 1'b1);
         for (int delay = 1; delay < 3000; delay += 733)
           reset_during_work(core, axil, delay);
         if (!axil && accesses_inside_reset == 0)
@@ -481,10 +496,14 @@
       finish_work();
       check_map();
 
-      if (core && !axil)
+      if (core && !axil) begin
         bypass_core_reset(picture);
-      if (axil && !core)
+        hold_core_reset(picture);
+      end
+      if (axil && !core) begin
         bypass_axil_reset();
+        hold_axil_reset();
+      end
     endtask
 
     // a reset of one domain in mid-frame, with an access to CTRL and one to
@@ -555,6 +574,61 @@
       check_work_results();
     endtask
 
+    // an AXI4-Lite reset in a held frame clears HOLD in the bank; the frame
+    // keeps its copy, so its work leaves the map, and the next frame is
+    // corrected with that map and blends into it
+    task automatic hold_axil_reset();
+      scene flash;
+      scene other;
+      logic [38:0] earlier [GRID_COLUMNS];
+      flash = flash_scene(seed + 91);
+      other = new(SCENE_NATURAL, seed + 92);
+      write_register(REG_CTRL, 32'd5);
+      map_words(earlier);
+      fork
+        frame_expect(flash, 256, 128, 1);
+        begin
+          reset_in_frame(1'b0, 1'b1, 40);
+          check_register_reset();
+          check_status();
+        end
+      join
+      finish_work();
+      map_outcome(earlier, 1, "a held frame with an AXI4-Lite reset");
+      check_work_results();
+      configure_zone0(256, 128, 64);
+      map_words(earlier);
+      frame_expect(other, 256, 128, 1);
+      finish_work();
+      map_outcome(earlier, 0, "the frame after the AXI4-Lite reset");
+      check_map();
+    endtask
+
+    // a core reset in a held frame ends the frame and the map's validity,
+    // and CTRL keeps HOLD: the next frame passes, and its held work leaves
+    // the map invalid, so the frame after it passes as well
+    task automatic hold_core_reset(scene picture);
+      scene flash;
+      logic [38:0] earlier [GRID_COLUMNS];
+      flash = flash_scene(seed + 93);
+      write_register(REG_CTRL, 32'd5);
+      fork
+        stream_beats(flash, 256, 0, 128 * 60);
+        reset_in_frame(1'b1, 1'b0, 40);
+      join
+      repeat (16) @(posedge vif.core_clk);
+      check_status();
+      map_words(earlier);
+      frame_expect(flash, 256, 128, 0);
+      finish_work();
+      map_outcome(earlier, 1, "a held frame after a core reset");
+      check_work_results();
+      write_register(REG_CTRL, 32'd1);
+      frame_expect(picture, 256, 128, 0);
+      finish_work();
+      check_work_results();
+    endtask
+
     task automatic test_size_change();
       scene picture;
       scene grid;
@@ -598,6 +672,7 @@
       check_map();
 
       other = new(SCENE_NATURAL, seed + 16);
+      hold_frames(picture, other);
       bypass_frames(picture, other);
     endtask
 
@@ -607,6 +682,39 @@
         words[x] = model.glare_map[map_address(x, 0)];
     endfunction
 
+    // the model's map after a work against its words before; where R0
+    // equals the map, a held work and a blend look alike
+    function automatic void map_outcome(logic [38:0] earlier [GRID_COLUMNS], bit held, string what);
+      bit changed;
+      bit differs;
+      changed = 0;
+      differs = 0;
+      for (int x = 0; x < model.grid_columns[0]; x++) begin
+        changed |= model.glare_map[map_address(x, 0)] !== earlier[x];
+        for (int c = 0; c < 3; c++)
+          differs |= rgb13_channel(earlier[x], c) != model.level_sum[0][0][x][c];
+      end
+      if (model.grid_rows[0] != 1)
+        fail($sformatf("bench: %s: the map is compared on one row only", what));
+      if (!differs)
+        fail($sformatf("bench: %s: R0 equals the map", what));
+      if (model.work_config.hold !== held)
+        fail($sformatf("bench: %s: the model's work copied HOLD %b", what, model.work_config.hold));
+      if (held && changed)
+        fail($sformatf("bench: %s: the model's held work changed the map", what));
+      if (!held && !changed)
+        fail($sformatf("bench: %s: the model's work left the map as it was", what));
+    endfunction
+
+    // a scene far brighter than the others, as from a flash
+    function automatic scene flash_scene(int unsigned flash_seed);
+      scene flash;
+      flash = new(SCENE_NATURAL, flash_seed);
+      for (int c = 0; c < 3; c++)
+        flash.level[c] = 50000 + 4000 * c;
+      return flash;
+    endfunction
+
     // a frame that copies BYPASS with a valid map passes unchanged, keeps
     // the map valid and blends its work into the map, which the next frame
     // with BYPASS clear subtracts
@@ -712,6 +820,84 @@
       check_work_results();
     endtask
 
+    // a flash frame known in advance: HOLD is set before its start of frame
+    // and cleared after its work, which leaves the map and MAP_VALID, so the
+    // next frame is corrected with the map from before the flash
+    task automatic hold_frames(scene picture, scene other);
+      scene flash;
+      logic [38:0] earlier [GRID_COLUMNS];
+      logic [31:0] data;
+      flash = flash_scene(seed + 18);
+
+      // HOLD set in mid-frame waits for the next start of frame
+      map_words(earlier);
+      fork
+        frame_expect(other, 256, 128, 1);
+        begin
+          while (stream_line < 60)
+            @(posedge vif.core_clk);
+          write_register(REG_CTRL, 32'd5);
+          read_check(REG_CTRL, data);
+        end
+      join
+      finish_work();
+      map_outcome(earlier, 0, "a frame with HOLD set in mid-frame");
+      check_work_results();
+
+      // the flash frame
+      map_words(earlier);
+      fork
+        frame_expect(flash, 256, 128, 1);
+        begin
+          while (stream_line < 64)
+            @(posedge vif.core_clk);
+          check_status();
+        end
+      join
+      finish_work();
+      map_outcome(earlier, 1, "the held flash frame");
+      check_work_results();
+      check_status();
+      write_register(REG_CTRL, 32'd1);
+      map_words(earlier);
+      frame_expect(other, 256, 128, 1);
+      finish_work();
+      map_outcome(earlier, 0, "the frame after the flash");
+      check_map();
+
+      // HOLD cleared in mid-frame waits as well; with BYPASS the held frame
+      // passes unchanged
+      write_register(REG_CTRL, 32'd7);
+      map_words(earlier);
+      fork
+        frame_expect(flash, 256, 128, 0);
+        begin
+          while (stream_line < 30)
+            @(posedge vif.core_clk);
+          write_register(REG_CTRL, 32'd1);
+          read_check(REG_CTRL, data);
+        end
+      join
+      finish_work();
+      map_outcome(earlier, 1, "a bypassed held frame");
+      check_work_results();
+
+      // a scene cut invalidates the map; HOLD over an invalid map leaves it
+      // invalid, and the next frame passes and writes the map directly
+      invalidate_map();
+      write_register(REG_CTRL, 32'd5);
+      map_words(earlier);
+      frame_expect(flash, 256, 128, 0);
+      finish_work();
+      map_outcome(earlier, 1, "a held frame on an invalid map");
+      check_work_results();
+      check_status();
+      write_register(REG_CTRL, 32'd1);
+      frame_expect(picture, 256, 128, 0);
+      finish_work();
+      check_work_results();
+    endtask
+
     task automatic test_start_command();
       scene picture;
       scene grid;
@@ -777,6 +963,83 @@
       write_register(REG_CTRL, 32'd1);
       frame_expect(picture, 256, 128, 1);
       finish_work();
+
+      hold_commands(picture, grid);
+    endtask
+
+    // the start command copies HOLD at the command, so a START that re-runs
+    // the work on a held frame's level-0 means runs held only if HOLD is
+    // still set when START is written
+    task automatic hold_commands(scene picture, scene grid);
+      scene flash;
+      logic [38:0] earlier [GRID_COLUMNS];
+      flash = flash_scene(seed + 19);
+
+      // with HOLD set, and with HOLD written during the work, on an invalid
+      // map, which the first leaves invalid and the second writes directly
+      invalidate_map();
+      write_register(REG_CTRL, 32'd5);
+      preload_level0(flash, 2, 1);
+      map_words(earlier);
+      write_register(REG_START, 32'd1);
+      write_register(REG_CTRL, 32'd1);
+      finish_work();
+      map_outcome(earlier, 1, "START with HOLD set");
+      check_work_results();
+      map_words(earlier);
+      write_register(REG_START, 32'd1);
+      write_register(REG_CTRL, 32'd5);
+      finish_work();
+      map_outcome(earlier, 0, "START with HOLD set during its work");
+      check_work_results();
+
+      // a held flash frame, then START with HOLD cleared: the flash's means
+      // enter the map
+      write_register(REG_CTRL, 32'd1);
+      preload_level0(grid, 2, 1);
+      write_register(REG_START, 32'd1);
+      finish_work();
+      write_register(REG_CTRL, 32'd5);
+      map_words(earlier);
+      frame_expect(flash, 256, 128, 1);
+      finish_work();
+      map_outcome(earlier, 1, "a held flash frame");
+      write_register(REG_CTRL, 32'd1);
+      write_register(REG_START, 32'd1);
+      finish_work();
+      map_outcome(earlier, 0, "START with HOLD cleared after a held frame");
+      check_work_results();
+
+      // a held flash frame, then START with HOLD still set
+      preload_level0(grid, 2, 1);
+      write_register(REG_START, 32'd1);
+      finish_work();
+      write_register(REG_CTRL, 32'd5);
+      map_words(earlier);
+      frame_expect(flash, 256, 128, 1);
+      finish_work();
+      map_outcome(earlier, 1, "another held flash frame");
+      write_register(REG_START, 32'd1);
+      finish_work();
+      map_outcome(earlier, 1, "START with HOLD set after a held frame");
+      check_work_results();
+
+      // a held START stopped by a start of frame leaves the map's words, and
+      // the frame, held on the invalid map, leaves the map invalid
+      write_register(REG_CTRL, 32'd5);
+      write_register(REG_START, 32'd1);
+      wait_before_edge(last_write_accept_cycle + HELD_STOP, "a start of frame late in a held work");
+      frame_expect(picture, 256, 128, 0);
+      if (!model.status_overrun)
+        fail("bench: the model saw no overrun");
+      finish_work();
+      check_work_results();
+      write_register(REG_STATUS, 32'h100);
+      check_status();
+      write_register(REG_CTRL, 32'd1);
+      frame_expect(picture, 256, 128, 0);
+      finish_work();
+      check_work_results();
     endtask
 
     task automatic test_frame_cut();
@@ -1105,7 +1368,7 @@
           write_check(REG_STATUS, data & 32'hFFFF_FCFF, strobes[b]);
           write_check(REG_STATUS, data | 32'h0000_0300, strobes[b] & 4'hD);
           write_check(REG_START, data & 32'hFFFF_FFFE, strobes[b]);
-          write_check(REG_CTRL, (data & 32'hFFFF_FFFC) | (earlier[2] & 32'h3), strobes[b]);
+          write_check(REG_CTRL, (data & 32'hFFFF_FFF8) | (earlier[2] & 32'h7), strobes[b]);
           write_check(REG_FRAME_SIZE, (data & 32'hE000_E001) | (earlier[5] & 32'h1FFF_1FFE), strobes[b]);
           write_check(REG_ALPHA, (data & 32'hFFFF_FF00) | (earlier[6] & 32'hFF), strobes[b]);
           for (int t = 0; t < 4; t++)
@@ -1158,7 +1421,7 @@
       stream_beats(picture, 256, 0, 1);
       write_register(REG_START, 32'd1);
       finish_work();
-      write_register(REG_CTRL, 32'd3);
+      write_register(REG_CTRL, 32'd7);
       read_only_writes("with MAP_VALID, OVERRUN and CUT set");
 
       // during a frame and during the work
@@ -1468,9 +1731,78 @@
       sweep_report(pair, 1'b1);
     endtask
 
+    // a CTRL write from 3 to 5 against the shadow copy: BYPASS falls as HOLD
+    // rises, so a HOLD copied at another edge than BYPASS shows as a
+    // bypassed frame whose work leaves the map or a corrected one whose work
+    // blends; each frame runs to its end on a valid map away from its R0
+    task automatic meet_hold_shadow(scene picture, scene grid);
+      string pair;
+      pair = "CTRL write from 3 to 5 against the shadow copy";
+      configure_zone0(256, 128, 64);
+      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
+        logic [1:0] response;
+        logic [31:0] read_data;
+        logic [38:0] earlier [GRID_COLUMNS];
+        logic [38:0] seen_words [GRID_COLUMNS];
+        bit bypassed;
+        bit held;
+        bit new_taken;
+        string frame_kind;
+        string map_kind;
+        write_register(REG_CTRL, 32'd3);
+        preload_level0(grid, 2, 1);
+        write_register(REG_START, 32'd1);
+        finish_work();
+        map_words(earlier);
+        hold_model();
+        access_against_beat(1'b1, REG_CTRL, 32'd5, REGISTER_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
+                            response, read_data);
+        if (response !== RESP_OKAY)
+          fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
+        repeat (16) @(posedge vif.core_clk);
+        bypassed = 0;
+        if (held_inputs.size() != 1 || held_outputs.size() != 1)
+          fail($sformatf("bench: %s, offset %0d: %0d beats accepted and %0d left while the model was held",
+                         pair, offset, held_inputs.size(), held_outputs.size()));
+        else
+          bypassed = held_outputs[0].data === held_inputs[0].data;
+        new_taken = !bypassed;
+        if (new_taken) begin
+          model.write_commit(REG_CTRL, 32'd5, 4'hF);
+          release_model();
+        end
+        else begin
+          release_model();
+          model.write_commit(REG_CTRL, 32'd5, 4'hF);
+        end
+        stream_beats(picture, 256, 1, 128 * 128 - 1, 1'b0);
+        finish_work();
+        map_outcome(earlier, new_taken, pair);
+        for (int x = 0; x < 2; x++) begin
+          logic [31:0] low;
+          logic [31:0] high;
+          read_raw(WINDOW_MAP + 17'(8 * x), low, response);
+          read_raw(WINDOW_MAP + 17'(8 * x + 4), high, response);
+          seen_words[x] = {high[6:0], low};
+        end
+        held = seen_words[0] === earlier[0] && seen_words[1] === earlier[1];
+        frame_kind = bypassed ? "bypassed" : "corrected";
+        map_kind = held ? "held" : "blended";
+        if (held != new_taken)
+          fail($sformatf("%s, offset %0d: the frame was %s and the map %s, which neither value gives whole",
+                         pair, offset, frame_kind, map_kind));
+        check_map();
+        sweep_record(offset, new_taken, $sformatf("%s (%s, map %s)", new_taken ? "new" : "old", frame_kind, map_kind));
+      end
+      sweep_report(pair, 1'b1);
+      write_register(REG_CTRL, 32'd1);
+    endtask
+
     task automatic test_meeting_requests();
       scene picture;
+      scene grid;
       picture = new(SCENE_NATURAL, seed + 80);
+      grid = new(SCENE_NATURAL, seed + 81);
       configure_zone0(256, 128, 64);
 
       meet_window_frame(picture, "map write against a start of frame", 1'b1, WINDOW_MAP + 17'h8, 1'b1);
@@ -1493,6 +1825,7 @@
       meet_control_shadow(picture, 32'd2, 32'd1);
       meet_control_shadow(picture, 32'd0, 32'd3);
       meet_control_shadow(picture, 32'd3, 32'd0);
+      meet_hold_shadow(picture, grid);
       configure_zone0(256, 128, 64);
     endtask
 
@@ -1548,6 +1881,12 @@
       read_check(REG_CTRL, data);
       write_check(REG_CTRL, 32'hFFFF_FFFD, 4'h1);
       read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'hFFFF_FFFB, 4'h1);
+      read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'h0000_0004, 4'hE);
+      read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'hFFFF_FF04, 4'h1);
+      read_check(REG_CTRL, data);
       write_check(REG_ID, 32'h0, 4'hF);
       write_check(REG_CAPS, 32'h0, 4'hF);
       read_check(REG_ID, data);
