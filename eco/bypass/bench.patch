diff --git a/model/vgc_model_pkg.sv b/model/vgc_model_pkg.sv
index d408203..37db0d2 100644
--- a/model/vgc_model_pkg.sv
+++ b/model/vgc_model_pkg.sv
@@ -25,7 +25,7 @@ package vgc_model_pkg;
   localparam logic [16:0] REG_ALPHA = 17'h00018;
   localparam logic [16:0] REG_ZONE_THRESHOLD0 = 17'h00020;
 
-  localparam logic [31:0] ID_VALUE = 32'h5647_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5647_4302;
 
   // window bases
   localparam logic [16:0] WINDOW_COLUMN = 17'h04000;
@@ -55,6 +55,7 @@ package vgc_model_pkg;
 
   typedef struct packed {
     logic enable;
+    logic bypass;
     logic [12:0] width;
     logic [12:0] height;
     logic [7:0] alpha;
@@ -64,6 +65,7 @@ package vgc_model_pkg;
   function automatic config_t reset_config();
     config_t c;
     c.enable = 1'b0;
+    c.bypass = 1'b0;
     c.width = 13'd7680;
     c.height = 13'd4320;
     c.alpha = 8'd16;
@@ -528,8 +530,8 @@ package vgc_model_pkg;
       frame_rows = grid_rows_of(frame_height);
       if (map_valid && (map_columns != frame_columns || map_rows != frame_rows))
         map_valid = 0;
-      frame_corrects = map_valid;
-      if (map_valid)
+      frame_corrects = map_valid && !shadow.bypass;
+      if (frame_corrects)
         for (int y = 0; y < frame_rows; y++)
           for (int x = 0; x < frame_columns; x++)
             for (int c = 0; c < 3; c++)
@@ -854,8 +856,10 @@ package vgc_model_pkg;
         return;
       merged = merge(register_value({address[16:2], 2'b00}), data, strobe);
       case ({address[16:2], 2'b00})
-        REG_CTRL:
+        REG_CTRL: begin
           bank.enable = merged[0];
+          bank.bypass = merged[1];
+        end
         REG_START:
           if (data[0] && strobe[0]) begin
             shadow = bank;
@@ -891,7 +895,7 @@ package vgc_model_pkg;
       value = '0;
       case (address)
         REG_ID: value = ID_VALUE;
-        REG_CTRL: value[0] = bank.enable;
+        REG_CTRL: value[1:0] = {bank.bypass, bank.enable};
         REG_STATUS: begin
           value[STATUS_FRAME] = frame_active;
           value[STATUS_BUSY] = work_running;
diff --git a/tb/vgc_model_check.sv b/tb/vgc_model_check.sv
index d14ae7a..d8baf1f 100644
--- a/tb/vgc_model_check.sv
+++ b/tb/vgc_model_check.sv
@@ -199,6 +199,47 @@ module vgc_model_check;
       end
     end
 
+    // BYPASS on a valid map of 100 and 1000: the frame passes, and with
+    // kernels of zero its work steps the map down by ceil(16 * 100 / 256) = 7
+    // and ceil(16 * 1000 / 256) = 63
+    model = new();
+    configure(model, 256, 128, 16);
+    model.write_commit(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
+    expect_value("CTRL reads both bits", model.register_value(REG_CTRL), 3);
+    for (int l = 0; l < LEVELS; l++)
+      load_kernel(model, l, 0, 0);
+    for (int x = 0; x < 2; x++)
+      model.glare_map[map_address(x, 0)] = pack_rgb13(100, 10, 1000);
+    model.map_valid = 1;
+    model.map_columns = 2;
+    model.map_rows = 1;
+    begin
+      logic [95:0] out;
+      int changed;
+      changed = 0;
+      for (int y = 0; y < 128; y++)
+        for (int b = 0; b < 128; b++) begin
+          out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, y == 0 && b == 0);
+          changed += out !== uniform_beat(1000, 1000, 1000);
+        end
+      expect_value("bypassed frame, beats changed", changed, 0);
+      expect_value("bypassed frame, map still valid", model.map_valid, 1);
+      model.finish_work();
+      expect_value("bypassed frame's work, map R", rgb13_channel(model.glare_map[map_address(1, 0)], 0), 93);
+      expect_value("bypassed frame's work, map B", rgb13_channel(model.glare_map[map_address(0, 0)], 2), 937);
+      model.write_commit(REG_CTRL, 32'd1, 4'hF);
+      for (int b = 0; b < 128; b++) begin
+        out = model.stream_beat(uniform_beat(1000, 1000, 1000), b == 127, b == 0);
+        if (b == 100)
+          expect_value("next frame px 200 R, map 93", out[15:0], 1000 - 8 * 93);
+      end
+      model.write_commit(REG_CTRL, 32'd2, 4'hF);
+      out = model.stream_beat(uniform_beat(1000, 1000, 1000), 1'b0, 1'b1);
+      expect_value("BYPASS with ENABLE clear, beat", out[15:0], 1000);
+      expect_value("BYPASS with ENABLE clear, frame and map", {model.frame_active, model.map_valid}, 0);
+      expect_value("BYPASS with ENABLE clear, cut", model.status_cut, 1);
+    end
+
     // vertical weights of a 256 x 384 frame, map rows of 0, 64 and 128
     model = new();
     configure(model, 256, 384, 16);
diff --git a/tb/vgc_tests_pkg.sv b/tb/vgc_tests_pkg.sv
index dc5a96e..d310cd9 100644
--- a/tb/vgc_tests_pkg.sv
+++ b/tb/vgc_tests_pkg.sv
@@ -480,11 +480,85 @@ package vgc_tests_pkg;
       frame_expect(picture, 256, 128, 1);
       finish_work();
       check_map();
+
+      if (core && !axil)
+        bypass_core_reset(picture);
+      if (axil && !core)
+        bypass_axil_reset();
+    endtask
+
+    // a reset of one domain in mid-frame, with an access to CTRL and one to
+    // ALPHA offered in the first cycle after it ends
+    task automatic reset_in_frame(bit core, bit axil, int line);
+      logic [31:0] data;
+      while (stream_line < line)
+        @(posedge vif.core_clk);
+      assert_resets(core, axil);
+      repeat (RESET_CYCLES) @(posedge vif.core_clk);
+      @(negedge vif.core_clk);
+      release_resets(core, axil);
+      fork
+        read_check(REG_CTRL, data);
+        write_register(REG_ALPHA, 32'd96);
+      join
+    endtask
+
+    // an AXI4-Lite reset in a bypassed frame clears BYPASS in the bank; the
+    // frame keeps its shadow copy, and its work blends into the map that the
+    // next frame subtracts
+    task automatic bypass_axil_reset();
+      scene other;
+      other = new(SCENE_NATURAL, seed + 90);
+      write_register(REG_CTRL, 32'd3);
+      fork
+        frame_expect(other, 256, 128, 0);
+        begin
+          reset_in_frame(1'b0, 1'b1, 40);
+          check_register_reset();
+          check_status();
+        end
+      join
+      if (!model.map_valid || !model.work_running)
+        fail("bench: the model's bypassed frame left no work on a valid map");
+      finish_work();
+      check_work_results();
+      configure_zone0(256, 128, 64);
+      frame_expect(other, 256, 128, 1);
+      finish_work();
+      check_map();
+    endtask
+
+    // a core reset in a corrected frame, after a CTRL write that sets
+    // BYPASS for the next frame: the frame and its shadow copy end, CTRL
+    // keeps both bits, later beats pass unchanged, and the next frame, on an
+    // invalid map, builds the map anew
+    task automatic bypass_core_reset(scene picture);
+      scene other;
+      logic [31:0] data;
+      other = new(SCENE_NATURAL, seed + 90);
+      if (!model.map_valid || model.bank.enable !== 1'b1)
+        fail("bench: the core reset's frame would not be corrected");
+      fork
+        stream_beats(other, 256, 0, 128 * 60);
+        begin
+          while (stream_line < 20)
+            @(posedge vif.core_clk);
+          write_register(REG_CTRL, 32'd3);
+          reset_in_frame(1'b1, 1'b0, 40);
+        end
+      join
+      repeat (16) @(posedge vif.core_clk);
+      check_status();
+      read_check(REG_CTRL, data);
+      frame_expect(picture, 256, 128, 0);
+      finish_work();
+      check_work_results();
     endtask
 
     task automatic test_size_change();
       scene picture;
       scene grid;
+      scene other;
       watchdog_cycles = 1_500_000;
       initialize();
       configure_zone0(256, 128, 80);
@@ -522,6 +596,120 @@ package vgc_tests_pkg;
       frame_expect(picture, 256, 128, 1);
       finish_work();
       check_map();
+
+      other = new(SCENE_NATURAL, seed + 16);
+      bypass_frames(picture, other);
+    endtask
+
+    // the model's map words of the configured grid
+    function automatic void map_words(output logic [38:0] words [GRID_COLUMNS]);
+      for (int x = 0; x < GRID_COLUMNS; x++)
+        words[x] = model.glare_map[map_address(x, 0)];
+    endfunction
+
+    // a frame that copies BYPASS with a valid map passes unchanged, keeps
+    // the map valid and blends its work into the map, which the next frame
+    // with BYPASS clear subtracts
+    task automatic bypassed_frame(scene picture, int width, int height);
+      logic [38:0] earlier [GRID_COLUMNS];
+      logic [38:0] later [GRID_COLUMNS];
+      bit changed;
+      if (!model.map_valid)
+        fail("bench: a bypassed frame planned on an invalid map");
+      map_words(earlier);
+      fork
+        frame_expect(picture, width, height, 0);
+        begin
+          while (stream_line < height / 2)
+            @(posedge vif.core_clk);
+          check_status();
+        end
+      join
+      if (!model.map_valid || !model.work_running)
+        fail("bench: the model's bypassed frame left no work on a valid map");
+      finish_work();
+      check_work_results();
+      map_words(later);
+      changed = 0;
+      for (int x = 0; x < model.grid_columns[0]; x++)
+        changed |= later[x] !== earlier[x];
+      if (!changed)
+        fail("bench: the bypassed frame's work left map row 0 as it was");
+    endtask
+
+    task automatic bypass_frames(scene picture, scene other);
+      logic [31:0] data;
+
+      // bypassed on a valid map; the next frame is corrected by the map that
+      // its work built, and CTRL writes in mid-frame wait for the next start
+      // of frame
+      write_register(REG_CTRL, 32'd3);
+      read_check(REG_CTRL, data);
+      bypassed_frame(other, 256, 128);
+      write_register(REG_CTRL, 32'd1);
+      fork
+        frame_expect(other, 256, 128, 1);
+        begin
+          while (stream_line < 60)
+            @(posedge vif.core_clk);
+          write_register(REG_CTRL, 32'd3);
+          read_check(REG_CTRL, data);
+        end
+      join
+      finish_work();
+      fork
+        bypassed_frame(picture, 256, 128);
+        begin
+          while (stream_line < 30)
+            @(posedge vif.core_clk);
+          write_register(REG_CTRL, 32'd1);
+          read_check(REG_CTRL, data);
+        end
+      join
+      frame_expect(picture, 256, 128, 1);
+      finish_work();
+      check_map();
+
+      // a bypassed frame cut by a start of frame that copies ENABLE clear
+      // and BYPASS set: CUT, the map invalid, no frame and no work
+      write_register(REG_CTRL, 32'd3);
+      stream_beats(other, 256, 0, 128 * 40);
+      write_register(REG_CTRL, 32'd2);
+      stream_beats(picture, 256, 0, 128 * 3);
+      repeat (32) @(posedge vif.core_clk);
+      if (!model.status_cut || model.map_valid || model.frame_active || model.work_running)
+        fail("bench: the model's cut with ENABLE clear left a frame, a work or the map");
+      check_status();
+      write_register(REG_STATUS, 32'h200);
+
+      // the start command does not depend on BYPASS
+      write_register(REG_START, 32'd1);
+      finish_work();
+      check_work_results();
+      write_register(REG_CTRL, 32'd3);
+      write_register(REG_START, 32'd1);
+      finish_work();
+      check_work_results();
+
+      // BYPASS with ENABLE clear on a valid map: no frame, and the map is
+      // marked invalid
+      write_register(REG_CTRL, 32'd2);
+      stream_beats(picture, 256, 0, 128 * 4);
+      repeat (32) @(posedge vif.core_clk);
+      if (model.map_valid || model.frame_active)
+        fail("bench: the model started a frame with ENABLE clear");
+      check_status();
+
+      // bypassed on another grid: the map is marked invalid as without BYPASS
+      write_register(REG_START, 32'd1);
+      finish_work();
+      configure_zone0(384, 128, 80);
+      write_register(REG_CTRL, 32'd3);
+      frame_expect(other, 384, 128, 0);
+      if (model.map_valid)
+        fail("bench: the model kept the map of another grid");
+      finish_work();
+      check_work_results();
     endtask
 
     task automatic test_start_command();
@@ -917,7 +1105,7 @@ package vgc_tests_pkg;
           write_check(REG_STATUS, data & 32'hFFFF_FCFF, strobes[b]);
           write_check(REG_STATUS, data | 32'h0000_0300, strobes[b] & 4'hD);
           write_check(REG_START, data & 32'hFFFF_FFFE, strobes[b]);
-          write_check(REG_CTRL, (data & 32'hFFFF_FFFE) | (earlier[2] & 32'h1), strobes[b]);
+          write_check(REG_CTRL, (data & 32'hFFFF_FFFC) | (earlier[2] & 32'h3), strobes[b]);
           write_check(REG_FRAME_SIZE, (data & 32'hE000_E001) | (earlier[5] & 32'h1FFF_1FFE), strobes[b]);
           write_check(REG_ALPHA, (data & 32'hFFFF_FF00) | (earlier[6] & 32'hFF), strobes[b]);
           for (int t = 0; t < 4; t++)
@@ -970,6 +1158,7 @@ package vgc_tests_pkg;
       stream_beats(picture, 256, 0, 1);
       write_register(REG_START, 32'd1);
       finish_work();
+      write_register(REG_CTRL, 32'd3);
       read_only_writes("with MAP_VALID, OVERRUN and CUT set");
 
       // during a frame and during the work
@@ -985,6 +1174,7 @@ package vgc_tests_pkg;
       finish_work();
       configure_zone0(2048, 1024, 64, 0);
       preload_level0(grid, 16, 8);
+      write_register(REG_CTRL, 32'd2);
       write_register(REG_START, 32'd1);
       read_only_writes("during the work");
       finish_work();
@@ -1207,6 +1397,77 @@ package vgc_tests_pkg;
       sweep_report(pair, 1'b1);
     endtask
 
+    // what a start of frame shows of the CTRL value that it copies, with a
+    // valid map: no frame, a corrected frame or a bypassed one
+    function automatic int control_outcome(logic [31:0] value);
+      if (!value[0])
+        return 0;
+      return value[1] ? 2 : 1;
+    endfunction
+
+    function automatic string control_outcome_name(int outcome);
+      case (outcome)
+        0: return "no frame";
+        1: return "corrected";
+        2: return "bypassed";
+        default: return "unknown";
+      endcase
+    endfunction
+
+    // a CTRL write against the shadow copy, told apart by FRAME and by the
+    // start-of-frame beat as it leaves; both bits change, so a copy that mixes
+    // the old and the new value shows as an outcome of neither, except where
+    // the mix has ENABLE clear and BYPASS does nothing
+    task automatic meet_control_shadow(scene picture, logic [31:0] old_value, logic [31:0] new_value);
+      string pair;
+      pair = $sformatf("CTRL write from %0d to %0d against the shadow copy", old_value, new_value);
+      if (control_outcome(old_value) == control_outcome(new_value))
+        fail($sformatf("bench: %s: both values show alike", pair));
+      for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) begin
+        logic [1:0] response;
+        logic [31:0] read_data;
+        logic [31:0] status;
+        int seen;
+        bit new_taken;
+        write_register(REG_START, 32'd1);
+        finish_work();
+        write_register(REG_CTRL, old_value);
+        hold_model();
+        access_against_beat(1'b1, REG_CTRL, new_value, REGISTER_EDGE + offset, picture.beat(0, 0), 1'b0, 1'b1,
+                            response, read_data);
+        if (response !== RESP_OKAY)
+          fail($sformatf("%s, offset %0d: %s", pair, offset, response_name(response)));
+        repeat (16) @(posedge vif.core_clk);
+        read_status(status);
+        if (held_inputs.size() != 1 || held_outputs.size() != 1) begin
+          fail($sformatf("bench: %s, offset %0d: %0d beats accepted and %0d left while the model was held",
+                         pair, offset, held_inputs.size(), held_outputs.size()));
+          seen = 3;
+        end
+        else if (status[STATUS_FRAME] !== 1'b1)
+          seen = 0;
+        else
+          seen = (held_outputs[0].data === held_inputs[0].data) ? 2 : 1;
+        new_taken = seen == control_outcome(new_value);
+        if (!new_taken && seen != control_outcome(old_value))
+          fail($sformatf("%s, offset %0d: the start of frame shows %s, which neither value gives whole",
+                         pair, offset, control_outcome_name(seen)));
+        if (new_taken) begin
+          model.write_commit(REG_CTRL, new_value, 4'hF);
+          release_model();
+        end
+        else begin
+          release_model();
+          model.write_commit(REG_CTRL, new_value, 4'hF);
+        end
+        sweep_record(offset, new_taken, $sformatf("%s (%s)", new_taken ? "new" : "old", control_outcome_name(seen)));
+        if (status[STATUS_FRAME] === 1'b1)
+          cut_frame(picture);
+        check_status();
+      end
+      sweep_report(pair, 1'b1);
+    endtask
+
     task automatic test_meeting_requests();
       scene picture;
       picture = new(SCENE_NATURAL, seed + 80);
@@ -1228,6 +1489,10 @@ package vgc_tests_pkg;
       meet_register_shadow(picture, "FRAME_SIZE write against the shadow copy", REG_FRAME_SIZE,
                            {16'd128, 16'd256}, {16'd130, 16'd258});
       meet_register_shadow(picture, "CTRL write against the shadow copy", REG_CTRL, 32'd0, 32'd1);
+      meet_control_shadow(picture, 32'd1, 32'd2);
+      meet_control_shadow(picture, 32'd2, 32'd1);
+      meet_control_shadow(picture, 32'd0, 32'd3);
+      meet_control_shadow(picture, 32'd3, 32'd0);
       configure_zone0(256, 128, 64);
     endtask
 
@@ -1275,6 +1540,14 @@ package vgc_tests_pkg;
       read_check(REG_ZONE_THRESHOLD0 + 17'h4, data);
       write_check(REG_CTRL, 32'hFFFF_FFFF);
       read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'h0000_0002);
+      read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'h0000_0001, 4'h0);
+      read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'hFFFF_FFFD, 4'hE);
+      read_check(REG_CTRL, data);
+      write_check(REG_CTRL, 32'hFFFF_FFFD, 4'h1);
+      read_check(REG_CTRL, data);
       write_check(REG_ID, 32'h0, 4'hF);
       write_check(REG_CAPS, 32'h0, 4'hF);
       read_check(REG_ID, data);
