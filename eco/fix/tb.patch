--- a/tb/formal/mutants.sby
+++ b/tb/formal/mutants.sby
@@ -124,10 +124,10 @@
 mark_head_loose: setattr -mod -unset keep
 mark_head_loose: delete -output pic_top/o:*
 mark_head_loose: opt_clean
-mark_head_loose: cutpoint w:head?1?.deframer.suppress w:head?1?.deframer.flush_column w:u_lane1.former.line_count
+mark_head_loose: cutpoint w:head?1?.deframer.suppress w:head?1?.deframer.flush_suppress w:head?1?.deframer.flush_column w:u_lane1.former.line_count
 
 # A line mark needs 512 lines since a centre start, so the loose task also frees the rule's copy of the line count
-mark_window_loose: cutpoint w:suppress w:flush_column w:mark_window.front.line_count
+mark_window_loose: cutpoint w:suppress w:flush_suppress w:flush_column w:mark_window.front.line_count
 mark_front: flatten
 mark_front: setattr -unset keep
 mark_front: setattr -mod -unset keep
@@ -144,7 +144,7 @@
 mark_front_loose: setundef -undriven -anyseq
 
 
-first_window_loose: cutpoint w:suppress w:flush_column
+first_window_loose: cutpoint w:suppress w:flush_suppress w:flush_column
 first_front: flatten
 first_front: setattr -unset keep
 first_front: setattr -mod -unset keep
--- a/tb/pic_stim_pkg.sv
+++ b/tb/pic_stim_pkg.sv
@@ -268,13 +268,17 @@
 
   // Rasterizer bus of one head
 
-  typedef enum int {ITEM_IDLE, ITEM_LINE, ITEM_BYTES, ITEM_BEAT, ITEM_UNTIL, ITEM_SIGNAL} item_kind_e;
+  localparam int NO_LINE = 32'h7fffffff;
+
+  typedef enum int {ITEM_IDLE, ITEM_LINE, ITEM_BYTES, ITEM_BEAT, ITEM_UNTIL, ITEM_SIGNAL, ITEM_SAVE} item_kind_e;
 
   class stim_item;
     item_kind_e kind;
     int count;
     int until_edge;
     bit after_end;
+    bit after_saved;
+    bit save_start;
     stripe_pattern pattern;
     int y;
     bit line_flag;
@@ -291,6 +295,8 @@
       count = 0;
       until_edge = 0;
       after_end = 0;
+      after_saved = 0;
+      save_start = 0;
       pattern = null;
       y = 0;
       line_flag = 1;
@@ -317,6 +323,8 @@
     bit junk_idle;
     int late_untils;
     int last_end_edge;
+    int last_start_edge;
+    int saved_edge;
 
     function new(int head_in, longint unsigned seed);
       head = head_in;
@@ -331,6 +339,8 @@
       junk_idle = 1;
       late_untils = 0;
       last_end_edge = 0;
+      last_start_edge = 0;
+      saved_edge = 0;
     endfunction
 
     function bit idle();
@@ -342,6 +352,11 @@
       current = null;
     endfunction
 
+    // Abandon the packet in progress
+    function void drop_packet();
+      if (current != null && current.kind == ITEM_BYTES) current = null;
+    endfunction
+
     function beat_t idle_beat();
       beat_t b = '0;
       if (junk_idle) begin
@@ -373,7 +388,7 @@
             current = null;
           end
           ITEM_UNTIL: begin
-            int target = current.after_end ? last_end_edge + current.count : current.until_edge;
+            int target = hold_target(current);
             if (edge_in < target) begin
               position++;
               return idle_beat();
@@ -385,6 +400,10 @@
             signal = current.signal_value;
             current = null;
           end
+          ITEM_SAVE: begin
+            saved_edge = current.save_start ? last_start_edge : last_end_edge;
+            current = null;
+          end
           ITEM_BEAT: begin
             b = current.raw;
             current = null;
@@ -402,6 +421,7 @@
             b.line = position == 0 && current.line_flag;
             b.stripe = (position == 0 && current.stripe_start) || position == current.end_beat;
             if (b.stripe && !b.line) last_end_edge = edge_in;
+            if (b.stripe && b.line) last_start_edge = edge_in;
             position++;
             beat_position = position;
             if (position >= current.count) begin
@@ -454,6 +474,62 @@
       items.push_back(item);
     endfunction
 
+    // Hold the bus until the given number of edges after the saved edge
+    function void after_saved(int edges);
+      stim_item item = new(ITEM_UNTIL);
+      item.after_saved = 1;
+      item.count = edges;
+      items.push_back(item);
+    endfunction
+
+    // Save the edge of the last end marker, or of the last stripe start
+    function void save_end();
+      stim_item item = new(ITEM_SAVE);
+      items.push_back(item);
+    endfunction
+
+    function void save_start();
+      stim_item item = new(ITEM_SAVE);
+      item.save_start = 1;
+      items.push_back(item);
+    endfunction
+
+    function int hold_target(stim_item item);
+      if (item.after_end) return last_end_edge + item.count;
+      if (item.after_saved) return saved_edge + item.count;
+      return item.until_edge;
+    endfunction
+
+    // The edge at which the next line y of an open stripe will start, read
+    // from the queue with edge_in as the next edge driven. NO_LINE when the
+    // queue reaches a saved edge or its end first, -1 when a gap makes it
+    // unknown.
+    function int planned_line_edge(int y, int edge_in);
+      int at = edge_in;
+      for (int i = -1; i < items.size(); i++) begin
+        stim_item item = i < 0 ? current : items[i];
+        int done = i < 0 ? position : 0;
+        if (item == null) continue;
+        case (item.kind)
+          ITEM_SAVE: return NO_LINE;
+          ITEM_UNTIL: if (hold_target(item) > at) at = hold_target(item);
+          ITEM_IDLE: at += item.count - done;
+          ITEM_BEAT: at++;
+          ITEM_BYTES: begin
+            if (item.gap_percent > 0) return -1;
+            at += item.bytes.size() - done;
+          end
+          ITEM_LINE: begin
+            if (i >= 0 && item.y == y && !item.stripe_start) return at;
+            if (item.gap_percent > 0) return -1;
+            at += item.count - done;
+          end
+          default: ;
+        endcase
+      end
+      return NO_LINE;
+    endfunction
+
     function void signal_at(int value);
       stim_item item = new(ITEM_SIGNAL);
       item.signal_value = value;
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -115,6 +115,7 @@
   bit link_ready_before = 0;
   logic [31:0] link_data_before = '0;
   bit finished = 0;
