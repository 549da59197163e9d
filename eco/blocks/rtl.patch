--- a/rtl/pic_encoder.sv
+++ b/rtl/pic_encoder.sv
@@ -21,6 +21,8 @@
   input  logic                          slot_end,
   input  logic                          slot_end_after,
   input  logic                          slot_end_short,
+  input  logic                          slot_block,
+  input  logic                          slot_start,
   input  logic [8:0]                    slot_beat,
   input  logic [15:0]                   slot_line,
   input  logic                          slot_check,
@@ -93,7 +95,10 @@
   logic [8:0]              record_beat;
   logic [15:0]             record_line;
   logic                    record_mark;
-  logic [6:0]              previous_block;
+  logic [6:0]              stripe_block;
+  logic                    block_entered;
+  logic                    block_named;
+  logic                    record_block;
   logic                    record_first;
   logic                    record_check;
   logic                    record_on;
@@ -102,9 +107,6 @@
   logic                    record_end_after;
   logic                    record_end_short;
 
-  // A line mark goes with the stripe's first centre beat in each new 512-line
-  // block, whatever its beat, so that a line cut before its centre beat 0 and
-  // the line count's wrap at 65,536 each still give one.
   always_ff @(posedge mask_clk) begin
     record_flags <= source_flags;
     record_present <= source_present;
@@ -112,8 +114,7 @@
     record_total <= source_total;
     record_beat <= slot_beat;
     record_line <= slot_line;
