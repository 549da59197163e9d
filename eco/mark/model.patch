--- a/model/pic_model_pkg.sv
+++ b/model/pic_model_pkg.sv
@@ -97,6 +97,7 @@
     line_status_e status;
     int window_centre;
     int window_start_edge;
+    int mark_block;
     int beats_done;
     bit compared[BEATS];
     bit comp_on[BEATS];
@@ -114,6 +115,7 @@
       tile_uncertain = 0;
       comp_alive = 0;
       window_centre = 0;
+      mark_block = 0;
       checked = 1;
       end_number = 0;
       status = LINE_CHECKED;
@@ -563,13 +565,11 @@
     // no further flush line is processed, and the flushed stripe's end record
     // goes out with both flags clear, ahead of any end that waited for it.
     // The cut line gives the records of its centre beats up to the one before
-    // its last beat, exactly; only its line mark is left open.
+    // its last beat, and its line mark with the first of them, exactly.
     function void stop_flush(head_state state);
       stripe_state s = state.flushing;
-      if (s.beats_done > 0 && s.beats_done < BEATS) begin
-        bit mark = s.window_centre > 0 && s.window_centre % MARK_LINES == 0;
-        finish_centre_line(state, s, s.window_centre, s.lines - 1, s.status, s.beats_done - 1, mark);
-      end
+      if (s.beats_done > 0 && s.beats_done < BEATS)
+        finish_centre_line(state, s, s.window_centre, s.lines - 1, s.status, s.beats_done - 1, 0);
       s.checked = 0;
       begin
         expected_record r = end_record(state, s.end_number, 0, 0);
@@ -794,14 +794,17 @@
       int made = 0;
       int per_beat[BEATS];
       int window_sum = 0;
-      // The lane makes a line mark with the line's centre beat 0
-      if (centre > 0 && centre % MARK_LINES == 0 && (beats > 0 || force_optional)) begin
+      // A line mark goes with the stripe's first centre beat in each new
+      // 512-line block. Every centre line starts at beat 0, so that is beat 0
+      // of the first line in the block that gives a centre beat at all.
+      if (centre / MARK_LINES != s.mark_block && (beats > 0 || force_optional)) begin
         logic [31:0] value = {4'hf, 2'(state.index), 2'd1, 17'd0, 7'(centre / MARK_LINES)};
         expected_record r = new(KIND_MARK, value, edge_number);
         r.optional = force_optional;
         r.centre_line = centre;
         state.records.push_back(r);
         state.made_by_class[15]++;
+        s.mark_block = centre / MARK_LINES;
       end
       if (status == LINE_SUPPRESSED) begin
         s.checked = 0;
