--- a/rtl/fal_regs.sv
+++ b/rtl/fal_regs.sv
@@ -4,6 +4,8 @@
 // is acknowledged 8 cycles after it is applied, so that the lanes have
 // taken it before the next transfer, and a request that falls early is
 // dropped without an acknowledge.
+// From release 1.1 the block also counts the records sent with VIOLATION set
+// (STATUS.VIOLATED, VIOL_COUNT), cleared by a core reset or CTRL.CLEAR.
 module fal_regs
   import fal_pkg::*;
 (
@@ -22,6 +24,8 @@
 
   // measurement
   input  logic        active,
+  input  logic        rec_valid,
+  input  logic        rec_violation,
   output logic        cfg_enable,
   output logic        cfg_abort,
   output logic [20:0] cfg_area_min,
@@ -45,6 +49,7 @@
   localparam logic [11:0] ADDR_RATE   = 12'h014;
   localparam logic [11:0] ADDR_BREAK  = 12'h018;
   localparam logic [11:0] ADDR_INFO   = 12'h01C;
+  localparam logic [11:0] ADDR_VIOL   = 12'h020;
 
   localparam logic [7:0] TABLE_SIZE = 8'(SEGMENTS);
 
@@ -75,6 +80,7 @@
   logic        hit_rate;
   logic        hit_break;
   logic        hit_info;
+  logic        hit_viol;
   logic        hit_table;
   logic        mapped;
   logic        config_hit;
@@ -88,6 +94,10 @@
   logic        apply;
   logic [28:0] read_value;
   logic [28:0] response_value;
+  logic        clear;
+  logic        counted;
+  logic        violated;
+  logic [7:0]  viol_count;
 
   fal_sync u_sync_request (
     .clk (clk),
@@ -174,11 +184,12 @@
   assign hit_rate = address == ADDR_RATE;
   assign hit_break = address == ADDR_BREAK;
   assign hit_info = address == ADDR_INFO;
+  assign hit_viol = address == ADDR_VIOL;
   assign hit_table = address[11:10] == 2'b01 && address[1:0] == 2'b00 && address[9:2] < TABLE_SIZE;
 
-  assign mapped = hit_ctrl || hit_status || hit_geom || hit_thresh || hit_area || hit_rate || hit_break || hit_info || hit_table;
+  assign mapped = hit_ctrl || hit_status || hit_geom || hit_thresh || hit_area || hit_rate || hit_break || hit_info || hit_viol || hit_table;
   assign config_hit = hit_geom || hit_thresh || hit_area || hit_rate || hit_break || hit_table;
-  assign read_only = hit_status || hit_info;
+  assign read_only = hit_status || hit_info || hit_viol;
 
   // field values
   assign cell_w_legal = data[5:0] == 6'd16 || data[5:0] == 6'd24 || data[5:0] == 6'd32;
@@ -194,13 +205,14 @@
   always_comb begin
     case (address)
       ADDR_CTRL:   read_value = {28'd0, cfg_enable};
-      ADDR_STATUS: read_value = {28'd0, active};
+      ADDR_STATUS: read_value = {27'd0, violated, active};
       ADDR_GEOM:   read_value = {15'd0, cfg_cell_h, 2'd0, cfg_cell_w};
       ADDR_THRESH: read_value = {cfg_dark_max, 4'd0, cfg_delta_min};
       ADDR_AREA:   read_value = {8'd0, cfg_area_min};
       ADDR_RATE:   read_value = {22'd0, cfg_frame_rate};
       ADDR_BREAK:  read_value = {19'd0, table_break};
       ADDR_INFO:   read_value = {22'd0, TABLE_SIZE[6:0]};
+      ADDR_VIOL:   read_value = {21'd0, viol_count};
       default:     read_value = 29'd0;
     endcase
   end
@@ -251,6 +263,26 @@
       end
     end
   end
+
+  // violation status: a clear is taken first, then the record sent in the
+  // same cycle, so that no violating record is lost to a clear
+  assign clear = apply && hit_ctrl && data[2];
+  assign counted = rec_valid && rec_violation;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      violated <= 1'b0;
+      viol_count <= 8'd0;
+    end else if (clear) begin
+      violated <= counted;
+      viol_count <= {7'd0, counted};
+    end else if (counted) begin
+      violated <= 1'b1;
+      if (viol_count != 8'hFF) begin
+        viol_count <= viol_count + 8'd1;
+      end
+    end
+  end
 
   // table write, the same entry to every lane
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/fal_top.sv
+++ b/rtl/fal_top.sv
@@ -287,6 +287,8 @@
     .response_error  (response_error),
     .core_ready      (core_ready),
     .active          (active),
+    .rec_valid       (rec_valid),
+    .rec_violation   (rec_data[58]),
     .cfg_enable      (cfg_enable),
     .cfg_abort       (cfg_abort),
     .cfg_area_min    (cfg_area_min),