-    record_mark <= slot_line[15:9] != (slot_first ? 7'd0 : previous_block);
-    previous_block <= slot_line[15:9];
+    record_mark <= mark_due;
     record_first <= slot_first;
     record_check <= slot_check;
     record_on <= compare_on;
@@ -134,6 +135,42 @@
     record_end_short <= slot_end_short;
   end
 
+  // Line marks
+  //
+  // The stripe's block count follows the block tokens, and every token after
+  // the centre start makes a mark, which leaves after the records of its slot.
+  // A stripe controller restarts at block 0 after any end, also after that of
+  // an earlier short stripe released behind this stripe, so block_named drops
+  // at every end, and the stripe's next centre beat then names its block again
+  // if the stripe is past block 0.
+  logic named_before;
+  logic mark_due;
+
+  assign named_before = block_named & ~(slot_end & ~slot_end_after);
+  assign mark_due = block_entered & ~named_before;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_block <= 1'b0;
+      block_entered <= 1'b0;
+      block_named <= 1'b0;
+    end else begin
+      record_block <= slot_block & ~slot_start;
+      if (slot_block) begin
+        block_entered <= ~slot_start;
+        block_named <= ~slot_start;
+      end else begin
+        block_named <= (named_before | (slot_valid & mark_due)) & ~(slot_end & slot_end_after);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (slot_block) begin
+      stripe_block <= slot_start ? 7'd0 : stripe_block + 7'd1;
+    end
+  end
+
   // Status state
   //
   // Losses of a cycle are added to the count in the next one, and lost_held
@@ -312,8 +349,15 @@
   end
 
   // Status state update
+  //
+  // A waiting mark's next state without the block token is kept as a net of its
+  // own. It lies on the queue's late take logic, which the token's term then
+  // joins at one gate.
   logic end_left_waiting;
   logic pop;
+  (* keep *) logic mark_kept;
+
+  assign mark_kept = before_mark_waiting & ~take_mark & ~end_after;
 
   assign end_left_waiting = before_end_waiting & ~take_end;
   assign pop = (queue_count != 5'd0) & (credits != 4'd0);
@@ -353,8 +397,8 @@
         end_compared <= new_compared & (before_end_compared | ~end_left_waiting);
         end_checked <= new_checked & (before_end_checked | ~end_left_waiting);
       end
-      mark_waiting <= before_mark_waiting & ~take_mark & ~end_after;
-      mark_block <= before_mark_block;
+      mark_waiting <= mark_kept | record_block;
+      mark_block <= record_block ? stripe_block : before_mark_block;
       stripe_number <= stripe_number + {15'd0, record_end};
       stripe_compared <= end_after | through_compared;
       stripe_checked <= end_after | through_checked;
--- a/rtl/pic_lane.sv
+++ b/rtl/pic_lane.sv
@@ -4,7 +4,7 @@
 // former presents one centre beat a cycle, the rule checkers erode and dilate it
 // in two stages beside the isolated-pixel checker, and the encoder masks, ranks
 // and queues the records in the next two. The comparator joins the reference bits in the mask stage. Tokens for
-// drops and stripe ends travel beside the centre beats so that order is kept.
+// drops, stripe ends and 512-line blocks travel beside the centre beats so that order is kept.
 
 module pic_lane #(
   parameter int RULE_CHECKERS = 5
@@ -106,6 +106,8 @@
   logic             window_end;
   logic             window_end_after;
   logic             window_end_short;
+  logic             window_block;
+  logic             window_block_start;
   logic [8:0][15:0] window_pixels;
   logic [8:0]       window_inside;
   logic             window_left_outside;
@@ -137,6 +139,8 @@
     .window_end           (window_end),
     .window_end_after     (window_end_after),
     .window_end_short     (window_end_short),
+    .window_block         (window_block),
+    .window_block_start   (window_block_start),
     .window_pixels        (window_pixels),
     .window_inside        (window_inside),
     .window_left_outside  (window_left_outside),
@@ -154,6 +158,8 @@
   logic        erosion_end;
   logic        erosion_end_after;
   logic        erosion_end_short;
+  logic        erosion_block;
+  logic        erosion_block_start;
   logic [7:0]  erosion_centre;
   logic [8:0]  erosion_beat;
   logic [15:0] erosion_line;
@@ -182,6 +188,8 @@
   logic        flag_end;
   logic        flag_end_after;
   logic        flag_end_short;
+  logic        flag_block;
+  logic        flag_block_start;
   logic [7:0]  flag_centre;
   logic [8:0]  flag_beat;
   logic [15:0] flag_line;
@@ -209,16 +217,20 @@
       erosion_valid <= 1'b0;
       erosion_drop <= 1'b0;
       erosion_end <= 1'b0;
+      erosion_block <= 1'b0;
       flag_valid <= 1'b0;
       flag_drop <= 1'b0;
       flag_end <= 1'b0;
+      flag_block <= 1'b0;
     end else begin
       erosion_valid <= window_valid;
       erosion_drop <= window_drop;
       erosion_end <= window_end;
+      erosion_block <= window_block;
       flag_valid <= erosion_valid;
       flag_drop <= erosion_drop;
       flag_end <= erosion_end;
+      flag_block <= erosion_block;
     end
   end
 
@@ -227,6 +239,8 @@
     erosion_end_short <= window_end_short;
     flag_end_after <= erosion_end_after;
     flag_end_short <= erosion_end_short;
+    erosion_block_start <= window_block_start;
+    flag_block_start <= erosion_block_start;
   end
 
   // Settings
@@ -328,6 +342,8 @@
     .slot_end       (flag_end),
     .slot_end_after (flag_end_after),
     .slot_end_short (flag_end_short),
+    .slot_block     (flag_block),
+    .slot_start     (flag_block_start),
     .slot_beat      (flag_beat),
     .slot_line      (flag_line),
     .slot_check     (flag_check),
--- a/rtl/pic_window_former.sv
+++ b/rtl/pic_window_former.sv
@@ -5,7 +5,9 @@
 // In the cycle after beat 511 it presents centre beat 511 by itself, with the
 // right context outside. A beat 0 that arrives before beat 511 abandons the
 // partial line and sends a drop token in place of its last centre, so that the
-// comparator discards that beat's reference bits.
+// comparator discards that beat's reference bits. A block token goes with the
+// window beat 0 of every line that starts the stripe's centre count or enters a
+// new 512-line block of it, so that the encoder can mark every block.
 
 module pic_window_former (
   input  logic             clk,
@@ -32,6 +34,8 @@
   output logic             window_end,
   output logic             window_end_after,
   output logic             window_end_short,
+  output logic             window_block,
+  output logic             window_block_start,
   output logic [8:0][15:0] window_pixels,
   output logic [8:0]       window_inside,
   output logic             window_left_outside,
@@ -156,10 +160,12 @@
       window_valid <= 1'b0;
       window_drop <= 1'b0;
       window_end <= 1'b0;
+      window_block <= 1'b0;
     end else begin
       window_valid <= centre_valid;
       window_drop <= drop;
       window_end <= end_delayed;
+      window_block <= beat_valid & beat_first & (beat_centre_start | (line_count[8:0] == 9'd511));
     end
   end
 
@@ -168,6 +174,7 @@
   always_ff @(posedge clk) begin
     window_end_after <= close_pending;
     window_end_short <= short_delayed;
+    window_block_start <= beat_centre_start;
   end
 
 endmodule
