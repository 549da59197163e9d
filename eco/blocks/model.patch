--- a/model/pic_model_pkg.sv
+++ b/model/pic_model_pkg.sv
@@ -97,7 +97,10 @@
     line_status_e status;
     int window_centre;
     int window_start_edge;
-    int mark_block;
+    int number;
+    bit marked;
+    int count_block;
+    int mark_shift;
     int beats_done;
     bit compared[BEATS];
     bit comp_on[BEATS];
@@ -115,7 +118,10 @@
       tile_uncertain = 0;
       comp_alive = 0;
       window_centre = 0;
-      mark_block = 0;
+      number = 0;
+      marked = 0;
+      count_block = 0;
+      mark_shift = 0;
       checked = 1;
       end_number = 0;
       status = LINE_CHECKED;
@@ -141,10 +147,16 @@
     bit in_line;
     bit overlong;
 
-    // flush
+    // flush, and the short stripes' ends that wait behind it. The first
+    // releasable ends leave one a cycle from release_from on.
     stripe_state flushing;
     int flush_edge;
     expected_record waiting_ends[$];
+    int releasable;
+    int release_from;
+    int last_release_edge;
+    expected_record remark;
+    stripe_state remark_stripe;
 
     // packet parser
     bit parser_busy;
@@ -199,6 +211,11 @@
       overlong = 0;
       flushing = null;
       flush_edge = 0;
+      releasable = 0;
+      release_from = 0;
+      last_release_edge = -1000;
+      remark = null;
+      remark_stripe = null;
       parser_busy = 0;
       discarding = 0;
       opcode = 0;
@@ -342,6 +359,7 @@
         if (started) begin
           for (int h = 0; h < HEADS; h++) head[h].beat_now = beats[h];
           for (int h = 0; h < HEADS; h++) flush_tick(head[h]);
+          for (int h = 0; h < HEADS; h++) release_tick(head[h]);
           keep_counters();
           for (int h = 0; h < HEADS; h++)
             if (beats[h].valid && !beats[h].packet) pixel_beat(head[h], beats[h]);
@@ -449,12 +467,15 @@
           state.counter[2]++;
           cut_window_line(state);
           state.live.lines = state.line_number;
+          // the lane has counted the cut line, so the flush lines mark one on
+          state.live.mark_shift = 1;
           mark_bad_line(state);
         end
         end_stripe(state, edge_number - 1);
       end
       state.live_suppress = 0;
       s = new();
+      s.number = state.ends_seen & 16'hffff;
       s.rule = state.staged_rule;
       s.x_offset = state.staged_x;
       s.y_offset = state.staged_y;
@@ -481,7 +502,10 @@
       centres = state.line_number >= 4;
       if (centres && state.flushing != null) stop_flush(state);
       state.live.status = line_event(state);
-      if (centres) open_window_line(state, state.live, state.line_number - 4);
+      if (centres) begin
+        open_window_line(state, state.live, state.line_number - 4);
+        line_mark(state, state.live, state.line_number - 4);
+      end
       data_beat(state, pixels, 0);
     endfunction
 
@@ -565,7 +589,7 @@
     // no further flush line is processed, and the flushed stripe's end record
     // goes out with both flags clear, ahead of any end that waited for it.
     // The cut line gives the records of its centre beats up to the one before
-    // its last beat, and its line mark with the first of them, exactly.
+    // its last beat, exactly.
     function void stop_flush(head_state state);
       stripe_state s = state.flushing;
       if (s.beats_done > 0 && s.beats_done < BEATS)
@@ -579,7 +603,7 @@
       end
       state.flushing = null;
       state.flush_end_edge = edge_number;
-      while (state.waiting_ends.size() > 0) emit_end(state, state.waiting_ends.pop_front());
+      release_after_flush(state);
     endfunction
 
     // Whether the pixel beat of this edge starts a centre line of the open
@@ -606,8 +630,14 @@
         if (s.lines < 4) state.counter[2]++;
         s.checked = 0;
         r = end_record(state, number, 0, 0);
