--- a/rtl/pic_encoder.sv
+++ b/rtl/pic_encoder.sv
@@ -92,6 +92,7 @@
   logic [SOURCES-1:0]      record_present;
   logic [SOURCES-1:0][2:0] record_rank;
   logic [3:0]              record_total;
+  logic [3:0]              record_dropped;
   logic [8:0]              record_beat;
   logic [15:0]             record_line;
   logic                    record_mark;
@@ -107,14 +108,18 @@
   logic                    record_end_after;
   logic                    record_end_short;
 
+  // A beat that meets a mark too far ahead, or a lost stripe, drops its
+  // records here and counts them. Only registers then see the change, which
+  // keeps the ECO of the queue's write logic small.
   always_ff @(posedge mask_clk) begin
     record_flags <= source_flags;
-    record_present <= source_present;
+    record_present <= drop_next ? '0 : source_present;
     record_rank <= source_rank;
-    record_total <= source_total;
+    record_total <= drop_next ? 4'd0 : source_total;
+    record_dropped <= drop_next ? source_total : 4'd0;
     record_beat <= slot_beat;
     record_line <= slot_line;
-    record_mark <= mark_due;
+    record_mark <= mark_due & ~lost_next;
     record_first <= slot_first;
     record_check <= slot_check;
     record_on <= compare_on;
@@ -143,8 +148,25 @@
   // an earlier short stripe released behind this stripe, so block_named drops
   // at every end, and the stripe's next centre beat then names its block again
   // if the stripe is past block 0.
+  //
+  // A controller reads a mark as a step of at most 127 blocks. While the link
+  // is held the waiting mark is replaced, so mark_lead counts how far the
+  // stripe is past the block that the controller will be at. From 128 on, the
+  // waiting mark names the block 127 past that one and stays after it leaves.
+  // The take of a mark is late, so each next state is prepared without it.
+  // If the lead overflows, the rest of the stripe drops its records and makes
+  // no mark.
   logic named_before;
   logic mark_due;
+  logic [7:0] mark_lead;
+  logic [7:0] lead_plain;
+  logic [7:0] lead_stepped;
+  logic [7:0] lead_next;
+  logic       mark_far;
+  logic       lead_overflow;
+  logic       stripe_lost;
+  logic       lost_next;
+  logic       drop_next;
 
   assign named_before = block_named & ~(slot_end & ~slot_end_after);
   assign mark_due = block_entered & ~named_before;
@@ -171,6 +193,8 @@
     end
   end
 
+  assign mark_far = mark_lead[7];
+
   // Status state
   //
   // Losses of a cycle are added to the count in the next one, and lost_held
@@ -384,8 +408,8 @@
       rec_valid <= 1'b0;
     end else begin
       lost_count <= take_lost ? 16'd0 : lost_total;
-      lost_pending <= lost_now;
-      lost_held <= (lost_held & ~take_lost) | (lost_now != 4'd0);
+      lost_pending <= lost_now | (record_dropped & {4{record_valid}});
+      lost_held <= (lost_held & ~take_lost) | (lost_now != 4'd0) | (record_valid & (record_dropped != 4'd0));
       end_waiting <= end_left_waiting | end_after;
       end_stripes <= before_end_stripes;
       end_number <= before_end_number;
@@ -397,8 +421,12 @@
         end_compared <= new_compared & (before_end_compared | ~end_left_waiting);
         end_checked <= new_checked & (before_end_checked | ~end_left_waiting);
       end
-      mark_waiting <= mark_kept | record_block;
-      mark_block <= record_block ? stripe_block : before_mark_block;
+      mark_waiting <= (mark_kept | record_block | (take_mark & mark_far & ~end_after)) & ~lost_next;
+      if (lead_next[7]) begin
+        mark_block <= (take_mark & mark_far) ? mark_block - 7'd1 : mark_block;
+      end else begin
+        mark_block <= (record_block | mark_far) ? stripe_block : before_mark_block;
+      end
       stripe_number <= stripe_number + {15'd0, record_end};
       stripe_compared <= end_after | through_compared;
       stripe_checked <= end_after | through_checked;
@@ -410,6 +438,40 @@
     end
   end
 
+  // Mark lead
+  //
+  // An end puts the controller at block 0, and a released end comes within a
+  // few blocks of the stripe's centre start, so the block count is the lead.
+  // Before the first centre start after reset the count is unknown, and
+  // block_entered is clear.
+  assign lead_plain = mark_lead + {7'd0, record_block & ~(&mark_lead)};
+  assign lead_stepped = {1'b0, mark_lead[6:0]} + {7'd0, record_block} + 8'd1;
+  assign lead_overflow = record_block & (&mark_lead) & ~take_mark;
+
+  always_comb begin
+    lead_next = take_mark ? (mark_far ? lead_stepped : {7'd0, record_block}) : lead_plain;
+    lost_next = stripe_lost | lead_overflow;
+    if (record_end) begin
+      lead_next = {1'b0, stripe_block & {7{block_entered}}};
+    end
+    if (slot_block & slot_start) begin
+      lead_next = '0;
+      lost_next = 1'b0;
+    end
+  end
+
+  assign drop_next = lead_next[7] | lost_next;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mark_lead <= '0;
+      stripe_lost <= 1'b0;
+    end else begin
+      mark_lead <= lead_next;
+      stripe_lost <= lost_next;
+    end
+  end
+
   // Record output
   logic [29:0] head;
   logic        output_clk;
