--- a/tb/pic_check_pkg.sv
+++ b/tb/pic_check_pkg.sv
@@ -22,7 +22,7 @@
     int lost_skipped;
     int optional_skipped;
     bit lost_saturated;
-    int mark_value;
+    int mark_block;
     int last_transfer_edge;
     int counter_records;
     int by_class[16];
@@ -66,7 +66,7 @@
       lost_skipped = 0;
       optional_skipped = 0;
       lost_saturated = 0;
-      mark_value = 0;
+      mark_block = 0;
       last_transfer_edge = -1000000;
       counter_records = 0;
       foreach (by_class[i]) by_class[i] = 0;
@@ -110,7 +110,7 @@
       lost_skipped = 0;
       optional_skipped = 0;
       lost_saturated = 0;
-      mark_value = 0;
+      mark_block = 0;
       ends_counted = 0;
       ends_merged = 0;
       last_end_number = -1;
@@ -297,11 +297,14 @@
         b.ends_counted += r[18:16];
         b.ends_merged += merged;
         if (merged > b.most_merged) b.most_merged = merged;
-        b.mark_value = 0;
+        b.mark_block = 0;
       end else if (is_status && kind == 1) begin
-        b.mark_value = r[6:0];
+        // A mark names its block modulo 128. As a stripe controller does, we
+        // take the first block from the current one on that fits, so that a
+        // stripe of more than 65,536 lines is placed whole.
+        b.mark_block += (int'(r[6:0]) - b.mark_block) & 127;
       end else if (!is_status) begin
-        int full_line = 512 * b.mark_value + r[25:17];
+        int full_line = 512 * b.mark_block + r[25:17];
         if (full_line != list[found].centre_line)
           fail($sformatf("head %0d: record %s rebuilt to line %0d, made for line %0d", b.head, describe(r),
                          full_line, list[found].centre_line));
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -2526,6 +2526,177 @@
     wait_quiet();
   endtask
 
+  // Line marks
+
+  // A stripe on head h in segments: line y has the beats of the last segment
+  // that starts at or before it. Only whole lines are checked, since every
+  // shorter one suppresses the next 8, but every line gives its centre beats.
+  function automatic void segment_stripe(int h, stripe_pattern p, int lines, int from[$], int beats[$]);
+    int segment = 0;
+    for (int y = 0; y < lines; y++) begin
+      while (segment + 1 < from.size() && y >= from[segment + 1]) segment++;
+      driver[h].line(p, y, y == 0, y == lines - 1, 0, 3, beats[segment]);
+    end
+  endfunction
+
+  // Edges from the first beat of such a stripe to beat 0 of line y
+  function automatic int segment_edges(int y, int from[$], int beats[$]);
+    int edges = 0;
+    for (int i = 0; i < from.size() && from[i] < y; i++) begin
+      int last = i + 1 < from.size() && from[i + 1] < y ? from[i + 1] : y;
+      edges += (last - from[i]) * beats[i];
+    end
+    return edges;
+  endfunction
+
+  // Lone pixels on lines first to last, at x on even lines and x + 1,600 on
+  // odd ones, so that each one is an isolated pixel of its own
+  function automatic void lone_column(stripe_pattern p, int first, int last, int x);
+    for (int y = first; y <= last; y++) p.draw(y % 2 == 0 ? x : x + 1600, y);
+  endfunction
+
+  // Stripes of more than 65,536 lines, where the lane's count of centre lines
+  // wraps and the mark of centre line 65,536 has value 0. Whole lines around
+  // the boundaries carry lone pixels, so that records of centre lines on both
+  // sides are placed. No checker is on and no tile is ready, so every record
+  // is an isolated pixel.
+  task automatic test_mark_wrap();
+    stripe_pattern p[HEADS];
+    int start;
+    int from[$];
+    int beats[$];
+    max_edges = 200000;
+    model.dense_allowed = 1;
+    foreach (p[h]) p[h] = new(null, 0, 0);
+    start = edge_number + 20;
+    foreach (driver[h]) driver[h].hold_until(start);
+
+    // head 0: 66,136 lines of two beats, whole from line 65,524 to 65,548,
+    // and the mark of centre line 66,048 with value 1
+    lone_column(p[0], 65526, 65548, 803);
+    p[0].draw(3, 65545);
+    segment_stripe(0, p[0], 66136, '{0, 65524, 65549}, '{2, BEATS, 2});
+
+    // head 1: centre line 65,536 gives no centre beat, so its block's mark
+    // comes with centre line 65,537. The flush gives the mark of 66,048.
+    lone_column(p[1], 65530, 65553, 1203);
+    lone_column(p[1], 66040, 66049, 1203);
+    segment_stripe(1, p[1], 66050, '{0, 65528, 65540, 65541, 65554, 66038},
+                   '{2, BEATS, 1, BEATS, 2, BEATS});
+
+    // head 2: one-beat lines up to line 40,000, whose first centre beat is
+    // in block 78. Noise on whole lines with the link held makes the mark of
+    // centre line 65,024 wait until the one of 65,536 replaces it. The link
+    // is released after that, and the stall falls on the other heads' lines
+    // of two beats, which bring a few marks only.
+    board.board[2].lossy = 1;
+    from = '{0, 40000, 65000, 65031, 65541};
+    beats = '{1, 2, BEATS, 2, BEATS};
+    p[2].add_noise(70, 65010, 65028);
+    p[2].noise_seed = rng.next();
+    lone_column(p[2], 65541, 65560, 403);
+    segment_stripe(2, p[2], 65561, from, beats);
+    ready.stall(start + segment_edges(65010, from, beats), start + segment_edges(65544, from, beats));
+
+    // head 3: the flush of a 65,540-line stripe gives the mark of value 0,
+    // and the next stripe follows at once from block 0
+    begin
+      stripe_pattern next = new(null, 0, 0);
+      lone_column(p[3], 65530, 65539, 2003);
+      lone_column(next, 0, 13, 2003);
+      segment_stripe(3, p[3], 65540, '{0, 65528}, '{2, BEATS});
+      driver[3].stripe(next, 14);
+    end
+    wait_idle();
+  endtask
+
+  // Block boundaries at cut lines of a live stripe. Centre line 512m gives no
+  // centre beat when its line is cut after one beat, or only beat 0 when cut
+  // after two, and a run of one-beat lines can hide a whole block. The lines
+  // after each cut are suppressed, and the records after them must still be
+  // placed in the new block.
+  task automatic test_mark_cut();
+    stripe_pattern p[HEADS];
+    foreach (p[h]) p[h] = new(null, 0, 0);
+
+    // head 0: line 516 is cut after one beat while centre line 512 is
+    // processed. The first record is 0xa0146408, of centre line 522, which
+    // only the mark that comes with centre line 513 places.
+    for (int y = 518; y <= 531; y += 2) p[0].draw(803, y);
+    segment_stripe(0, p[0], 532, '{0, 504, 516, 517}, '{2, BEATS, 1, BEATS});
+
+    // head 1: centre line 1,024 cut after one beat, the line before it whole
+    lone_column(p[1], 1018, 1045, 803);
+    segment_stripe(1, p[1], 1046, '{0, 1016, 1028, 1029}, '{2, BEATS, 1, BEATS});
+
+    // head 2: centre line 1,536 cut after two beats gives beat 0, with its
+    // record and mark, and no beat 1
+    lone_column(p[2], 1530, 1557, 803);
+    p[2].draw(3, 1536);
+    p[2].draw(11, 1536);
+    segment_stripe(2, p[2], 1558, '{0, 1528, 1540, 1541}, '{2, BEATS, 2, BEATS});
+
+    // head 3: centre lines 1,400 to 2,099 give no centre beat, so the next
+    // mark skips block 3 and has value 4
+    lone_column(p[3], 2106, 2125, 803);
+    segment_stripe(3, p[3], 2126, '{0, 1404, 2104}, '{2, 1, BEATS});
+    wait_idle();
+    while (!model.flush_idle()) @(posedge clk);
+
+    // head 0 makes records for the even centre lines from 522 to 530, one
+    // line mark and one stripe end
+    if (model.head[0].made_by_class[10] != 5 || model.head[0].made_by_class[15] != 2)
+      note_failure($sformatf("head 0: %0d isolated-pixel and %0d status records made, expected 5 and 2",
+                             model.head[0].made_by_class[10], model.head[0].made_by_class[15]));
+  endtask
+
+  // A stripe of the given lines, of two beats up to 12 lines before its end
+  // and whole after, and a stripe of 19 lines after it whose fifth line starts
+  // `at` edges after the end marker, stopping the flush. With hidden set, the
+  // first stripe's last line but one and the second's line 4 are cut after
+  // one beat. Centre line 512 has lone pixels in beats 0, 1, 2, 97 and 98,
+  // and every line from 505 on has one.
+  function automatic void stopped_flush(int h, int lines, int opening[4], int at, bit hidden = 0);
+    stripe_pattern earlier = new(null, 0, 0);
+    stripe_pattern later = new(null, 0, 0);
+    length_queue_t length = stripe_lengths(19, opening);
+    int centre_pixels[5] = '{3, 11, 19, 779, 787};
+    lone_column(earlier, 505, lines - 1, 803);
+    foreach (centre_pixels[i]) earlier.draw(centre_pixels[i], 512);
+    if (hidden) segment_stripe(h, earlier, lines, '{0, lines - 14, lines - 2, lines - 1}, '{2, BEATS, 1, BEATS});
+    else segment_stripe(h, earlier, lines, '{0, lines - 12}, '{2, BEATS});
+    driver[h].save_end();
+    if (hidden) length[4] = 1;
+    lone_column(later, 9, 18, 1203);
+    send_stripe(h, later, length, 4, at, 1);
+  endfunction
+
+  // Flushes stopped at a block boundary. Cut lines of the next stripe that
+  // come during a flush suppress its later flush lines, so only flush line 1
+  // is checked, or flush line 2 when the next stripe's line 0 is whole.
+  task automatic test_mark_stop();
+    int beats_one[4] = '{1, 1, 1, 1};
+    int whole_first[4] = '{BEATS, 1, 1, 1};
+
+    // heads 0 and 1: flush line 2, on centre line 512, stopped after one
+    // beat (no centre beat, no mark) and after two (centre beat 0 and its
+    // mark, but no record, since the line is suppressed); head 2: flush line
+    // 1, on centre line 512, after 99 beats, with records up to beat 97
+    stopped_flush(0, 515, beats_one, 514);
+    stopped_flush(1, 515, beats_one, 515);
+    stopped_flush(2, 516, beats_one, 100);
+
+    // head 3: centre line 512 gives no beat, and the mark comes with centre
+    // line 513. The next stripe's first centre line is cut after one beat,
+    // so its first centre beat, on centre line 1, brings no mark.
+    stopped_flush(3, 518, beats_one, 300, 1);
+
+    // head 1: flush line 2 after three beats, checked, with the records of
+    // beats 0 and 1
+    stopped_flush(1, 515, whole_first, 516);
+    wait_idle();
+  endtask
+
   // Summary
 
   task automatic report();
@@ -2597,6 +2768,9 @@
       "dump_edge": test_dump_edge();
       "dump_full": test_dump_full();
       "dump_reset": test_dump_reset();
+      "mark_wrap": test_mark_wrap();
+      "mark_cut": test_mark_cut();
+      "mark_stop": test_mark_stop();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
