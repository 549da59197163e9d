--- a/model/pic_model_pkg.sv
+++ b/model/pic_model_pkg.sv
@@ -88,6 +88,7 @@
     int checked;
     int end_number;
     line_status_e status;
+    int window_centre;
     int window_start_edge;
     int beats_done;
     bit compared[BEATS];
@@ -105,6 +106,7 @@
       tile_ready = 0;
       tile_uncertain = 0;
       comp_alive = 0;
+      window_centre = 0;
       checked = 1;
       end_number = 0;
       status = LINE_CHECKED;
@@ -155,15 +157,17 @@
     int ends_seen;
     int ends_made;
 
-    // suppression, one count per reading of the line rule
-    int suppress[3];
+    // suppression: lines still to be suppressed in the live stripe and in the
+    // flush, and the edge that ended the last flush
+    int live_suppress;
+    int flush_suppress;
     int marked_edge;
+    int flush_end_edge;
     beat_t beat_now;
 
     // results
     expected_record records[$];
     expected_dump dumps[$];
-    expected_record last_line[$];
     expected_record last_end;
     int last_end_edge;
 
@@ -198,8 +202,10 @@
       foreach (counter[i]) counter[i] = 0;
       ends_seen = 0;
       ends_made = 0;
-      foreach (suppress[i]) suppress[i] = 0;
+      live_suppress = 0;
+      flush_suppress = 0;
       marked_edge = -1;
+      flush_end_edge = -1;
       beat_now = '0;
       last_end = null;
       last_end_edge = 0;
@@ -392,10 +398,12 @@
 
     // Deframer
 
+    // A pixel beat that cuts a packet is a packet error of its own, also when
+    // the packet was refused at its header and is only being discarded
     function void pixel_beat(head_state state, beat_t b);
       if (state.parser_busy) begin
         state.parser_busy = 0;
-        if (!state.discarding) state.counter[3]++;
+        state.counter[3]++;
       end
       if (b.line && b.stripe) begin
         stripe_start(state, b.pixels);
@@ -427,6 +435,7 @@
         end
         end_stripe(state, edge_number - 1);
       end
+      state.live_suppress = 0;
       s = new();
       s.rule = state.staged_rule;
       s.x_offset = state.staged_x;
@@ -452,7 +461,8 @@
       state.live.rows[state.line_number % ROWS] = '0;
       if (previous_bad) mark_bad_line(state);
       centres = state.line_number >= 4;
-      state.live.status = line_event(state, state.flushing != null, centres);
+      if (centres && state.flushing != null) stop_flush(state);
+      state.live.status = line_event(state);
       if (centres) open_window_line(state, state.live, state.line_number - 4);
       data_beat(state, pixels, 0);
     endfunction
@@ -466,8 +476,11 @@
           state.counter[2]++;
           mark_bad_line(state);
           state.live.checked = 0;
-          if (state.line_number >= 4)
-            foreach (state.last_line[i]) state.last_line[i].optional = 1;
+        end
+        if (end_marker) begin
+          state.counter[2]++;
+          mark_bad_line(state);
+          end_stripe(state, edge_number);
         end
         return;
       end
@@ -486,19 +499,24 @@
       if (end_marker) end_stripe(state, edge_number);
     endfunction
 
-    // A line of the wrong length: its own centre line is reported or not,
-    // and the stripe can no longer claim every line checked.
+    // A line cut short by the next line, a stripe start or an early end
+    // marker: its own centre line is checked as its line start decided, up to
+    // the centre beat before the last beat received, and the stripe can no
+    // longer claim every line checked.
     function void cut_window_line(head_state state);
       state.live.checked = 0;
       if (state.line_number >= 4)
         finish_centre_line(state, state.live, state.line_number - 4, state.line_number, state.live.status,
-                           state.beat_count, 1);
+                           state.beat_count - 1, 0);
     endfunction
 
+    // A bad line suppresses the next 8 lines of its stripe, and the rest of a
+    // flush that runs while it is written
     function void mark_bad_line(head_state state);
       if (state.live != null) state.live.checked = 0;
       if (state.marked_edge == edge_number) return;
-      foreach (state.suppress[k]) state.suppress[k] = 8;
+      state.live_suppress = 8;
+      state.flush_suppress = 8;
       state.marked_edge = edge_number;
     endfunction
 
@@ -512,43 +530,75 @@
       return b.stripe && state.beat_count != BEATS - 1 ? 2 : 0;
     endfunction
 
