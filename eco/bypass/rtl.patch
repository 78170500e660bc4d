--- a/rtl/vgc_axil.sv
+++ b/rtl/vgc_axil.sv
@@ -24,6 +24,7 @@
   input  logic s_axil_rready,
 
   output logic config_enable,
+  output logic config_bypass,
   output logic [WIDTH_BITS-1:0] config_width,
   output logic [HEIGHT_BITS-1:0] config_height,
   output logic [GRID_X_BITS-1:0] config_grid_width,
@@ -203,7 +204,7 @@
     case (register_word)
       12'd0: register_value = ID_VALUE;
       12'd1: register_value = 32'(LANES);
-      12'd2: register_value = {31'd0, config_enable};
+      12'd2: register_value = {30'd0, config_bypass, config_enable};
       12'd4: register_value = {22'd0, status_cut, status_overrun, 5'd0, status_map_valid, status_busy, status_frame};
       12'd5: register_value = {3'd0, config_height, 3'd0, config_width};
       12'd6: register_value = {24'd0, config_alpha};
@@ -235,6 +236,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       config_enable <= 1'b0;
+      config_bypass <= 1'b0;
       config_width <= 13'd7680;
       config_height <= 13'd4320;
       config_grid_width <= 6'd60;
@@ -243,7 +245,10 @@
       config_threshold <= '1;
     end else if (write_start && register_hit) begin
       case (register_word)
-        12'd2: config_enable <= written[0];
+        12'd2: begin
+          config_enable <= written[0];
+          config_bypass <= written[1];
+        end
         12'd5: begin
           if (size_valid) begin
             config_width <= written_width;
--- a/rtl/vgc_control.sv
+++ b/rtl/vgc_control.sv
@@ -6,6 +6,7 @@
   input  logic scan_en,
 
   input  logic config_enable,
+  input  logic config_bypass,
   input  logic [WIDTH_BITS-1:0] config_width,
   input  logic [HEIGHT_BITS-1:0] config_height,
   input  logic [GRID_X_BITS-1:0] config_grid_width,
@@ -121,7 +122,7 @@
       fill_start <= 1'b0;
       if (sof_now) begin
         map_valid <= frame_keeps_map;
-        correct_frame <= frame_keeps_map;
+        correct_frame <= frame_keeps_map & ~config_bypass;
         if (busy) begin
           phase <= IDLE;
           estimator_abort <= 1'b1;
--- a/rtl/vgc_pkg.sv
+++ b/rtl/vgc_pkg.sv
@@ -45,7 +45,7 @@
   localparam int UP_FAR = 64;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h5647_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5647_4302;
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CAPS = 12'h004;
   localparam logic [11:0] REG_CTRL = 12'h008;
--- a/rtl/vgc_top.sv
+++ b/rtl/vgc_top.sv
@@ -68,6 +68,7 @@
 
   // register bank and window handshake
   logic config_enable;
+  logic config_bypass;
   logic [WIDTH_BITS-1:0] config_width;
   logic [HEIGHT_BITS-1:0] config_height;
   logic [GRID_X_BITS-1:0] config_grid_width;
@@ -113,6 +114,7 @@
     .s_axil_rvalid(s_axil_rvalid),
     .s_axil_rready(s_axil_rready),
     .config_enable(config_enable),
+    .config_bypass(config_bypass),
     .config_width(config_width),
     .config_height(config_height),
     .config_grid_width(config_grid_width),
@@ -216,6 +218,7 @@
     .rst(core_rst),
     .scan_en(scan_en),
     .config_enable(config_enable),
+    .config_bypass(config_bypass),
     .config_width(config_width),
     .config_height(config_height),
     .config_grid_width(config_grid_width),
