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
@@ -2924,6 +2924,162 @@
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
   // Summary
 
   task automatic report();
@@ -3004,6 +3160,8 @@
       "mark_flush": test_mark_flush();
       "mark_held": test_mark_held();
       "mark_close": test_mark_close();
+      "mark_hold": test_mark_hold();
+      "mark_lapse": test_mark_lapse();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