-    // The 8 lines after a bad line can be counted three ways: every line
-    // start, every start but lines stored behind a flush, or only lines that
-    // centre one. Where the three disagree, the line's records are optional.
-    function line_status_e line_event(head_state state, bit behind_flush, bit centres);
-      int suppressed = 0;
-      for (int k = 0; k < 3; k++) begin
-        bit counted = (k == 0) || (k == 1 && !behind_flush) || (k == 2 && centres);
-        if (state.suppress[k] > 0) begin
-          suppressed++;
-          if (counted) state.suppress[k]--;
-        end
+    function line_status_e line_event(head_state state);
+      if (state.live_suppress == 0) return LINE_CHECKED;
+      state.live_suppress--;
+      return LINE_SUPPRESSED;
+    endfunction
+
+    function line_status_e flush_line_event(head_state state);
+      if (state.flush_suppress == 0) return LINE_CHECKED;
+      state.flush_suppress--;
+      return LINE_SUPPRESSED;
+    endfunction
+
+    // A line of the stripe's own centre that starts while the flush of the
+    // stripe before runs stops that flush: the flush line in progress is cut,
+    // no further flush line is processed, and the flushed stripe's end record
+    // goes out with both flags clear, ahead of any end that waited for it.
+    // The cut line gives the records of its centre beats up to the one before
+    // its last beat, exactly; only its line mark is left open.
+    function void stop_flush(head_state state);
+      stripe_state s = state.flushing;
+      if (s.beats_done > 0 && s.beats_done < BEATS) begin
+        bit mark = s.window_centre > 0 && s.window_centre % MARK_LINES == 0;
+        finish_centre_line(state, s, s.window_centre, s.lines - 1, s.status, s.beats_done - 1, mark);
       end
-      if (suppressed == 0) return LINE_CHECKED;
-      if (suppressed == 3) return LINE_SUPPRESSED;
-      return LINE_EITHER;
+      s.checked = 0;
+      begin
+        expected_record r = end_record(state, s.end_number, 0, 0);
+        emit_end(state, r);
+        state.last_end = r;
+        state.last_end_edge = edge_number;
+      end
+      state.flushing = null;
+      state.flush_end_edge = edge_number;
+      while (state.waiting_ends.size() > 0) emit_end(state, state.waiting_ends.pop_front());
+    endfunction
+
+    // Whether the pixel beat of this edge starts a centre line of the open
+    // stripe
+    function bit centre_start_now(head_state state);
+      beat_t b = state.beat_now;
+      return b.valid && !b.packet && b.line && !b.stripe && state.open && state.line_number + 1 >= 4;
     endfunction
 
+    // A stripe of 4 lines or more whose end comes while the flush of the
+    // stripe before still runs gets no flush and ends as a short one, without
+    // a framing error. A restart counts the flush's last beat as running.
     function void end_stripe(head_state state, int marker_edge);
       stripe_state s = state.live;
       int number = state.ends_seen & 16'hffff;
+      bit restart = marker_edge < edge_number;
+      bit busy = state.flushing != null || (restart && state.flush_end_edge == edge_number);
       state.open = 0;
       state.in_line = 0;
       state.counter[1]++;
       state.ends_seen++;
-      if (s.lines < 4) begin
+      if (s.lines < 4 || busy) begin
         expected_record r;
-        state.counter[2]++;
+        if (s.lines < 4) state.counter[2]++;
+        s.checked = 0;
         r = end_record(state, number, 0, 0);
         if (state.flushing != null) state.waiting_ends.push_back(r);
         else emit_end(state, r);
         return;
       end
-      if (state.flushing != null) problem($sformatf("head %0d: a flush starts before the last one ended", state.index));
       s.end_number = number;
       state.flushing = s;
       state.flush_edge = marker_edge;
-      if (marker_edge < edge_number) flush_tick(state);
+      state.flush_suppress = state.live_suppress;
+      if (restart) flush_tick(state);
     endfunction
 
     function int flush_centre(head_state state);
@@ -565,21 +615,22 @@
       if (s == null) return;
       index = edge_number - state.flush_edge - 1;
       if (index < 0) return;
+      if (centre_start_now(state)) return;
       line = index / BEATS + 1;
       c = index % BEATS;
       centre = s.lines - 5 + line;
-      // A flush line that starts with a line-length error is processed while
-      // the bad line or the one after it is live. After a cut it is one of the
-      // next 8 lines; beside a line that is still live it is not counted.
+      // A flush line that starts together with a line-length error of the live
+      // stripe is suppressed, as are the flush lines after it
       if (c == 0) begin
         case (length_error_now(state))
           1: begin
             mark_bad_line(state);
-            s.status = line_event(state, 0, 1);
+            s.status = flush_line_event(state);
           end
           2: s.status = LINE_SUPPRESSED;
-          default: s.status = line_event(state, 0, 1);
+          default: s.status = flush_line_event(state);
         endcase
+        s.window_centre = centre;
         open_window_line(state, s, centre);
       end
       window_beat(state, s, centre, c);
@@ -594,6 +645,7 @@
         state.last_end_edge = edge_number;
       end
       state.flushing = null;
+      state.flush_end_edge = edge_number;
       while (state.waiting_ends.size() > 0) emit_end(state, state.waiting_ends.pop_front());
     endfunction
 
@@ -726,8 +778,8 @@
       int made = 0;
       int per_beat[BEATS];
       int window_sum = 0;
-      state.last_line.delete();
-      if (centre > 0 && centre % MARK_LINES == 0) begin
+      // The lane makes a line mark with the line's centre beat 0
+      if (centre > 0 && centre % MARK_LINES == 0 && (beats > 0 || force_optional)) begin
         logic [31:0] value = {4'hf, 2'(state.index), 2'd1, 17'd0, 7'(centre / MARK_LINES)};
         expected_record r = new(KIND_MARK, value, edge_number);
         r.optional = force_optional;
@@ -795,7 +847,6 @@
       r.optional = optional;
       r.centre_line = centre;
       state.records.push_back(r);
-      state.last_line.push_back(r);
       state.made_by_class[class_code]++;
     endfunction
 
