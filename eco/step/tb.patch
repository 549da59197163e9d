--- a/tb/pic_check_pkg.sv
+++ b/tb/pic_check_pkg.sv
@@ -31,6 +31,14 @@
     int most_merged;
     int last_end_number;
 
+    // Kept records as a controller places them, with the line each was made
+    // for (a mark's block start), for the runs that set log_placed
+    bit log_placed;
+    bit placed_mark[$];
+    int placed_stripe[$];
+    int placed_line[$];
+    int placed_made[$];
+
     // counter copies: transfers since reset, the dumps answered for sure and
     // those a copy may have answered, the copy on the link and the window of
     // the pass of the one before
@@ -74,6 +82,7 @@
       ends_merged = 0;
       most_merged = 0;
       last_end_number = -1;
+      log_placed = 0;
       clear_copies();
     endfunction
 
@@ -114,8 +123,20 @@
       ends_counted = 0;
       ends_merged = 0;
       last_end_number = -1;
+      placed_mark.delete();
+      placed_stripe.delete();
+      placed_line.delete();
+      placed_made.delete();
       clear_copies();
     endfunction
+
+    function void log_placement(bit mark, int stripe, int line, int made);
+      if (!log_placed) return;
+      placed_mark.push_back(mark);
+      placed_stripe.push_back(stripe);
+      placed_line.push_back(line);
+      placed_made.push_back(made);
+    endfunction
   endclass
 
   class record_board;
@@ -306,8 +327,15 @@
       end else if (is_status && kind == 1) begin
         // A mark names its block modulo 128. As a stripe controller does, we
         // take the first block from the current one on that fits, so that a
