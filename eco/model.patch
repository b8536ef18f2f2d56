--- a/model/fal_model.sv
+++ b/model/fal_model.sv
@@ -33,10 +33,24 @@
   localparam int RESET_AREA_MIN = 2073600;
   localparam int RESET_FRAME_RATE = 60;
 
+  // Releases that the model follows, as INFO.REVISION gives them
+  localparam int REVISION_2_0 = 'h20;
+  localparam int REVISION_2_1 = 'h21;
+
   localparam int SIGN_NONE = 0;
   localparam int SIGN_INCREASE = 1;
   localparam int SIGN_DECREASE = 2;
 
+  // Release selected by +revision= (hex, as in INFO), 2.1 by default
+  function automatic int selected_revision();
+    int revision;
+    if (!$value$plusargs("revision=%h", revision))
+      revision = REVISION_2_1;
+    if (revision != REVISION_2_0 && revision != REVISION_2_1)
+      $fatal(1, "+revision=%h: the model knows releases 20 and 21", revision);
+    return revision;
+  endfunction
+
   typedef struct {
     int inc_area;
     int dec_area;
@@ -210,6 +224,7 @@
   class fal_reference;
 
     // Configuration registers
+    int revision;
     int segments;
     bit enable;
     int cell_w;
@@ -222,6 +237,7 @@
     int table_break[];
     int table_base[];
     int table_slope[];
+    int previous_break[];
     logic [11:0] lut[1024];
 
     // Frame tracking
@@ -247,9 +263,11 @@
 
     function new(int segments);
       this.segments = segments;
+      revision = selected_revision();
       table_break = new[segments];
       table_base = new[segments];
       table_slope = new[segments];
+      previous_break = new[segments];
       search = new();
       model_faults = 0;
       rows = CELL_ROWS;
@@ -299,12 +317,31 @@
       return (value > 4095) ? 4095 : value;
     endfunction
 
+    // A beat taken at the edge after the one at which a table write is
+    // applied picks its segment with the breakpoints from before the write
+    // and converts with the entries from after it (specification, Lane
+    // pipeline: the entry changes 2 cycles after cfg_tab_we, between the L2
+    // compare and the L3 read of that beat).
+    function int convert_changeover(int code);
+      int s;
+      int d;
+      int value;
+      s = 0;
+      for (int i = 0; i < segments; i++)
+        if (previous_break[i] <= code)
+          s = i;
+      d = (table_break[s] <= code) ? code - table_break[s] : 0;
+      value = table_base[s] + (table_slope[s] * d) / 16;
+      return (value > 4095) ? 4095 : value;
+    endfunction
+
     function void build_lut();
       for (int code = 0; code < 1024; code++)
         lut[code] = 12'(convert_direct(code));
     endfunction
 
     function void load_entry(int index, int break_point, int base, int slope);
+      previous_break = table_break;
       table_break[index] = break_point;
       table_base[index] = base;
       table_slope[index] = slope;
@@ -339,7 +376,11 @@
         ADDR_AREA: data[20:0] = 21'(area_min);
         ADDR_RATE: data[6:0] = 7'(frame_rate);
         ADDR_TAB_BREAK: data[9:0] = 10'(tab_break);
-        ADDR_INFO: data[6:0] = 7'(segments);
+        ADDR_INFO: begin
+          data[6:0] = 7'(segments);
+          if (revision >= REVISION_2_1)
+            data[15:8] = 8'(revision);
+        end
         default: data = '0;
       endcase
       return 0;
@@ -497,6 +538,12 @@
         end
       end
 
+      // from release 2.1 a measured frame in error clears the flash state
+      if (frame_error && revision >= REVISION_2_1) begin
+        stored_sign = SIGN_NONE;
+        open_bit = 0;
+      end
+
       shift_history(fields.flash);
       flashes = 0;
       for (int i = 0; i < frame_rate; i++)