+  bit count_cases = 0;
 
   // Failures
 
@@ -173,7 +174,9 @@
     link_checked = !model_only && model.started && edge_number - 1 >= model.first_reset_edge;
     if (link_checked && link_valid && defect_ready) board.receive(edge_number, link_data);
 
+    if (count_cases) cases_before();
     model.clock(edge_number, rst_n, beats);
+    if (count_cases) cases_after(beats);
     if (model.epoch_closed) board.close_epoch(edge_number);
     board.set_dump_bounds();
     board.step(edge_number);
@@ -1027,7 +1030,24 @@
     return value;
   endfunction
 
-  // Framing and packet errors, counted and dumped
+  // Lone set pixels in consecutive beats of line y, at the same place in each
+  // beat, clear of the pattern's features
+  function automatic void lone_pixels(stripe_pattern p, int y, int first_beat, int beats);
+    for (int i = 1; i < 7; i++) begin
+      int x0 = 8 * first_beat + i;
+      int x1 = 8 * (first_beat + beats - 1) + i;
+      if (!p.region_is(x0, x1, y, y, 2, 0)) continue;
+      for (int b = 0; b < beats; b++) p.add_rect(x0 + 8 * b, x0 + 8 * b, y, y, 1);
+      return;
+    end
+    note_failure($sformatf("stimulus: no room for lone pixels in beats %0d to %0d of line %0d", first_beat,
+                           first_beat + beats - 1, y));
+  endfunction
+
+  // Framing and packet errors, counted and dumped. The centre line processed
+  // while a bad line is live has lone pixels in its last centre beats, so that
+  // each of its records is checked: up to the beat before the last one
+  // received of a cut line, and to beat 511 of an overlong line.
   task automatic test_framing();
     head_driver d;
     stripe_pattern p;
@@ -1045,9 +1065,11 @@
     d = driver[0];
     send_preset(0, PLAN);
     p = scatter_pattern(14, 12);