-        // stripe of more than 65,536 lines is placed whole.
+        // stripe of more than 65,536 lines is placed whole. The mark must
+        // take the controller to the block it was made for, so a mark that
+        // falls 128 blocks short fails here.
         b.mark_block += (int'(r[6:0]) - b.mark_block) & 127;
+        if (MARK_LINES * b.mark_block != list[found].centre_line)
+          fail($sformatf("head %0d: mark %s taken at edge %0d moves the controller to block %0d, made for block %0d",
+                         b.head, describe(r), taken_edge, b.mark_block, list[found].centre_line / MARK_LINES));
+        b.log_placement(1, (b.last_end_number + 1) & 16'hffff, MARK_LINES * b.mark_block,
+                        list[found].centre_line);
       end else if (!is_status) begin
         // The stripe after the last stripe end taken, and the line from the
         // last line mark since then
@@ -319,6 +347,7 @@
         if (full_line != list[found].centre_line)
           fail($sformatf("head %0d: record %s rebuilt to line %0d, made for line %0d", b.head, describe(r),
                          full_line, list[found].centre_line));
+        b.log_placement(0, stripe, full_line, list[found].centre_line);
       end
 
       for (int i = 0; i < found; i++)
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -2924,6 +2924,318 @@
     wait_idle();
   endtask
 
+  // Long holds of the link
+
+  typedef int block_queue_t[$];
+
+  // Defect records of head h kept in stripe s that were made for centre lines
+  // first to last
+  function automatic int kept_records(int h, int stripe, int first, int last);
+    head_board b = board.board[h];
+    int count = 0;
+    foreach (b.placed_mark[i])
+      if (!b.placed_mark[i] && b.placed_stripe[i] == stripe && b.placed_made[i] >= first && b.placed_made[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // Blocks that the marks of head h move a controller to in stripe s, in order
+  function automatic block_queue_t mark_blocks(int h, int stripe);
+    head_board b = board.board[h];
+    block_queue_t blocks;
+    foreach (b.placed_mark[i])
+      if (b.placed_mark[i] && b.placed_stripe[i] == stripe) blocks.push_back(b.placed_line[i] / MARK_LINES);
+    return blocks;
+  endfunction
+
+  function automatic string block_list(block_queue_t blocks);
+    string text = "";
+    foreach (blocks[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", blocks[i])};
+    return text == "" ? "none" : text;
+  endfunction
+
+  function automatic void expect_marks(int h, int stripe, block_queue_t expected);
+    block_queue_t blocks = mark_blocks(h, stripe);
+    bit same = blocks.size() == expected.size();
+    foreach (expected[i]) if (same && blocks[i] != expected[i]) same = 0;
+    if (!same)
+      note_failure($sformatf("head %0d stripe %0d: marks move a controller to blocks %s, expected %s", h, stripe,
+                             block_list(blocks), block_list(expected)));
+  endfunction
+
+  function automatic void expect_kept(int h, int stripe, int first, int last, int expected);
+    int kept = kept_records(h, stripe, first, last);
+    if (kept != expected)
+      note_failure($sformatf("head %0d stripe %0d: %0d records of centre lines %0d to %0d kept, expected %0d", h,
+                             stripe, kept, first, last, expected));
+  endfunction
+
+  // Every defect record of head h that was made and not kept is counted lost
+  function automatic void expect_lost(int h);
+    head_board b = board.board[h];
+    int made = 0;
+    int kept = 0;
+    for (int k = 0; k < 15; k++) begin
+      made += model.head[h].made_by_class[k];
+      kept += b.by_class[k];
+    end
+    if (b.lost_saturated || b.lost_reported != made - kept)
+      note_failure($sformatf("head %0d: %0d defect records made, %0d kept and %0d reported lost", h, made, kept,
+                             b.lost_reported));
+  endfunction
+
+  // Until every stripe has ended and every record made has been taken or
+  // may have been lost
+  task automatic wait_settled();
+    wait_idle();
+    while (!model.flush_idle() || !board.settled()) @(posedge clk);
+    wait_edges(300);
+  endtask
+
+  // Head 3's records fill the FIFO and the lane's queue while the link is
+  // held from line 30, and 65,700 one-beat lines take the stripe into block
+  // 128 before the link is released. The marks that leave must take a
+  // controller to block 128, where the first record kept after the hold,
+  // 0xae243d04, lies on centre line 65,810.
+  task automatic test_mark_hold();
+    stripe_pattern p = new(null, 0, 0);
+    int from[$];
+    int beats[$];
+    int start;
+    max_edges = 180000;
+    from = '{0, 105, 65805};
+    beats = '{BEATS, 1, BEATS};
+
+    // ten lone pixels on the even lines from 20 to 104, one on those after
+    // the hold
+    for (int y = 20; y <= 104; y += 2)
+      for (int c = 20; c <= 425; c += 45) p.draw(8 * c + 3, y);
+    for (int y = 65806; y <= 65834; y += 2) p.draw(490, y);
+
+    board.board[3].lossy = 1;
+    board.board[3].log_placed = 1;
+    start = edge_number + 20;
+    driver[3].hold_until(start);
+    segment_stripe(3, p, 65835, from, beats);
+    ready.stall(start + segment_edges(30, from, beats), start + segment_edges(65805, from, beats) + 50);
+    wait_settled();
+
+    // the records of centre lines 65,810 to 65,832, after the suppression
+    expect_kept(3, 0, 65536, 66047, 12);
+    expect_lost(3);
+  endtask
+
+  // Lines 0 to 12 of a stripe, with 128 lone pixels on each even line from 2
+  // to 8, one-beat lines up to line whole_from, and whole lines after it
+  function automatic void held_stripe(int h, stripe_pattern p, int whole_from, int lines);
+    for (int y = 2; y <= 8; y += 2)
+      for (int c = 2; c < BEATS; c += 4) p.draw(8 * c + 3, y);
+    segment_stripe(h, p, lines, '{0, 13, whole_from}, '{BEATS, 1, BEATS});
+  endfunction
+
+  // One hold of the link while heads 2 and 3 fill the FIFO and their queues
+  // and then run one-beat lines. Head 2 is 255 blocks past the controller
+  // when the link is released, the most that the marks can still reach. Head
+  // 3 has entered block 256, so the rest of its stripe makes no mark and loses
+  // every record, and its next stripe, whose line 4 stops the flush, is
+  // placed as usual.
+  task automatic test_mark_lapse();
+    stripe_pattern far = new(null, 0, 0);
+    stripe_pattern lapsed = new(null, 0, 0);
+    stripe_pattern next = new(null, 0, 0);
+    block_queue_t no_marks;
+    int start;
+    max_edges = 220000;
+    model.dense_allowed = 1;
+    foreach (board.board[h]) begin
+      board.board[h].lossy = 1;
+      board.board[h].log_placed = 1;
+    end
+    start = edge_number + 20;
+
+    // head 2: block 255 entered on line 130,564
+    lone_column(far, 130604, 130628, 1203);
+    driver[2].hold_until(start + 1000);
+    held_stripe(2, far, 130600, 130630);
+
+    // head 3: block 256 entered on line 131,076, and the next stripe's block 1
+    // on its line 516
+    lone_column(lapsed, 131108, 131118, 1203);
+    lone_column(next, 524, 544, 1603);
+    driver[3].hold_until(start);
+    held_stripe(3, lapsed, 131100, 131120);
+    segment_stripe(3, next, 546, '{0, 516}, '{1, BEATS});
+
+    ready.stall(start, start + 1000 + BEATS * 13 + 130600 - 13 + 50);
+    wait_settled();
+
+    // two steps of 127 blocks, then the waiting mark
+    expect_marks(2, 0, '{127, 254, 255});
+    expect_kept(2, 0, 130560, 131071, 25);
+    expect_marks(3, 0, no_marks);
+    expect_kept(3, 0, 512, 131119, 0);
+    expect_marks(3, 1, '{1});
+    expect_kept(3, 1, 512, 1023, 21);
+    expect_lost(2);
+    expect_lost(3);
+  endtask
+
+  // Records on every third beat of lines first to last, each an isolated
+  // pixel
+  function automatic void third_beats(stripe_pattern p, int first, int last);
+    for (int y = first; y <= last; y++)
+      for (int c = 2; c < BEATS; c += 3) p.draw(8 * c + (y % 2 == 0 ? 2 : 6), y);
+  endfunction
+
+  // The link is released while the stripes are 128 or 254 blocks past the
+  // controller. Heads 0 and 1 are then on whole lines with records on every
+  // third beat. Every loss puts a lost-records record ahead of a waiting mark,
+  // so the mark of block 127 leaves only after a beat without records, and
+  // with these two lanes drained in turn it is taken in the slot of a beat
+  // that has one, whose records must be lost. Heads 2 and 3 are on one-beat
+  // lines, and their next block token comes in the cycle in which that mark
+  // is taken. Head 2 is then 128 blocks past block 127 and steps again, and
+  // head 3 is 2 blocks past it.
+  task automatic test_mark_drain();
+    int lead[HEADS] = '{128, 254, 254, 128};
+    int whole_from[HEADS];
+    int lines[HEADS];
+    int start[HEADS];
+    stripe_pattern p[HEADS];
+    block_queue_t marks[HEADS];
+    int opened;
+    max_edges = 200000;
+    model.dense_allowed = 1;
+    foreach (p[h]) begin
+      p[h] = new(null, 0, 0);
+      board.board[h].lossy = 1;
+      board.board[h].log_placed = 1;
+    end
+
+    // heads 0 and 1: whole lines from 20 lines into the block, records on
+    // every third beat around the release and lone pixels after it
+    for (int h = 0; h < 2; h++) begin
+      whole_from[h] = MARK_LINES * lead[h] + 20;
+      lines[h] = whole_from[h] + 36;
+      third_beats(p[h], whole_from[h] + 10, whole_from[h] + 18);
+      lone_column(p[h], whole_from[h] + 21, whole_from[h] + 34, 1203);
+    end
+
+    // heads 2 and 3: one-beat lines on into blocks 256 and 130, then whole
+    // lines with lone pixels
+    whole_from[2] = MARK_LINES * 256 + 20;
+    whole_from[3] = MARK_LINES * 130 + 20;
+    for (int h = 2; h < HEADS; h++) begin
+      lines[h] = whole_from[h] + 30;
+      lone_column(p[h], whole_from[h] + 10, whole_from[h] + 28, 1203);
+    end
+
+    // The link opens at beat 0 of head 1's 15th whole line. The lane takes
+    // the mark 11 edges later on head 2 and 12 on head 3, and their starts
+    // put the token of block 255 or 129 there. These offsets follow the
+    // lane's and the merger's latencies, which a retimed lane may change.
+    start[1] = edge_number + 20;
+    opened = start[1] + segment_edges(whole_from[1] + 14, '{0, 13, whole_from[1]}, '{BEATS, 1, BEATS});
+    start[0] = opened - segment_edges(whole_from[0] + 14, '{0, 13, whole_from[0]}, '{BEATS, 1, BEATS});
+    start[2] = opened - segment_edges(MARK_LINES * 255 + 4, '{0, 13, whole_from[2]}, '{BEATS, 1, BEATS}) + 1;
+    start[3] = opened - segment_edges(MARK_LINES * 129 + 4, '{0, 13, whole_from[3]}, '{BEATS, 1, BEATS}) + 2;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start[h]);
+      held_stripe(h, p[h], whole_from[h], lines[h]);
+    end
+    ready.stall(start[1], opened);
+    wait_settled();
+
+    marks[0] = '{127, 128};
+    marks[1] = '{127, 254};
+    marks[2] = '{127, 254, 255, 256};
+    marks[3] = '{127, 129, 130};
+    for (int h = 0; h < HEADS; h++) begin
+      expect_marks(h, 0, marks[h]);
+      expect_lost(h);
+    end
+    for (int h = 0; h < 2; h++) begin
+      if (kept_records(h, 0, whole_from[h] + 10, whole_from[h] + 18) == 0)
+        note_failure($sformatf("head %0d stripe 0: no record of the lines with records on every third beat kept", h));
+      expect_kept(h, 0, whole_from[h] + 21, whole_from[h] + 34, 14);
+    end
+    for (int h = 2; h < HEADS; h++) expect_kept(h, 0, whole_from[h] + 10, whole_from[h] + 28, 19);
+  endtask
+
+  // A beat with all eight classes (five rule checkers, missing, extra and
+  // isolated) on a whole line after a hold over 128 blocks, so that the
+  // beat's records are dropped while the mark of block 127 waits and all
+  // eight must be counted lost. The beat is a column of the tile where the
+  // track at its left edge ends and the seven columns right of it are clear.
+  task automatic test_mark_classes();
+    logic [26:0] setting[CHECKERS];
+    stripe_pattern p = new(layout[1], 0, 0);
+    int beat = -1;
+    int row = -1;
+    int line;
+    int x;
+    int start;
+    int whole_from = 65805;
+    max_edges = 200000;
+    model.dense_allowed = 1;
+    board.board[3].lossy = 1;
+    for (int c = 1; c < 16 && beat < 0; c++)
+      for (int y = 4; y < 60 && beat < 0; y++) begin
+        bit good = 1;
+        for (int dy = -3; dy <= 3; dy++) begin
+          for (int dx = 1; dx <= 7; dx++) if (layout[1].pixel(8 * c + dx, y + dy)) good = 0;
+          if (!layout[1].pixel(8 * c, y + dy)) good = 0;
+        end
+        if (good) begin
+          beat = c;
+          row = y;
+        end
+      end
+    if (beat < 0) begin
+      note_failure("mark_classes: the tile has no column for the beat");
+      return;
+    end
+    line = whole_from + 10;
+    while (line % 64 != row) line++;
+    x = 8 * beat;
+
+    // the track's column cleared on the line (missing, and a clear run of 1),
+    // a run of 3 in column 1, a run of 2 in column 2, a lone pixel in column
+    // 4, a clear run of 1 in column 6 and one of 2 in column 7
+    p.add_rect(x, x, line, line, 0);
+    for (int dy = -1; dy <= 1; dy++) p.draw(x + 1, line + dy);
+    p.draw(x + 2, line);
+    p.draw(x + 2, line + 1);
+    p.draw(x + 4, line);
+    p.draw(x + 6, line - 1);
+    p.draw(x + 6, line + 1);
+    p.draw(x + 7, line - 1);
+    p.draw(x + 7, line + 2);
+
+    // lone pixels between the tracks, to fill the FIFO and the queue
+    for (int y = 2; y <= 8; y += 2)
+      for (int c = 3; c < BEATS; c += 4) p.draw(8 * c + 3, y);
+
+    upload_tile(1, layout[1], 0, 0);
+    setting[0] = rule_setting(box_element(1, 2), 0, 1);
+    setting[1] = rule_setting(box_element(1, 2), 1, 1);
+    setting[2] = rule_setting(box_element(1, 3), 0, 1);
+    setting[3] = rule_setting(box_element(1, 3), 1, 1);
+    setting[4] = rule_setting(box_element(1, 4), 0, 1);
+    driver[3].rules(setting);
+    driver[3].offset(0, 0);
+    wait_idle();
+    start = edge_number + 20;
+    driver[3].hold_until(start);
+    segment_stripe(3, p, line + 12, '{0, 13, whole_from}, '{BEATS, 1, BEATS});
+    ready.stall(start, start + segment_edges(line + 6, '{0, 13, whole_from}, '{BEATS, 1, BEATS}));
+    wait_settled();
+    for (int k = 0; k < 16; k++)
+      if (k != 5 && k != 6 && k != 7 && k < 11 && model.head[3].made_by_class[k] == 0)
+        note_failure($sformatf("mark_classes: head 3 made no record of class %0d", k));
+    expect_lost(3);
+  endtask
+
   // Summary
 
   task automatic report();
@@ -3004,6 +3316,10 @@
       "mark_flush": test_mark_flush();
       "mark_held": test_mark_held();
       "mark_close": test_mark_close();
+      "mark_hold": test_mark_hold();
+      "mark_lapse": test_mark_lapse();
+      "mark_drain": test_mark_drain();
+      "mark_classes": test_mark_classes();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
