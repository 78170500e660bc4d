--- a/rtl/vgc_axil.sv
+++ b/rtl/vgc_axil.sv
@@ -25,6 +25,7 @@
 
   output logic config_enable,
   output logic config_bypass,
+  output logic config_hold,
   output logic [WIDTH_BITS-1:0] config_width,
   output logic [HEIGHT_BITS-1:0] config_height,
   output logic [GRID_X_BITS-1:0] config_grid_width,
@@ -204,7 +205,7 @@
     case (register_word)
       12'd0: register_value = ID_VALUE;
       12'd1: register_value = 32'(LANES);
-      12'd2: register_value = {30'd0, config_bypass, config_enable};
+      12'd2: register_value = {29'd0, config_hold, config_bypass, config_enable};
       12'd4: register_value = {22'd0, status_cut, status_overrun, 5'd0, status_map_valid, status_busy, status_frame};
       12'd5: register_value = {3'd0, config_height, 3'd0, config_width};
       12'd6: register_value = {24'd0, config_alpha};
@@ -237,6 +238,7 @@
     if (rst) begin
       config_enable <= 1'b0;
       config_bypass <= 1'b0;
+      config_hold <= 1'b0;
       config_width <= 13'd7680;
       config_height <= 13'd4320;
       config_grid_width <= 6'd60;
@@ -248,6 +250,7 @@
         12'd2: begin
           config_enable <= written[0];
           config_bypass <= written[1];
+          config_hold <= written[2];
         end
         12'd5: begin
           if (size_valid) begin
--- a/rtl/vgc_control.sv
+++ b/rtl/vgc_control.sv
@@ -7,6 +7,7 @@
 
   input  logic config_enable,
   input  logic config_bypass,
+  input  logic config_hold,
   input  logic [WIDTH_BITS-1:0] config_width,
   input  logic [HEIGHT_BITS-1:0] config_height,
   input  logic [GRID_X_BITS-1:0] config_grid_width,
@@ -43,6 +44,7 @@
   output logic work_fill,
   output logic busy,
   output logic map_valid,
+  output logic map_hold,
   output logic correct_frame,
   output logic rowcache_run,
   output logic overrun,
@@ -105,6 +107,16 @@
     end
   end
 
+  // map hold, loaded with the shadow configuration but on the free clock,
+  // so that a spare register on that clock can carry it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      map_hold <= 1'b0;
+    end else if (take_shadow) begin
+      map_hold <= config_hold;
+    end
+  end
+
   // frame and work state
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -156,9 +168,11 @@
           default: begin
             if (fill_done) begin
               phase <= IDLE;
-              map_valid <= 1'b1;
-              map_grid_width <= grid_width;
-              map_grid_height <= grid_height;
+              if (!map_hold) begin
+                map_valid <= 1'b1;
+                map_grid_width <= grid_width;
+                map_grid_height <= grid_height;
+              end
             end
           end
         endcase
--- a/rtl/vgc_estimator.sv
+++ b/rtl/vgc_estimator.sv
@@ -19,6 +19,7 @@
   input  logic [3:0][THRESHOLD_BITS-1:0] zone_threshold,
   input  logic [7:0] alpha,
   input  logic map_valid,
+  input  logic map_hold,
 
   // level-0 store, read only
   output logic level0_en,
@@ -282,6 +283,7 @@
     .level_height(level_height),
     .alpha(work_alpha),
     .map_valid(work_map_valid),
+    .map_hold(map_hold),
     .coarse_start(coarse_start),
     .coarse_level(coarse_level),
     .coarse_column(coarse_column),
--- a/rtl/vgc_pkg.sv
+++ b/rtl/vgc_pkg.sv
@@ -45,7 +45,7 @@
   localparam int UP_FAR = 64;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h5647_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5647_4303;
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CAPS = 12'h004;
   localparam logic [11:0] REG_CTRL = 12'h008;
--- a/rtl/vgc_recombine.sv
+++ b/rtl/vgc_recombine.sv
@@ -15,6 +15,7 @@
   input  logic [3:0][GRID_Y_BITS-1:0] level_height,
   input  logic [7:0] alpha,
   input  logic map_valid,
+  input  logic map_hold,
 
   // coarse sums of the tile's next coarser level into one register-file slot
   input  logic coarse_start,
@@ -401,7 +402,7 @@
       map_addr <= '0;
     end else begin
       map_en <= map_read_next | map_write_next;
-      map_we <= map_write_next;
+      map_we <= map_write_next & ~map_hold;
       if (map_read_next || map_write_next) begin
         map_addr <= STORE_ADDR_BITS'(output_offset) + STORE_ADDR_BITS'(output_x);
       end
--- a/rtl/vgc_top.sv
+++ b/rtl/vgc_top.sv
@@ -69,6 +69,7 @@
   // register bank and window handshake
   logic config_enable;
   logic config_bypass;
+  logic config_hold;
   logic [WIDTH_BITS-1:0] config_width;
   logic [HEIGHT_BITS-1:0] config_height;
   logic [GRID_X_BITS-1:0] config_grid_width;
@@ -115,6 +116,7 @@
     .s_axil_rready(s_axil_rready),
     .config_enable(config_enable),
     .config_bypass(config_bypass),
+    .config_hold(config_hold),
     .config_width(config_width),
     .config_height(config_height),
     .config_grid_width(config_grid_width),
@@ -213,12 +215,15 @@
   logic correct_frame;
   logic rowcache_run;
 
+  logic map_hold;
+
   vgc_control u_control (
     .clk(core_clk),
     .rst(core_rst),
     .scan_en(scan_en),
     .config_enable(config_enable),
     .config_bypass(config_bypass),
+    .config_hold(config_hold),
     .config_width(config_width),
     .config_height(config_height),
     .config_grid_width(config_grid_width),
@@ -250,6 +255,7 @@
     .work_fill(work_fill),
     .busy(busy),
     .map_valid(map_valid),
+    .map_hold(map_hold),
     .correct_frame(correct_frame),
     .rowcache_run(rowcache_run),
     .overrun(overrun),
@@ -405,6 +411,7 @@
     .zone_threshold(zone_threshold),
     .alpha(alpha),
     .map_valid(map_valid),
+    .map_hold(map_hold),
     .level0_en(estimator_level0_en),
     .level0_addr(estimator_level0_addr),
     .level0_rdata(level0_rdata),