+    lone_pixels(p, 2, 297, 3);
     for (int y = 0; y < 14; y++) d.line(p, y, y == 0, y == 13, 0, 3, y == 6 ? 300 : BEATS);
     d.packet(single_packet(8'h60));
     p = scatter_pattern(12, 10);
+    lone_pixels(p, 1, 509, 3);
     for (int y = 0; y < 12; y++) d.line(p, y, y == 0, y == 11, 0, 3, y == 5 ? BEATS + 3 : BEATS);
     d.packet(single_packet(8'h60));
     d.idle_for(2400);
@@ -1066,6 +1088,7 @@
     d = driver[1];
     send_preset(1, SWAP);
     p = scatter_pattern(9, 8);
+    lone_pixels(p, 4, 198, 3);
     for (int y = 0; y < 9; y++) d.line(p, y, y == 0, y == 8, 0, 3, y == 8 ? 201 : BEATS);
     d.idle_for(2400);
     d.packet(single_packet(8'h60));
@@ -1083,6 +1106,7 @@
 
     // then openings that cut a line, of a long and of a short stripe
     p = scatter_pattern(6, 6);
+    lone_pixels(p, 1, 97, 3);
     for (int y = 0; y < 6; y++) d.line(p, y, y == 0, 0, 0, 3, y == 5 ? 100 : BEATS);
     p = scatter_pattern(2, 2);
     for (int y = 0; y < 2; y++) d.line(p, y, y == 0, 0, 0, 3, y == 1 ? 37 : BEATS);
@@ -1470,6 +1494,823 @@
     wait_idle();
   endtask
 
+  // Cut lines against the flush
+
+  // Forms of a stripe's first four lines
+  localparam int OPEN_BEATS = 0;
+  localparam int OPEN_LAST_WHOLE = 1;
+  localparam int OPEN_QUARTERS = 2;
+  localparam int OPEN_WHOLE_TAIL = 3;
+  localparam int OPEN_WHOLE = 4;
+  localparam int SETTINGS_BYTES = 5 * CHECKERS + 3;
+  localparam int REFRESH_BYTES = 16;
+
+  typedef int length_queue_t[$];
+
+  bit flush_layout = 1;
+  bit no_tile = 0;
+  int flush_x[HEADS];
+  int flush_y[HEADS];
+
+  // One lone set pixel on a share of the lines, at least 2 pixels clear of the
+  // layout. A checked line shows it as a width, extra and isolated defect.
+  function automatic stripe_pattern marked_pattern(int h, int lines, int percent = 100);
+    stripe_pattern p = new(flush_layout ? layout[h / 2] : null, flush_x[h], flush_y[h]);
+    for (int y = 0; y < lines; y++) begin
+      if (rng.below(100) >= percent) continue;
+      for (int attempt = 0; attempt < 200; attempt++) begin
+        int x = rng.range(16, PIXELS - 32);
+        if (p.region_is(x, x, y, y, 2, 0)) begin
+          p.add_rect(x, x, y, y, 1);
+          break;
+        end
+      end
+    end
+    return p;
+  endfunction
+
+  // Settings packets without idle cycles, so that the edges after them can
+  // be planned
+  function automatic void send_settings(int h, int which);
+    logic [26:0] setting[CHECKERS];
+    preset(which, setting);
+    for (int k = 0; k < CHECKERS; k++) driver[h].packet(rule_packet(k, setting[k], 5'(rng.next())));
+    driver[h].offset(flush_x[h], flush_y[h]);
+  endfunction
+
+  // A tile with no inner pixel and every pixel inside the outer band, except
+  // one inner pixel in tile rows 5 and 37 and no outer band in tile row 20.
+  // A clear line then gives missing records only on those rows, and a set
+  // pixel is extra only on row 20.
+  function automatic logic [31:0] sparse_word(int address);
+    int ty = address / 8;
+    int tw = address % 8;
+    logic [31:0] value = {16'hffff, 16'h0000};
+    if (ty == 20) value[31:16] = '0;
+    if ((ty == 5 && tw == 1) || (ty == 37 && tw == 6)) value[9] = 1;
+    return value;
+  endfunction
+
+  // Tile begin, two words written again and commit, on the head's own pair.
+  // Returns the bytes sent.
+  function automatic int refresh_tile(int h);
+    if (no_tile) return 0;
+    driver[h].packet(single_packet(8'h30));
+    for (int w = 0; w < 2; w++) begin
+      int address = rng.below(TILE_WORDS);
+      logic [31:0] value = flush_layout ? layout[h / 2].word(address) : sparse_word(address);
+      driver[h].packet(write_packet(address, value, 7'(rng.next())));
+    end
+    driver[h].packet(single_packet(8'h50));
+    return REFRESH_BYTES;
+  endfunction
+
+  // Lengths of lines 0 to 3 that fit into room edges, from the first line's
+  // start to the fifth's. Returns the line that is held for the planned edge,
+  // which is line 3 when it is the only whole line.
+  function automatic int opening(int room, int form, output int length[4]);
+    int held = 4;
+    case (form)
+      OPEN_LAST_WHOLE: begin
+        length = '{1, 1, 1, BEATS};
+        held = 3;
+      end
+      OPEN_QUARTERS: begin
+        int quarter = room / 4 > BEATS - 1 ? BEATS - 1 : room / 4;
+        length = '{quarter, quarter, quarter, quarter};
+      end
+      OPEN_WHOLE_TAIL: begin
+        int whole = 0;
+        int first;
+        while (whole < 3 && BEATS * (whole + 1) + 3 - whole <= room) whole++;
+        first = room - BEATS * whole - (3 - whole);
+        if (first > BEATS - 1) first = BEATS - 1;
+        for (int y = 0; y < 4; y++) length[y] = y < 4 - whole ? (y == 0 ? first : 1) : BEATS;
+      end
+      OPEN_WHOLE: length = '{BEATS, BEATS, BEATS, BEATS};
+      default: length = '{1, 1, 1, 1};
+    endcase
+    return held;
+  endfunction
+
+  // Opening lengths, then whole lines up to the stripe's length, with one
+  // line cut to cut_length beats when cut_line is not negative
+  function automatic length_queue_t stripe_lengths(int lines, int first[4], int cut_line = -1, int cut_length = 0);
+    length_queue_t length;
+    for (int y = 0; y < lines; y++) length.push_back(y < 4 ? first[y] : BEATS);
+    if (cut_line >= 0) length[cut_line] = cut_length;
+    return length;
+  endfunction
+
+  // Lines of a stripe on head h. Line `held` starts `at` edges after the
+  // driver's saved edge, and the last line ends with the marker only when
+  // marked, since otherwise the next stripe's start ends the stripe.
+  function automatic void send_stripe(int h, stripe_pattern p, length_queue_t length, int held, int at, bit marked,
+                                      bit save_start = 0, int gap_percent = 0, int gap_from = 0);
+    int last = length.size() - 1;
+    for (int y = 0; y <= last; y++) begin
+      if (y == held) driver[h].after_saved(held == 3 ? at - BEATS : at);
+      driver[h].line(p, y, y == 0, marked && y == last, y >= gap_from ? gap_percent : 0, 3, length[y]);
+      if (y == 0 && save_start) driver[h].save_start();
+    end
+  endfunction
+
+  // A stripe of 13 marked lines whose fifth line starts `at` edges after the
+  // saved edge, with its opening in the given form. Its first checked centre
+  // line is at most line 8, after the suppression of its cut lines.
+  function automatic void placed_stripe(int h, int room, int at, int form, bit marked, bit save_start = 0);
+    int first[4];
+    int held = opening(room, form, first);
+    send_stripe(h, marked_pattern(h, 13), stripe_lengths(13, first), held, at, marked, save_start);
+  endfunction
+
+  // A stripe of 4 lines, lines 0 to 2 cut to one beat, whose marker comes
+  // `at` edges after the saved edge
+  function automatic void four_lines(int h, int at);
+    int first[4] = '{1, 1, 1, BEATS};
+    send_stripe(h, marked_pattern(h, 4), stripe_lengths(4, first), 3, at + 1, 1);
+  endfunction
+
+  function automatic void whole_stripe(int h, int lines, bit marked = 1);
+    int first[4] = '{BEATS, BEATS, BEATS, BEATS};
+    send_stripe(h, marked_pattern(h, lines), stripe_lengths(lines, first), -1, 0, marked);
+  endfunction
+
+  // Both tiles from the layouts, and every head on its own settings. With
+  // +no_tile no tile is ever ready, so the comparator stays off.
+  task automatic flush_setup();
+    ready.low_percent = 3;
+    ready.burst_max = 4;
+    no_tile = $test$plusargs("no_tile");
+    flush_layout = !no_tile;
+    if (!no_tile) begin
+      upload_tile(0, layout[0], 256, 0);
+      upload_tile(1, layout[1], 256, 0);
+    end
+    for (int h = 0; h < HEADS; h++) begin
+      flush_x[h] = 2 * h + 1;
+      flush_y[h] = 9 * h;
+      send_settings(h, h % 2 == 0 ? PLAN : SWAP);
+    end
+    wait_idle();
+  endtask
+
+  // Cut lines at a stripe's end and at the next one's start, fifth lines that
+  // start against the flush of the stripe before, 4-line stripes that end in
+  // or just after a flush, and short stripes whose ends wait behind a flush
+  // that is stopped. Every line holds a lone pixel, so a checked centre line
+  // gives records with its number and a suppressed one gives none.
+
+  // A stripe that starts soon after the end marker of the one before, while
+  // that stripe's flush reads the line buffer, with its line 0 cut a beat or
+  // two short, so that its later lines' writes meet the flush's reads at
+  // shifting columns. The line writer's buffer must keep every write.
+  task automatic test_write_buffer();
+    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
+    wait_idle();
+    for (int h = 0; h < HEADS; h++) begin
+      head_driver d = driver[h];
+      for (int k = 0; k < 4; k++) begin
+        stripe_pattern earlier = scatter_pattern(11, 10);
+        stripe_pattern later = scatter_pattern(9, 8);
+        d.stripe(earlier, 11);
+        d.after_end(510 + h + k);
+        d.line(later, 0, 1, 0, 0, 3, BEATS - 1 - (k % 2));
+        for (int y = 1; y < 9; y++) d.line(later, y, 0, y == 8);
+      end
+    end
+    wait_idle();
+  endtask
+
+  task automatic test_flush_cases();
+    int cut_line[HEADS] = '{7, 4, 3, 1};
+    int fifth[HEADS][3] = '{'{5, 513, 1538}, '{512, 1025, 2048}, '{514, 1536, 2047}, '{1026, 4, 2047}};
+    int form[HEADS][3] = '{'{OPEN_BEATS, OPEN_WHOLE_TAIL, OPEN_QUARTERS},
+                           '{OPEN_QUARTERS, OPEN_BEATS, OPEN_WHOLE_TAIL},
+                           '{OPEN_QUARTERS, OPEN_LAST_WHOLE, OPEN_BEATS},
+                           '{OPEN_WHOLE_TAIL, OPEN_BEATS, OPEN_QUARTERS}};
+    int start;
+    flush_setup();
+    start = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) begin
+      head_driver d = driver[h];
+      int whole[4] = '{BEATS, BEATS, BEATS, BEATS};
+      d.hold_until(start + 5 * h);
+
+      // A cut at line 7, 4, 3 or 1 of 9 leaves 4, 4, 3 or 1 flush lines
+      // suppressed. The next stripe's lines start together with the flush
+      // lines and count only for their own stripe.
+      send_stripe(h, marked_pattern(h, 9), stripe_lengths(9, whole, cut_line[h], 200), -1, 0, 1);
+      d.save_end();
+      whole_stripe(h, 6);
+      d.save_end();
+
+      // Fifth lines in the same cycle as a flush line, one cycle before and
+      // after, at the flush's last beat and one cycle after it. New settings
+      // or a tile upload go before some, and head 3's stripes are ended by
+      // the next start.
+      for (int link = 0; link < 3; link++) begin
+        bit restart = h == 3 && link > 0;
+        bit marked = h != 3 || link == 2;
+        int bytes = 0;
+        if ((h == 0 && link == 1) || (h == 2 && link == 2)) begin
+          flush_x[h] = (flush_x[h] + 5) % 16;
+          flush_y[h] = (flush_y[h] + 23) % 64;
+          send_settings(h, h == 0 ? SWAP : WIDTHS);
+          bytes = SETTINGS_BYTES;
+        end
+        if ((h == 1 && link == 1) || (h == 3 && link == 0)) begin
+          bytes = refresh_tile(h) + SETTINGS_BYTES;
+          flush_x[h] = (flush_x[h] + 3) % 16;
+          flush_y[h] = (flush_y[h] + 40) % 64;
+          send_settings(h, h == 1 ? PLAN : SPACES);
+        end
+        placed_stripe(h, restart ? fifth[h][link] : fifth[h][link] - 1 - bytes, fifth[h][link], form[h][link], marked,
+                      restart);
+        if (marked) d.save_end();
+      end
+
+      // 4-line and short stripes
+      case (h)
+        0: begin
+          four_lines(0, 700);
+          placed_stripe(0, 1024 - 701, 1024, OPEN_BEATS, 1);
+          d.save_end();
+          four_lines(0, 2047);
+          whole_stripe(0, 6);
+        end
+        1: begin
+          whole_stripe(1, 2);
+          whole_stripe(1, 1);
+          placed_stripe(1, 1600 - 1537, 1600, OPEN_BEATS, 1);
+          d.save_end();
+          four_lines(1, 2050);
+          d.save_end();
+          placed_stripe(1, 2048, 2049, OPEN_BEATS, 1);
+        end
+        2: begin
+          four_lines(2, 2048);
+          d.save_end();
+          whole_stripe(2, 1);
+          placed_stripe(2, 1025 - 513, 1025, OPEN_BEATS, 1);
+          d.save_end();
+          send_stripe(2, marked_pattern(2, 8), stripe_lengths(8, whole, 7, 301), -1, 0, 1);
+          whole_stripe(2, 6);
+        end
+        default: begin
+          four_lines(3, 2049);
+          d.save_end();
+          whole_stripe(3, 1);
+          placed_stripe(3, 1537 - 513, 1537, OPEN_QUARTERS, 1);
+          d.save_end();
+          // a 4-line stripe ended in the flush by the next start, which then stops the flush
+          begin
+            int first[4] = '{1, 1, 1, BEATS};
+            send_stripe(3, marked_pattern(3, 4), stripe_lengths(4, first), 3, 1000, 0);
+            placed_stripe(3, 1537 - 1000, 1537, OPEN_BEATS, 1);
+          end
+        end
+      endcase
+    end
+    wait_idle();
+  endtask
+
+  // Resets that meet a flush, each followed by stripes that must be checked
+  // from a clean start: in mid-flush with short ends waiting and a restarted
+  // flush, in each cycle around a centre start that stops the flush, and in
+  // each cycle around the flush's last beat
+  task automatic test_flush_reset();
+    int start;
+    int first_low;
+    int bytes;
+    int whole[4] = '{BEATS, BEATS, BEATS, BEATS};
+    flush_setup();
+
+    // mid-flush
+    start = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start + 40 * h);
+      case (h)
+        0: whole_stripe(0, 6);
+        1: begin
+          send_stripe(1, marked_pattern(1, 6), stripe_lengths(6, whole, 3, 100), -1, 0, 1);
+          whole_stripe(1, 2);
+        end
+        2: begin
+          whole_stripe(2, 6);
+          driver[2].save_end();
+          four_lines(2, 515);
+        end
+        default: begin
+          whole_stripe(3, 6, 0);
+          placed_stripe(3, 1500, 1500, OPEN_BEATS, 1, 1);
+        end
+      endcase
+    end
+    first_low = start + 6 * BEATS + 900;
+    reset_at(first_low, RESET_LENGTH);
+    after_reset(first_low);
+
+    // the centre start two cycles before the reset takes hold, one before, in
+    // its first cycle and in the next
+    start = edge_number + 40;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start);
+      whole_stripe(h, 6);
+      driver[h].save_end();
+      placed_stripe(h, 700 + h - 1, 700 + h, OPEN_BEATS, 1);
+    end
+    first_low = start + 6 * BEATS - 1 + 700;
+    reset_at(first_low, RESET_LENGTH);
+    after_reset(first_low);
+
+    // the flush's last beat around the reset, with a short end waiting on
+    // heads 1 and 3
+    start = edge_number + 40;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start + h);
+      whole_stripe(h, 6);
+      if (h % 2 == 1) whole_stripe(h, 1);
+    end
+    first_low = start + 6 * BEATS - 1 + 2048;
+    reset_at(first_low, RESET_LENGTH);
+    after_reset(first_low);
+
+    // clean stripes with a stop, and the counters
+    start = edge_number + 40;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start + 7 * h);
+      whole_stripe(h, 6);
+      driver[h].save_end();
+      bytes = refresh_tile(h) + SETTINGS_BYTES;
+      send_settings(h, h % 2 == 0 ? SWAP : PLAN);
+      placed_stripe(h, 600 - 1 - bytes, 600, OPEN_QUARTERS, 1);
+      driver[h].packet(single_packet(8'h60));
+      driver[h].idle_for(2200);
+      driver[h].packet(single_packet(8'h60));
+    end
+    wait_idle();
+  endtask
+
+  // The traffic cut by a reset is dropped. Settings are cleared by it and no
+  // tile is ready, so both come again before the next stripes.
+  task automatic after_reset(int first_low);
+    wait_until_edge(first_low + 2);
+    foreach (driver[h]) driver[h].clear();
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(first_low + RESET_LENGTH + 2);
+      if (h % 2 == 0) void'(refresh_tile(h));
+      send_settings(h, h % 2 == 0 ? PLAN : SWAP);
+    end
+    wait_idle();
+  endtask
+
+  // Packet bytes at planned edges, one a cycle from edge at, or with the
+  // bus held from the edge after the skipped byte to resume
+  function automatic void timed_bytes(int h, byte_queue_t bytes, int at, int skip = -1, int resume = 0);
+    driver[h].hold_until(at);
+    foreach (bytes[i]) begin
+      if (i == skip) driver[h].hold_until(resume);
+      driver[h].raw_beat(make_beat(bytes[i], 0, 0, 1));
+    end
+  endfunction
+
+  // A reset that cuts a packet, and a stripe start after it. The parser then
+  // reads the packet's later bytes, or the packet sent again, as a new
+  // packet, which the reset has left refused: a tile write with the upload
+  // closed on heads 0 and 1, a checker index of 7 on head 2. The stripe start
+  // comes before that packet's payload is complete, which adds a second
+  // packet error. Head 3's stripe start follows the cut packet at once, with
+  // nothing to count. A dump after each head's stripe reads the counters, and
+  // a second stripe with settings sent again shows the checks working.
+  task automatic test_reset_packet();
+    int first_low;
+    int taken;
+    logic [26:0] setting[CHECKERS];
+    byte_queue_t write;
+    byte_queue_t rule;
+    for (int h = 0; h < 2; h++) begin
+      driver[h].packet(single_packet(8'h30));
+      send_preset(h, PLAN);
+    end
+    send_preset(2, SWAP);
+    send_preset(3, PLAN);
+    wait_idle();
+    first_low = edge_number + 40;
+    taken = first_low + RESET_LENGTH + 2;
+
+    // head 0: a tile write whose first data byte reads as a tile write header
+    write = write_packet(37, 32'h5a3c_9645, 7'd0);
+    timed_bytes(0, write, first_low - 1, 3, taken);
+
+    // head 1: the tile write cut after its address, sent again after the reset
+    write = write_packet(300, 32'h0f1e_2d3c, 7'd0);
+    timed_bytes(1, write, first_low - 1);
+    write = write[0:3];
+    timed_bytes(1, write, taken);
+
+    // head 2: a rule packet whose third payload byte reads as checker 7
+    preset(SPACES, setting);
+    setting[1][23:16] = 8'h17;
+    rule = rule_packet(1, setting[1], 5'd0);
+    timed_bytes(2, rule, first_low - 1, 3, taken);
+
+    // head 3: an offset packet cut after its first payload byte
+    rule = offset_packet(3, 11, 6'd0);
+    rule = rule[0:1];
+    timed_bytes(3, rule, first_low);
+    driver[3].hold_until(taken);
+
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].stripe(scatter_pattern(6, 6), 6);
+      driver[h].packet(single_packet(8'h60));
+      send_preset(h, h == 2 ? SWAP : PLAN);
+      driver[h].stripe(scatter_pattern(6, 6), 6);
+      driver[h].packet(single_packet(8'h60));
+    end
+    reset_at(first_low, RESET_LENGTH);
+    wait_idle();
+  endtask
+
+  // Cases met, read from the model's state around each edge
+
+  typedef enum int {
+    CASE_END_CUT, CASE_END_CUT_PART, CASE_START_CUT, CASE_SAME_START,
+    CASE_STOP_FIRST_LINE, CASE_STOP_BEFORE_LINE, CASE_STOP_AT_LINE, CASE_STOP_AFTER_LINE, CASE_STOP_LAST_BEAT,
+    CASE_STOP_OTHER, CASE_AFTER_LAST_BEAT, CASE_FOUR_IN_FLUSH, CASE_FOUR_AFTER_FLUSH, CASE_SHORT_WAITING,
+    CASE_SHORTS_WAITING, CASE_SETTINGS_ACROSS, CASE_TILE_ACROSS, CASE_RESET_MID_FLUSH, CASE_RESET_AT_STOP,
+    CASE_RESET_AT_END, CASES
+  } flush_case_e;
+
+  localparam string CASE_NAMES[CASES] = '{
+    "flush suppressed whole by its own stripe's cut",
+    "flush suppressed in part by its own stripe's cut",
+    "next stripe's line cut while a flush runs",
+    "live line and flush line start together",
+    "flush stopped in its first line",
+    "flush stopped one cycle before a flush line",
+    "flush stopped as a flush line starts",
+    "flush stopped one cycle after a flush line started",
+    "flush stopped at its last beat",
+    "flush stopped elsewhere",
+    "centre start one cycle after the flush's last beat",
+    "4-line stripe ends inside a flush",
+    "4-line stripe ends just after a flush",
+    "short stripe's end waits for a stopped flush",
+    "several short ends wait for a stopped flush",
+    "settings change across a stopped flush",
+    "tile upload across a stopped flush",
+    "reset in mid-flush",
+    "reset as a centre start stops a flush",
+    "reset at a flush's last beat"
+  };
+
+  // A random run must meet every case at least this often
+  localparam int CASE_MINIMUM = 4;
+
+  int case_count[CASES];
+  stripe_state seen_flushing[HEADS];
+  stripe_state seen_live[HEADS];
+  int seen_flush_edge[HEADS];
+  int seen_waiting[HEADS];
+  int seen_ends[HEADS];
+  bit seen_open[HEADS];
+  bit seen_in_line[HEADS];
+  int seen_line_number[HEADS];
+  int seen_beat_count[HEADS];
+  int seen_resets = 0;
+  int flush_end_edge[HEADS] = '{-10, -10, -10, -10};
+  int stop_edge[HEADS] = '{-10, -10, -10, -10};
+
+  function automatic void cases_before();
+    for (int h = 0; h < HEADS; h++) begin
+      head_state state = model.head[h];
+      seen_flushing[h] = state.flushing;
+      seen_live[h] = state.live;
+      seen_flush_edge[h] = state.flush_edge;
+      seen_waiting[h] = state.waiting_ends.size();
+      seen_ends[h] = state.ends_seen;
+      seen_open[h] = state.open;
+      seen_in_line[h] = state.in_line;
+      seen_line_number[h] = state.line_number;
+      seen_beat_count[h] = state.beat_count;
+    end
+  endfunction
+
+  function automatic void cases_after(beat_t beats[HEADS]);
+    bit reset_now = model.resets != seen_resets;
+    seen_resets = model.resets;
+    if (!model.started) return;
+    for (int h = 0; h < HEADS; h++) begin
+      head_state state = model.head[h];
+      beat_t b = beats[h];
+      stripe_state flushing = seen_flushing[h];
+      bit line_start = b.valid && !b.packet && b.line && seen_open[h];
+      bit centre_start = line_start && !b.stripe && seen_line_number[h] + 1 >= 4;
+      int index = edge_number - seen_flush_edge[h] - 1;
+
+      if (reset_now) begin
+        if (stop_edge[h] == edge_number - 1 || (flushing != null && centre_start)) case_count[CASE_RESET_AT_STOP]++;
+        else if (flush_end_edge[h] == edge_number - 1 || (flushing != null && index == 4 * BEATS - 1))
+          case_count[CASE_RESET_AT_END]++;
+        else if (flushing != null) case_count[CASE_RESET_MID_FLUSH]++;
+        continue;
+      end
+      if (model.in_reset) continue;
+
+      // the flush of the stripe before meets this edge's beat
+      if (flushing != null && index >= 0) begin
+        if (centre_start) begin
+          int line = index / BEATS + 1;
+          int beat = index % BEATS;
+          stop_edge[h] = edge_number;
+          if (line == 4 && beat == BEATS - 1) case_count[CASE_STOP_LAST_BEAT]++;
+          else if (beat == 0) case_count[CASE_STOP_AT_LINE]++;
+          else if (beat == BEATS - 1) case_count[CASE_STOP_BEFORE_LINE]++;
+          else if (beat == 1) case_count[CASE_STOP_AFTER_LINE]++;
+          else case_count[CASE_STOP_OTHER]++;
+          if (line == 1) case_count[CASE_STOP_FIRST_LINE]++;
+          if (seen_waiting[h] >= 1) case_count[CASE_SHORT_WAITING]++;
+          if (seen_waiting[h] >= 2) case_count[CASE_SHORTS_WAITING]++;
+          if (state.live != null && (state.live.rule != flushing.rule || state.live.x_offset != flushing.x_offset ||
+                                     state.live.y_offset != flushing.y_offset))
+            case_count[CASE_SETTINGS_ACROSS]++;
+          if (model.tile_change_edge[h / 2] > flushing.start_edge) case_count[CASE_TILE_ACROSS]++;
+        end else begin
+          if (line_start && index % BEATS == 0) case_count[CASE_SAME_START]++;
+          if (line_start && seen_in_line[h] && seen_beat_count[h] < BEATS) case_count[CASE_START_CUT]++;
+        end
+        if (!centre_start && state.flushing != flushing) flush_end_edge[h] = edge_number;
+      end
+      if (centre_start && flushing == null && flush_end_edge[h] == edge_number - 1) case_count[CASE_AFTER_LAST_BEAT]++;
+
+      // a flush that starts here, and a 4-line stripe that ends here
+      if (state.flushing != null && state.flushing != flushing) begin
+        if (state.flush_suppress >= 4) case_count[CASE_END_CUT]++;
+        else if (state.flush_suppress > 0) case_count[CASE_END_CUT_PART]++;
+      end
+      if (state.ends_seen != seen_ends[h] && seen_live[h] != null && seen_live[h].lines == 4) begin
+        if (state.flushing != seen_live[h] && (flushing != null || flush_end_edge[h] == edge_number))
+          case_count[CASE_FOUR_IN_FLUSH]++;
+        else if (state.flushing == seen_live[h] && flush_end_edge[h] >= edge_number - 3)
+          case_count[CASE_FOUR_AFTER_FLUSH]++;
+      end
+    end
+  endfunction
+
+  function automatic void report_cases();
+    for (int i = 0; i < CASES; i++) $display("CASE %-52s %0d", CASE_NAMES[i], case_count[i]);
+    if (test_name == "flush_random")
+      for (int i = 0; i < CASES; i++)
+        if (case_count[i] < CASE_MINIMUM && !(no_tile && i == CASE_TILE_ACROSS))
+          note_failure($sformatf("case \"%s\" met %0d times, fewer than %0d", CASE_NAMES[i], case_count[i],
+                                 CASE_MINIMUM));
+  endfunction
+
+  // Random stripes against the flush
+
+  int random_edges = 270000;
+  bit resets_running = 0;
+
+  // Edge of the fifth line after the flush base, an end marker or a start
+  // that restarts a stripe (whose flush begins one edge earlier). Most picks
+  // land early in the flush's first line, on its last beat, one edge after
+  // it, or beside the start of a flush line.
+  function automatic int pick_fifth(bit restart, int line_zero);
+    int roll = rng.below(100);
+    int shift = restart ? 0 : 1;
+    if (roll < 10) return line_zero + 4 + rng.range(0, 8);
+    if (roll < 28) return 4 * BEATS - 1 + shift;
+    if (roll < 48) return 4 * BEATS + shift;
+    if (roll < 98) return BEATS * rng.range(1, 3) + shift + rng.range(-1, 1);
+    return rng.range(4, 4 * BEATS + 8) + shift;
+  endfunction
+
+  function automatic int pick_four_end();
+    if (rng.below(100) < 10) return rng.range(BEATS + 8, 4 * BEATS - 3);
+    return 4 * BEATS + rng.range(-1, 3);
+  endfunction
+
+  // Packets between stripes, without idle cycles. Returns their bytes. A
+  // dump comes at least DUMP_SPACING planned edges after the head's last one,
+  // because the counters take no dump while the head's last one is still being
+  // sent, which the interface does not state.
+  localparam int DUMP_SPACING = 200;
+  int last_dump[HEADS] = '{-DUMP_SPACING, -DUMP_SPACING, -DUMP_SPACING, -DUMP_SPACING};
+
+  function automatic int random_packets(int h, int position);
+    int roll = rng.below(100);
+    int which[6] = '{PLAN, SWAP, WIDTHS, SPACES, MIXED, LEVEL};
+    if (roll < 30) begin
+      flush_x[h] = rng.below(16);
+      flush_y[h] = rng.below(64);
+      send_settings(h, which[rng.below(6)]);
+      return SETTINGS_BYTES;
+    end
+    if (roll < 40) begin
+      flush_x[h] = rng.below(16);
+      flush_y[h] = rng.below(64);
+      driver[h].offset(flush_x[h], flush_y[h]);
+      return 3;
+    end
+    if (roll < 50) return refresh_tile(h);
+    if (roll < 56 && position - last_dump[h] >= DUMP_SPACING) begin
+      driver[h].packet(single_packet(8'h60));
+      last_dump[h] = position;
+      return 1;
+    end
+    return 0;
+  endfunction
+
+  // Stripes of 1 to 14 lines on head h. Where a flush can be met, the fifth
+  // line or a 4-line stripe's marker is placed against it, counted from the
+  // saved base: the last end marker of a stripe of 4 lines or more, or the
+  // start that ends an open stripe. Every edge from the base to there is
+  // planned without gaps. Gaps go only into the later lines of long
+  // stripes, which end in a new base.
+  function automatic void plan_random(int h, int budget);
+    head_driver d = driver[h];
+    int planned = 0;
+    int next = -1;
+    int shorts = 0;
+    bit open = 0;
+    bit open_whole = 1;
+    while (planned < budget) begin
+      int roll = rng.below(100);
+      int lines = roll < 20 ? rng.range(1, 3) : (roll < 44 ? 4 : (roll < 85 ? rng.range(5, 6) : rng.range(7, 14)));
+      int end_roll = rng.below(100);
+      bit marked = end_roll < 78;
+      bit early = end_roll >= 78 && end_roll < 88;
+      bit restart_base = open;
+      int gap_percent;
+      int first[4];
+      int held = -1;
+      int at = 0;
+      int line_zero;
+      int span = 0;
+      length_queue_t length;
+
+      // now and then two or three short stripes, then one that stops the flush they wait behind
+      if (shorts == 0 && next == 1 && rng.below(100) < 25) shorts = rng.range(3, 4);
+      if (shorts > 0) begin
+        lines = shorts > 1 ? rng.range(1, 3) : rng.range(5, 14);
+        marked = shorts > 1 || marked;
+        early = shorts == 1 && early;
+        shorts--;
+      end
+      gap_percent = lines >= 5 && rng.below(100) < 25 ? rng.range(1, 10) : 0;
+
+      // packets and idle cycles, but never after a line that the start will cut
+      if (!open || open_whole) begin
+        int bytes = random_packets(h, planned);
+        planned += bytes;
+        if (next >= 0) next += bytes;
+      end
+      if (shorts == 0 && rng.below(100) < 6) begin
+        int idle = rng.range(1, 700);
+        d.idle_for(idle);
+        planned += idle;
+        if (next >= 0) next += idle;
+      end
+
+      // the opening, placed against the flush where one can be met
+      line_zero = restart_base ? 0 : next;
+      if (lines >= 5 && line_zero >= 0 && rng.below(100) < 95)
+        for (int attempt = 0; attempt < 4 && held < 0; attempt++) begin
+          int form = rng.below(4);
+          int room;
+          at = pick_fifth(restart_base, line_zero);
+          room = at - line_zero;
+          if (room >= (form == OPEN_LAST_WHOLE ? BEATS + 3 : 4)) held = opening(room, form, first);
+        end
+      if (lines == 4 && line_zero >= 0 && !restart_base && rng.below(100) < 80)
+        for (int attempt = 0; attempt < 4 && held < 0; attempt++) begin
+          int room;
+          at = pick_four_end() + 1;
+          room = at - BEATS - line_zero;
+          if (room >= 3) begin
+            held = 3;
+            first = '{rng.range(1, room - 2 > BEATS - 1 ? BEATS - 1 : room - 2), 1, 1, BEATS};
+            marked = 1;
+            early = 0;
+          end
+        end
+      if (held < 0)
+        foreach (first[y]) first[y] = rng.below(100) < (lines < 4 ? 70 : 45) ? rng.range(1, BEATS / 2) : BEATS;
+
+      // a cut or an overlong line near the end, and an early marker or an
+      // open last line. A cut 6 to 8 lines before the end leaves the flush
+      // suppressed in part. The marker on beat 0 would start a stripe.
+      length = stripe_lengths(lines, first);
+      if (lines >= 6 && rng.below(100) < 40) begin
+        bit part = lines >= 10 && rng.below(2) == 0;
+        int low = part ? (lines - 8 > 4 ? lines - 8 : 4) : (lines - 9 > 4 ? lines - 9 : 4);
+        int high = part ? lines - 6 : lines - 2;
+        length[rng.range(low, high)] = rng.range(1, BEATS - 1);
+      end
+      if (lines >= 6 && rng.below(100) < 4) length[rng.range(4, lines - 2)] = BEATS + rng.range(1, 3);
+      if (early) length[lines - 1] = rng.range(2, BEATS - 1);
+      if (!marked && !early && rng.below(100) < 30) length[lines - 1] = rng.range(1, BEATS - 1);
+      send_stripe(h, marked_pattern(h, lines, 60), length, held, at, marked || early, restart_base, gap_percent, 4);
+
+      // edges from the base to the end of this stripe
+      if (held >= 0) begin
+        span = held == 3 ? at - BEATS : at;
+        for (int y = held; y < lines; y++) span += length[y];
+        planned += span - line_zero;
+      end else begin
+        foreach (length[y]) span += length[y];
+        planned += span;
+        if (line_zero >= 0) span += line_zero;
+      end
+      next = line_zero >= 0 && gap_percent == 0 ? span : -1;
+      if ((marked || early) && (lines > 4 || (lines == 4 && held >= 0 && at > 4 * BEATS))) begin
+        d.save_end();
+        next = 1;
+      end
+      open = !marked && !early;
+      open_whole = length[lines - 1] >= BEATS;
+    end
+    if (planned - last_dump[h] < DUMP_SPACING) d.idle_for(DUMP_SPACING);
+    d.packet(single_packet(8'h60));
+  endfunction
+
+  // Resets aimed at a fifth line that will stop a flush, or at the last beat
+  // of a flush that no queued line stops, so that the reset takes hold in
+  // that cycle or the next. When neither comes soon the reset falls wherever
+  // the traffic is. A reset also cuts the stripes in flight on every head and
+  // with them the cases planned against their flushes, so resets are spaced
+  // 5,500 to 8,500 edges apart.
+  task automatic aim_resets();
+    while (resets_running) begin
+      bit at_stop;
+      int deadline;
+      int first_low;
+      int target = -1;
+      wait_edges(rng.range(5500, 8500));
+      at_stop = rng.below(100) < 45;
+      deadline = edge_number + 6000;
+      while (target < 0 && resets_running && edge_number < deadline) begin
+        for (int h = 0; h < HEADS && target < 0; h++)
+          if (model.head[h].flushing != null) begin
+            int last_beat = model.head[h].flush_edge + 4 * BEATS;
+            int fifth = driver[h].planned_line_edge(4, edge_number + 1);
+            int planned = at_stop ? fifth : last_beat;
+            bit stops = fifth >= 0 && fifth <= last_beat;
+            if (fifth >= 0 && planned >= edge_number + 3 && planned <= last_beat && stops == at_stop) target = planned;
+          end
+        if (target < 0) @(posedge clk);
+      end
+      if (!resets_running) break;
+      first_low = target < 0 ? edge_number + 2 : target - 2 + rng.range(0, 1);
+      reset_at(first_low, RESET_LENGTH);
+
+      // A packet cut by the reset is not sent on, since its later bytes
+      // would be read as headers. That covers one that starts on the last
+      // ignored edge.
+      wait_until_edge(first_low + 1);
+      while (edge_number <= first_low + RESET_LENGTH + 1) begin
+        foreach (driver[h]) driver[h].drop_packet();
+        @(posedge clk);
+      end
+    end
+  endtask
+
+  // Random cut lines, line lengths, gaps, stripe lengths, settings and
+  // defects on every head against a sparse tile, with resets among them.
+  // +edges=N sets the edges planned for each head.
+  task automatic test_flush_random();
+    int start;
+    void'($value$plusargs("edges=%d", random_edges));
+    max_edges = random_edges + 60000;
+    ready.low_percent = 3;
+    ready.burst_max = 4;
+    no_tile = $test$plusargs("no_tile");
+    flush_layout = 0;
+    if (!no_tile)
+      for (int pair = 0; pair < 2; pair++)
+        for (int k = 0; k < 2; k++) begin
+          int h = 2 * pair + k;
+          driver[h].packet(single_packet(8'h30));
+          for (int w = 256 * k; w < 256 * (k + 1); w++)
+            driver[h].packet(write_packet(w, sparse_word(w), 7'(rng.next())));
+          driver[h].packet(single_packet(8'h50));
+        end
+    for (int h = 0; h < HEADS; h++) send_settings(h, PLAN);
+    wait_idle();
+    start = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start + rng.below(BEATS));
+      plan_random(h, random_edges);
+    end
+    resets_running = 1;
+    fork
+      aim_resets();
+    join_none
+    wait_idle();
+    resets_running = 0;
+  endtask
+
   // Summary
 
   task automatic report();
@@ -1504,6 +2345,7 @@
       $display("FIGURE pixels_per_cycle %0.2f", model.pixels_per_cycle());
       $display("FIGURE passthrough_cycles %0d", max_latency);
     end
+    if (count_cases) report_cases();
     $display("FIGURE cycles %0d", edge_number);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
@@ -1512,6 +2354,7 @@
 
   task automatic run_test();
     max_edges = test_name == "long" ? 830000 : 160000;
+    count_cases = test_name.substr(0, 5) == "flush_";
     wait_until_edge(16);
     case (test_name)
       "workload": test_workload();
@@ -1527,6 +2370,11 @@
       "reset": test_reset();
       "random": test_random();
       "isolated": test_isolated();
+      "flush_cases": test_flush_cases();
+      "flush_reset": test_flush_reset();
+      "flush_random": test_flush_random();
+      "write_buffer": test_write_buffer();
+      "reset_packet": test_reset_packet();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
