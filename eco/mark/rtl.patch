--- a/rtl/pic_encoder.sv
+++ b/rtl/pic_encoder.sv
@@ -93,6 +93,7 @@
   logic [8:0]              record_beat;
   logic [15:0]             record_line;
   logic                    record_mark;
+  logic [6:0]              previous_block;
   logic                    record_first;
   logic                    record_check;
   logic                    record_on;
@@ -101,6 +102,9 @@
   logic                    record_end_after;
   logic                    record_end_short;
 
+  // A line mark goes with the stripe's first centre beat in each new 512-line
+  // block, whatever its beat, so that a line cut before its centre beat 0 and
+  // the line count's wrap at 65,536 each still give one.
   always_ff @(posedge mask_clk) begin
     record_flags <= source_flags;
     record_present <= source_present;
@@ -108,7 +112,8 @@
     record_total <= source_total;
     record_beat <= slot_beat;
     record_line <= slot_line;
-    record_mark <= (slot_beat == 9'd0) & (slot_line[8:0] == 9'd0) & (slot_line[15:9] != 7'd0);
+    record_mark <= slot_line[15:9] != (slot_first ? 7'd0 : previous_block);
+    previous_block <= slot_line[15:9];
     record_first <= slot_first;
     record_check <= slot_check;
     record_on <= compare_on;
