diff -ruN a/rtl/pic_encoder.sv b/rtl/pic_encoder.sv
--- a/rtl/pic_encoder.sv
+++ b/rtl/pic_encoder.sv
@@ -76,6 +76,13 @@
       source_rank[s] = source_total[2:0];
       source_total = source_total + {3'd0, source_present[s]};
     end
+
+    // The spare class comes from a register, so its count enters first, ahead of the rule checkers' late ones. The
+    // ranks stay in class order.
+    source_total = {3'd0, source_present[SOURCES - 1]};
+    for (int s = 0; s < SOURCES - 1; s++) begin
+      source_total = source_total + {3'd0, source_present[s]};
+    end
   end
 
   // Mask stage registers
diff -ruN a/rtl/pic_isolation_checker.sv b/rtl/pic_isolation_checker.sv
--- a/rtl/pic_isolation_checker.sv
+++ b/rtl/pic_isolation_checker.sv
@@ -0,0 +1,61 @@
+// Isolated-pixel checker
+//
+// A centre pixel is isolated when all eight of its neighbours differ from it,
+// which finds a set pixel among clear ones and a clear pixel among set ones.
+// A neighbour outside the line or the stripe counts as equal to the pixel, so
+// a pixel on an edge is never flagged. The flags are formed from the window
+// stage and wait one stage, so that they reach the encoder with the rule
+// checkers' flags of the same beat.
+
+module pic_isolation_checker (
+  input  logic             erosion_clk,
+  input  logic             flag_clk,
+
+  input  logic [8:0][15:0] window_pixels,
+  input  logic [8:0]       window_inside,
+  input  logic             window_left_outside,
+  input  logic             window_right_outside,
+
+  output logic [7:0]       flags
+);
+
+  logic [9:0] later;
+  logic [9:0] centre;
+  logic [9:0] earlier;
+  logic [9:0] column_set;
+  logic [9:0] column_clear;
+  logic [7:0] set_near;
+  logic [7:0] clear_near;
+  logic [7:0] isolated;
+  logic [7:0] at_edge;
+  logic [7:0] isolated_flags;
+
+  // Centre pixels with one column either side
+  assign later = window_pixels[3][12:3];
+  assign centre = window_pixels[4][12:3];
+  assign earlier = window_pixels[5][12:3];
+
+  // Neighbours
+  assign column_set = later | earlier;
+  assign column_clear = ~(later & earlier);
+
+  always_comb begin
+    for (int pixel = 0; pixel < 8; pixel++) begin
+      set_near[pixel] = (|column_set[pixel +: 3]) | centre[pixel] | centre[pixel + 2];
+      clear_near[pixel] = (|column_clear[pixel +: 3]) | ~centre[pixel] | ~centre[pixel + 2];
+      isolated[pixel] = centre[pixel + 1] ? ~set_near[pixel] : ~clear_near[pixel];
+    end
+  end
+
+  // Edges
+  assign at_edge = {window_right_outside, 6'd0, window_left_outside} | {8{~window_inside[3] | ~window_inside[5]}};
+
+  always_ff @(posedge erosion_clk) begin
+    isolated_flags <= isolated & ~at_edge;
+  end
+
+  always_ff @(posedge flag_clk) begin
+    flags <= isolated_flags;
+  end
+
+endmodule
diff -ruN a/rtl/pic_lane.sv b/rtl/pic_lane.sv
--- a/rtl/pic_lane.sv
+++ b/rtl/pic_lane.sv
@@ -2,8 +2,8 @@
 //
 // Every input is registered at the lane's edge before any logic. The window
 // former presents one centre beat a cycle, the rule checkers erode and dilate it
-// in two stages, and the encoder masks, ranks and queues the records in the next
-// two. The comparator joins the reference bits in the mask stage. Tokens for
+// in two stages beside the isolated-pixel checker, and the encoder masks, ranks
+// and queues the records in the next two. The comparator joins the reference bits in the mask stage. Tokens for
 // drops and stripe ends travel beside the centre beats so that order is kept.
 
 module pic_lane #(
@@ -275,6 +275,19 @@
     );
   end
 
+  // Isolated pixels
+  logic [7:0] isolated_flags;
+
+  pic_isolation_checker isolation_checker (
+    .erosion_clk          (erosion_clk),
+    .flag_clk             (flag_clk),
+    .window_pixels        (window_pixels),
+    .window_inside        (window_inside),
+    .window_left_outside  (window_left_outside),
+    .window_right_outside (window_right_outside),
+    .flags                (isolated_flags)
+  );
+
   // Comparator
   logic       compare_on;
   logic [7:0] missing;
@@ -324,7 +337,7 @@
     .compare_on     (compare_on),
     .missing        (missing),
     .extra          (extra),
-    .spare          (8'h00),
+    .spare          (isolated_flags),
     .credit         (credit),
     .rec_valid      (rec_valid),
     .rec_data       (rec_data)
