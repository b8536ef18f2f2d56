--- a/rtl/fal_flash.sv
+++ b/rtl/fal_flash.sv
@@ -73,7 +73,12 @@
     end else if (done) begin
       history <= {history[118:0], flash};
       frame <= frame + 4'd1;
-      if (change) begin
+      // A frame in error breaks the stream, so no flash completes across it.
+      if (error) begin
+        stored <= 1'b0;
+        stored_decrease <= 1'b0;
+        open <= 1'b0;
+      end else if (change) begin
         stored <= 1'b1;
         stored_decrease <= take_decrease;
         open <= !open;
--- a/rtl/fal_regs.sv
+++ b/rtl/fal_regs.sv
@@ -53,6 +53,7 @@
   localparam logic [11:0] ADDR_VIOL   = 12'h020;
 
   localparam logic [7:0] TABLE_SIZE = 8'(SEGMENTS);
+  localparam logic [7:0] REVISION = 8'h21;
 
   typedef enum logic [2:0] {
     WAIT_LOW,
@@ -219,7 +220,7 @@
       ADDR_AREA:   read_value = {8'd0, cfg_area_min};
       ADDR_RATE:   read_value = {22'd0, cfg_frame_rate};
       ADDR_BREAK:  read_value = {19'd0, table_break};
-      ADDR_INFO:   read_value = {22'd0, TABLE_SIZE[6:0]};
+      ADDR_INFO:   read_value = {13'd0, REVISION, 1'b0, TABLE_SIZE[6:0]};
       ADDR_VIOL:   read_value = {21'd0, viol_count};
       default:     read_value = 29'd0;
     endcase