-        if (state.flushing != null) state.waiting_ends.push_back(r);
-        else emit_end(state, r);
+        if (state.flushing != null) begin
+          state.waiting_ends.push_back(r);
+        end else if (state.waiting_ends.size() > 0) begin
+          state.waiting_ends.push_back(r);
+          state.releasable++;
+        end else begin
+          emit_end(state, r);
+        end
         return;
       end
       s.end_number = number;
@@ -648,6 +678,7 @@
         endcase
         s.window_centre = centre;
         open_window_line(state, s, centre);
+        line_mark(state, s, centre + s.mark_shift);
       end
       window_beat(state, s, centre, c);
       if (c != BEATS - 1) return;
@@ -662,7 +693,80 @@
       end
       state.flushing = null;
       state.flush_end_edge = edge_number;
-      while (state.waiting_ends.size() > 0) emit_end(state, state.waiting_ends.pop_front());
+      release_after_flush(state);
+    endfunction
+
+    // The ends that waited behind a flush leave one a cycle from the edge after
+    // it ends or is stopped. A short stripe that ends while they leave, with
+    // no flush running, joins them, so that the ends stay in stripe order.
+    function void release_after_flush(head_state state);
+      state.releasable = state.waiting_ends.size();
+      state.release_from = edge_number + 1;
+    endfunction
+
+    // After each released end the live stripe's current block is marked again,
+    // if that stripe has made a mark, so that its later records follow a mark
+    // of their block. The mark goes with the stripe's next centre beat, so a
+    // block mark or an end that comes first takes its place. While more ends
+    // follow, a waiting mark may be cleared by the next one, so only the mark
+    // after the last end must arrive.
+    function void release_tick(head_state state);
+      expected_record r;
+      if (state.releasable == 0 || edge_number < state.release_from) return;
+      r = state.waiting_ends.pop_front();
+      state.releasable--;
+      emit_end(state, r);
+      state.last_release_edge = edge_number;
+      begin
+        stripe_state current = state.flushing != null ? state.flushing : (state.open ? state.live : null);
+        if (current != null && current.marked) begin
+          state.remark = mark_record(state, current.count_block, state.releasable > 0);
+          state.remark_stripe = current;
+        end
+      end
+    endfunction
+
+    // The mark made again is due with this window beat of stripe s, or is
+    // no longer due
+    function void settle_remark(head_state state, stripe_state s, bit taken_over);
+      if (state.remark == null || (s != null && s != state.remark_stripe)) return;
+      if (taken_over) state.remark.optional = 1;
+      state.remark = null;
+      state.remark_stripe = null;
+    endfunction
+
+    function expected_record mark_record(head_state state, int block, bit optional);
+      expected_record r = new(KIND_MARK, {4'hf, 2'(state.index), 2'd1, 17'd0, 7'(block)}, edge_number);
+      r.optional = optional;
+      r.centre_line = MARK_LINES * block;
+      state.records.push_back(r);
+      state.made_by_class[15]++;
+      return r;
+    endfunction
+
+    // A line mark comes with window beat 0 of the first centre line of every
+    // block after block 0, whether or not the line gives a centre beat, and
+    // takes the place of a mark still due after a released end. One made while
+    // ends are being released may be cleared by the next end. An end released
+    // in the same cycle may go either side of it, so the mark may also come
+    // ahead of that end, and is then made again after it.
+    function void line_mark(head_state state, stripe_state s, int centre);
+      expected_record r;
+      int block = centre / MARK_LINES;
+      s.count_block = block;
+      if (centre == 0 || centre % MARK_LINES != 0) return;
+      s.marked = 1;
+      r = mark_record(state, block, state.releasable > 0);
+      settle_remark(state, s, 1);
+      if (state.last_release_edge != edge_number) return;
+      for (int i = state.records.size() - 2; i >= 0 && state.records[i].made_edge == edge_number; i--)
+        if (state.records[i].kind == KIND_END) begin
+          expected_record ahead = new(KIND_MARK, r.value, edge_number);
+          ahead.optional = 1;
+          ahead.centre_line = centre;
+          state.records.insert(i, ahead);
+          break;
+        end
     endfunction
 
     function expected_record end_record(head_state state, int number, int comp, int checked);
@@ -678,7 +782,9 @@
       return r;
     endfunction
 
+    // An end clears a line mark that is still due
     function void emit_end(head_state state, expected_record r);
+      settle_remark(state, null, 1);
       r.made_edge = edge_number;
       state.records.push_back(r);
       state.ends_made++;
@@ -719,6 +825,7 @@
     endfunction
 
     function void window_beat(head_state state, stripe_state s, int centre, int c);
+      if (c > 0) settle_remark(state, s, 0);
       s.compared[c] = 1;
       s.comp_on[c] = (s.tile_ready || s.tile_uncertain) && s.comp_alive;
       s.beats_done = c + 1;
@@ -794,18 +901,6 @@
       int made = 0;
       int per_beat[BEATS];
       int window_sum = 0;
-      // A line mark goes with the stripe's first centre beat in each new
-      // 512-line block. Every centre line starts at beat 0, so that is beat 0
-      // of the first line in the block that gives a centre beat at all.
-      if (centre / MARK_LINES != s.mark_block && (beats > 0 || force_optional)) begin
-        logic [31:0] value = {4'hf, 2'(state.index), 2'd1, 17'd0, 7'(centre / MARK_LINES)};
-        expected_record r = new(KIND_MARK, value, edge_number);
-        r.optional = force_optional;
-        r.centre_line = centre;
-        state.records.push_back(r);
-        state.made_by_class[15]++;
-        s.mark_block = centre / MARK_LINES;
-      end
       if (status == LINE_SUPPRESSED) begin
         s.checked = 0;
         return;
@@ -833,19 +928,19 @@
         per_beat[c] = 0;
         for (int k = 0; k < CHECKERS; k++)
           if (flags[k][8*c +: 8] != 0) begin
-            add_defect(state, k, centre, c, flags[k][8*c +: 8], optional);
+            add_defect(state, s, k, centre, c, flags[k][8*c +: 8], optional);
             per_beat[c]++;
           end
         if (missing[8*c +: 8] != 0) begin
-          add_defect(state, 8, centre, c, missing[8*c +: 8], optional || s.tile_uncertain);
+          add_defect(state, s, 8, centre, c, missing[8*c +: 8], optional || s.tile_uncertain);
           per_beat[c]++;
         end
         if (extra[8*c +: 8] != 0) begin
-          add_defect(state, 9, centre, c, extra[8*c +: 8], optional || s.tile_uncertain);
+          add_defect(state, s, 9, centre, c, extra[8*c +: 8], optional || s.tile_uncertain);
           per_beat[c]++;
         end
         if (isolated[8*c +: 8] != 0) begin
-          add_defect(state, 10, centre, c, isolated[8*c +: 8], optional);
+          add_defect(state, s, 10, centre, c, isolated[8*c +: 8], optional);
           per_beat[c]++;
         end
         made += per_beat[c];
@@ -860,11 +955,13 @@
         problem($sformatf("head %0d centre line %0d makes %0d records", state.index, centre, made));
     endfunction
 
-    function void add_defect(head_state state, int class_code, int centre, int c, logic [7:0] pixels, bit optional);
+    function void add_defect(head_state state, stripe_state s, int class_code, int centre, int c, logic [7:0] pixels,
+                             bit optional);
       logic [31:0] value = {4'(class_code), 2'(state.index), 9'(centre % MARK_LINES), 9'(c), pixels};
       expected_record r = new(KIND_DEFECT, value, edge_number);
       r.optional = optional;
       r.centre_line = centre;
+      r.stripe_number = s.number;
       state.records.push_back(r);
       state.made_by_class[class_code]++;
     endfunction
