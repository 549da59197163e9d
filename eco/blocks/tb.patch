--- a/tb/pic_check_pkg.sv
+++ b/tb/pic_check_pkg.sv
@@ -248,9 +248,14 @@
               break;
             end
             if (b.lossy) continue;
-            // two ends made within a few cycles may merge while the first waits
-            if (i + 1 < list.size() && list[i + 1].kind == KIND_END && list[i + 1].made_edge - e.made_edge <= 16)
-              continue;
+            // two ends made within a few cycles may merge while the first waits,
+            // and a line mark made between them is then cleared
+            begin
+              int next = i + 1;
+              while (next < list.size() && list[next].optional) next++;
+              if (next < list.size() && list[next].kind == KIND_END && list[next].made_edge - e.made_edge <= 16)
+                continue;
+            end
           end else begin
             if (e.optional) continue;
             if (b.lossy) continue;
@@ -304,7 +309,13 @@
         // stripe of more than 65,536 lines is placed whole.
         b.mark_block += (int'(r[6:0]) - b.mark_block) & 127;
       end else if (!is_status) begin
+        // The stripe after the last stripe end taken, and the line from the
+        // last line mark since then
+        int stripe = (b.last_end_number + 1) & 16'hffff;
         int full_line = 512 * b.mark_block + r[25:17];
+        if (stripe != list[found].stripe_number)
+          fail($sformatf("head %0d: record %s placed in stripe %0d, made in stripe %0d", b.head, describe(r), stripe,
+                         list[found].stripe_number));
         if (full_line != list[found].centre_line)
           fail($sformatf("head %0d: record %s rebuilt to line %0d, made for line %0d", b.head, describe(r),
                          full_line, list[found].centre_line));
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -2577,18 +2577,19 @@
     p[0].draw(3, 65545);
     segment_stripe(0, p[0], 66136, '{0, 65524, 65549}, '{2, BEATS, 2});
 
-    // head 1: centre line 65,536 gives no centre beat, so its block's mark
-    // comes with centre line 65,537. The flush gives the mark of 66,048.
+    // head 1: centre line 65,536 gives no centre beat, and its block's mark
+    // comes with its window beat 0 all the same. The flush gives the mark of
+    // 66,048.
     lone_column(p[1], 65530, 65553, 1203);
     lone_column(p[1], 66040, 66049, 1203);
     segment_stripe(1, p[1], 66050, '{0, 65528, 65540, 65541, 65554, 66038},
                    '{2, BEATS, 1, BEATS, 2, BEATS});
 
-    // head 2: one-beat lines up to line 40,000, whose first centre beat is
-    // in block 78. Noise on whole lines with the link held makes the mark of
-    // centre line 65,024 wait until the one of 65,536 replaces it. The link
-    // is released after that, and the stall falls on the other heads' lines
-    // of two beats, which bring a few marks only.
+    // head 2: one-beat lines up to line 40,000, which mark blocks 1 to 77
+    // without a centre beat. Noise on whole lines with the link held makes
+    // the mark of centre line 65,024 wait until the one of 65,536 replaces
+    // it. The link is released after that, and the stall falls on the other
+    // heads' lines of two beats, which bring a few marks only.
     board.board[2].lossy = 1;
     from = '{0, 40000, 65000, 65031, 65541};
     beats = '{1, 2, BEATS, 2, BEATS};
@@ -2612,7 +2613,7 @@
 
   // Block boundaries at cut lines of a live stripe. Centre line 512m gives no
   // centre beat when its line is cut after one beat, or only beat 0 when cut
-  // after two, and a run of one-beat lines can hide a whole block. The lines
+  // after two, and a run of one-beat lines can cover a whole block. The lines
   // after each cut are suppressed, and the records after them must still be
   // placed in the new block.
   task automatic test_mark_cut();
@@ -2621,7 +2622,7 @@
 
     // head 0: line 516 is cut after one beat while centre line 512 is
     // processed. The first record is 0xa0146408, of centre line 522, which
-    // only the mark that comes with centre line 513 places.
+    // only the mark of block 1 places.
     for (int y = 518; y <= 531; y += 2) p[0].draw(803, y);
     segment_stripe(0, p[0], 532, '{0, 504, 516, 517}, '{2, BEATS, 1, BEATS});
 
@@ -2636,8 +2637,8 @@
     p[2].draw(11, 1536);
     segment_stripe(2, p[2], 1558, '{0, 1528, 1540, 1541}, '{2, BEATS, 2, BEATS});
 
-    // head 3: centre lines 1,400 to 2,099 give no centre beat, so the next
-    // mark skips block 3 and has value 4
+    // head 3: centre lines 1,400 to 2,099 give no centre beat, and blocks 3
+    // and 4 still have their marks
     lone_column(p[3], 2106, 2125, 803);
     segment_stripe(3, p[3], 2126, '{0, 1404, 2104}, '{2, 1, BEATS});
     wait_idle();
@@ -2679,16 +2680,16 @@
     int whole_first[4] = '{BEATS, 1, 1, 1};
 
     // heads 0 and 1: flush line 2, on centre line 512, stopped after one
-    // beat (no centre beat, no mark) and after two (centre beat 0 and its
-    // mark, but no record, since the line is suppressed); head 2: flush line
-    // 1, on centre line 512, after 99 beats, with records up to beat 97
+    // beat (no centre beat, but its mark) and after two (centre beat 0 and
+    // the mark, but no record, since the line is suppressed); head 2: flush
+    // line 1, on centre line 512, after 99 beats, with records up to beat 97
     stopped_flush(0, 515, beats_one, 514);
     stopped_flush(1, 515, beats_one, 515);
     stopped_flush(2, 516, beats_one, 100);
 
-    // head 3: centre line 512 gives no beat, and the mark comes with centre
-    // line 513. The next stripe's first centre line is cut after one beat,
-    // so its first centre beat, on centre line 1, brings no mark.
+    // head 3: centre line 512 gives no beat, but its mark. The next stripe's
+    // first centre line is cut after one beat, and its centre count stays in
+    // block 0, so it brings no mark.
     stopped_flush(3, 518, beats_one, 300, 1);
 
     // head 1: flush line 2 after three beats, checked, with the records of
@@ -2697,6 +2698,232 @@
     wait_idle();
   endtask
 
+  // Blocks entered by lines that give no centre beat. Head 3's stripe runs
+  // 65,535 one-beat lines, one a cycle, between whole lines with lone pixels
+  // at x = 323, so blocks 1 to 128 each have their mark without a centre beat
+  // in them. The first record after them is 0xacda2808, of centre line
+  // 65,645. Head 2's stripe gives its first centre beat in block 128, where
+  // the mark of value 0 must still come. It starts later, so that its first
+  // record comes after head 3's. Heads 0 and 1 meanwhile mark block 1 with
+  // the flush lines of stripes that a stripe start ends.
+  task automatic test_mark_gap();
+    stripe_pattern gap = new(null, 0, 0);
+    stripe_pattern late = new(null, 0, 0);
+    int start;
+    max_edges = 160000;
+    for (int y = 6; y <= 96; y += 10) gap.draw(323, y);
+    for (int y = 65641; y <= 65669; y += 2) gap.draw(323, y);
+    lone_column(late, 65540, 65569, 803);
+    start = edge_number + 20;
+    driver[3].hold_until(start);
+    segment_stripe(3, gap, 65670, '{0, 105, 65640}, '{BEATS, 1, BEATS});
+    driver[2].hold_until(start + 56000);
+    segment_stripe(2, late, 65570, '{0, 65540}, '{1, BEATS});
+    for (int last = 510; last <= 515; last++) cut_by_start(last % 2, last);
+    wait_idle();
+  endtask
+
+  // A stripe of two-beat lines up to line last, whose next line is cut after
+  // one beat by the start of a 5-line stripe. The lane has counted the cut
+  // line, so flush line j gives the mark of centre line last - 3 + j, and
+  // centre line 512 is marked by flush line 515 - last, or by the cut line
+  // itself when last is 515.
+  function automatic void cut_by_start(int h, int last);
+    stripe_pattern blank = new(null, 0, 0);
+    for (int y = 0; y <= last; y++) driver[h].line(blank, y, y == 0, 0, 0, 3, 2);
+    driver[h].line(blank, last + 1, 0, 0, 0, 3, 1);
+    driver[h].stripe(blank, 5);
+    driver[h].idle_for(2100);
+  endfunction
+
+  // A 7-line stripe, idle cycles, then short stripes of one beat back to
+  // back, whose ends wait behind the flush. The next stripe starts at once,
+  // and its line 4 stops the flush. Its one-beat lines reach centre line 512,
+  // whose mark comes while the ends are still being released, and its later
+  // whole lines have lone pixels at x = 621 on the even lines, the first
+  // record being 0xac104d20 on head 3.
+  function automatic void released_marks(int h, int shorts);
+    stripe_pattern blank = new(null, 0, 0);
+    stripe_pattern later = new(null, 0, 0);
+    for (int y = 516; y <= 544; y += 2) later.draw(621, y);
+    driver[h].stripe(blank, 7);
+    driver[h].idle_for(3);
+    for (int k = 0; k < shorts; k++) driver[h].line(blank, 0, 1, 0, 0, 3, 1);
+    segment_stripe(h, later, 546, '{0, 516}, '{1, BEATS});
+    driver[h].idle_for(2200);
+  endfunction
+
+  // The mark of block 1 after the last released end, on heads 3 and 1, whose
+  // releases fall far apart
+  task automatic test_mark_release();
+    int shorts[4] = '{757, 613, 689, 737};
+    int start = edge_number + 20;
+    max_edges = 120000;
+    driver[3].hold_until(start);
+    driver[1].hold_until(start + 11000);
+    foreach (shorts[i]) begin
+      released_marks(3, shorts[i]);
+      released_marks(1, shorts[(i + 2) % 4]);
+    end
+    wait_idle();
+  endtask
+
+  // Whole lines with one lone pixel each, and on the first line lone pixels in
+  // beats 0 to 11, which checker 0 alone flags since the isolated-pixel class
+  // passes over a stripe's first line
+  function automatic stripe_pattern ordered_pattern(int lines);
+    stripe_pattern p = new(null, 0, 0);
+    for (int c = 0; c < 12; c++) p.draw(8 * c + 3, 0);
+    for (int y = 1; y < lines; y++) p.draw(1203 + 16 * (y % 8), y);
+    return p;
+  endfunction
+
+  // From edge base: stripe A of 5 whole lines, short stripes from the edge
+  // after its end marker, idle cycles, and stripe B of whole lines. The ends
+  // leave one a cycle after the flush, and B's first centre beat comes idle
+  // + 1 cycles after the last of them.
+  function automatic void ordered_case(int h, int shorts, int idle, int base);
+    stripe_pattern blank = new(null, 0, 0);
+    driver[h].hold_until(base);
+    driver[h].stripe(blank, 5);
+    for (int k = 0; k < shorts; k++) driver[h].line(blank, 0, 1, 0, 0, 3, 1);
+    driver[h].idle_for(idle);
+    driver[h].stripe(ordered_pattern(6), 6);
+  endfunction
+
+  // From edge base: stripe A, short stripes and stripe B, whose lines 0 to 3
+  // and then lines up to whole_from are one beat, so that its line 4 stops
+  // A's flush and its count of centre lines enters later blocks while the
+  // ends are released. B's whole lines carry lone pixels from whole_from + 4
+  // on, where the checks resume after the last cut.
+  function automatic void stopped_case(int h, int shorts, int whole_from, int base);
+    stripe_pattern blank = new(null, 0, 0);
+    stripe_pattern later = new(null, 0, 0);
+    lone_column(later, whole_from + 4, whole_from + 19, 1603);
+    driver[h].hold_until(base);
+    driver[h].stripe(blank, 5);
+    for (int k = 0; k < shorts; k++) driver[h].line(blank, 0, 1, 0, 0, 3, 1);
+    segment_stripe(h, later, whole_from + 20, '{0, whole_from}, '{1, BEATS});
+  endfunction
+
+  // Released ends against the next stripe's first records. Heads take their
+  // turns a quarter period apart, so that no two release at once. First the
+  // next stripe's first centre beat 1 to 4 cycles after the last end, with
+  // 100, 1,000, 2,047 and 2,048 short stripes, the last of which ends only
+  // after the flush. Then flushes stopped with short ends queued: 1,500 ends,
+  // during which the next stripe enters blocks 1 and 2, and 511 to 513 ends,
+  // the last of which leaves next to the mark of block 1, which comes with
+  // the first whole line.
+  task automatic test_mark_order();
+    localparam int PERIOD = 14000;
+    int shorts[HEADS] = '{100, 1000, 2047, 2048};
+    int stopped[HEADS] = '{1500, 511, 512, 513};
+    int whole_from[HEADS] = '{1040, 516, 516, 516};
+    logic [26:0] setting[CHECKERS];
+    int start;
+    max_edges = 160000;
+    foreach (setting[k]) setting[k] = rule_setting(box_element(3, 3), 0, k == 0);
+    for (int h = 0; h < HEADS; h++) driver[h].rules(setting);
+    wait_idle();
+    start = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) begin
+      int base = start + h * PERIOD / 4;
+      for (int idle = 0; idle < 4; idle++) ordered_case(h, shorts[h], idle, base + idle * PERIOD);
+      stopped_case(h, stopped[h], whole_from[h], base + 4 * PERIOD);
+    end
+    wait_idle();
+  endtask
+
+  // A stripe whose line 4 stops a flush runs one-beat lines and ends, so that
+  // its own flush starts while 1,500 released ends are still leaving. Its
+  // count enters block 1 on its line 516 (head 3, 521 lines), or on its
+  // flush line 2 or 1 (515 or 516 lines), and its mark is made again with the
+  // flush beats after each released end.
+  function automatic void flush_release_case(int h, int shorts, int lines);
+    stripe_pattern blank = new(null, 0, 0);
+    stripe_pattern later = new(null, 0, 0);
+    driver[h].stripe(blank, 5);
+    for (int k = 0; k < shorts; k++) driver[h].line(blank, 0, 1, 0, 0, 3, 1);
+    segment_stripe(h, blank, lines, '{0, lines - 1}, '{1, 2});
+    driver[h].idle_for(4200);
+    lone_column(later, 5, 12, 803);
+    driver[h].stripe(later, 14);
+  endfunction
+
+  task automatic test_mark_flush();
+    int start = edge_number + 20;
+    driver[3].hold_until(start);
+    flush_release_case(3, 1500, 521);
+    wait_idle();
+    start = edge_number + 20;
+    driver[3].hold_until(start);
+    flush_release_case(3, 1500, 515);
+    driver[1].hold_until(start + 9);
+    flush_release_case(1, 1500, 516);
+    wait_idle();
+  endtask
+
+  // The last released end comes in the cycle of a whole line's closing
+  // centre beat 511 in block 1, so that it goes after that beat's records,
+  // and the stripe's later records need the mark made again after it
+  task automatic test_mark_close();
+    int start = edge_number + 20;
+    max_edges = 400000;
+    driver[3].hold_until(start);
+    driver[1].hold_until(start + 11000);
+    for (int shorts = 1018; shorts <= 1028; shorts += 2) begin
+      released_marks(3, shorts);
+      released_marks(1, shorts + 1);
+    end
+    wait_idle();
+  endtask
+
+  // A whole line on centre line 511 and the next one entering block 1 while
+  // ends are released every cycle, so that an end comes after the closing
+  // beat 511 in the slot of the block token. Then the same with the link held
+  // over the releases, and with noise and the link held on every head, so
+  // that lost counts, merged ends and the next stripe's marks wait together.
+  function automatic void whole_release_case(int h, int shorts);
+    stripe_pattern blank = new(null, 0, 0);
+    stripe_pattern later = new(null, 0, 0);
+    lone_column(later, 520, 540, 1603);
+    driver[h].stripe(blank, 5);
+    for (int k = 0; k < shorts; k++) driver[h].line(blank, 0, 1, 0, 0, 3, 1);
+    segment_stripe(h, later, 545, '{0, 515}, '{1, BEATS});
+  endfunction
+
+  task automatic test_mark_held();
+    int start = edge_number + 20;
+    int shorts[HEADS] = '{1500, 1200, 700, 1400};
+    int whole_from[HEADS] = '{515, 515, 1030, 1040};
+    driver[1].hold_until(start);
+    whole_release_case(1, 1500);
+    driver[3].hold_until(start + 7);
+    whole_release_case(3, 1300);
+    wait_idle();
+    start = edge_number + 20;
+    board.board[2].lossy = 1;
+    driver[2].hold_until(start);
+    whole_release_case(2, 1500);
+    ready.stall(start + 2000, start + 6200);
+    wait_idle();
+    start = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) begin
+      stripe_pattern noisy = new(null, 0, 0);
+      stripe_pattern later = new(null, 0, 0);
+      noisy.add_noise(60, 0, 4);
+      noisy.noise_seed = rng.next();
+      lone_column(later, whole_from[h] + 5, whole_from[h] + 25, 1603);
+      board.board[h].lossy = 1;
+      driver[h].hold_until(start + 5 * h);
+      driver[h].stripe(noisy, 5);
+      for (int k = 0; k < shorts[h]; k++) driver[h].line(noisy, 0, 1, 0, 0, 3, 1);
+      segment_stripe(h, later, whole_from[h] + 30, '{0, whole_from[h]}, '{1, BEATS});
+    end
+    ready.stall(start + 2000, start + 2560 + 1500 + 1100);
+    wait_idle();
+  endtask
+
   // Summary
 
   task automatic report();
@@ -2771,6 +2998,12 @@
       "mark_wrap": test_mark_wrap();
       "mark_cut": test_mark_cut();
       "mark_stop": test_mark_stop();
+      "mark_gap": test_mark_gap();
+      "mark_release": test_mark_release();
+      "mark_order": test_mark_order();
+      "mark_flush": test_mark_flush();
+      "mark_held": test_mark_held();
+      "mark_close": test_mark_close();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
