--- a/tb/pic_check_pkg.sv
+++ b/tb/pic_check_pkg.sv
@@ -4,6 +4,13 @@
 
   typedef enum int {MATCH_DONE, MATCH_WAIT, MATCH_FAILED} match_result_e;
 
+  // The FIFO, the merger's output register and the link's registers hold at
+  // most this many records, with a margin
+  localparam int LINK_CAPACITY = 264;
+
+  // Merger-to-link latencies tried while the link is never held
+  localparam int LATENCY_MAX = 16;
+
   class head_board;
     int head;
     bit lossy;
@@ -24,6 +31,32 @@
     int most_merged;
     int last_end_number;
 
+    // counter copies: transfers since reset, the dumps answered for sure and
+    // those a copy may have answered, the copy on the link and the window of
+    // the pass of the one before
+    int taken_edges[$];
+    int answered;
+    int open_from;
+    bit copying;
+    int copy_index;
+    int copy_dump;
+    int copy_low;
+    int copy_high;
+    int low[COUNTERS];
+    int high[COUNTERS];
+    bit passed;
+    int pass_low;
+    int pass_high;
+    int pass_written;
+
+    // the same at each merger-to-link latency, with exact copy edges
+    int latency_next[LATENCY_MAX+1];
+    bit latency_passed[LATENCY_MAX+1];
+    int latency_pass[LATENCY_MAX+1];
+    int latency_copy[LATENCY_MAX+1];
+    int latency_low[LATENCY_MAX+1][COUNTERS];
+    int latency_high[LATENCY_MAX+1][COUNTERS];
+
     function new(int head_in);
       head = head_in;
       lossy = 0;
@@ -41,6 +74,32 @@
       ends_merged = 0;
       most_merged = 0;
       last_end_number = -1;
+      clear_copies();
+    endfunction
+
+    function void clear_copies();
+      taken_edges.delete();
+      answered = 0;
+      open_from = 0;
+      copying = 0;
+      copy_index = 0;
+      copy_dump = 0;
+      copy_low = 0;
+      copy_high = 0;
+      foreach (low[i]) begin
+        low[i] = 0;
+        high[i] = 0;
+      end
+      passed = 0;
+      pass_low = 0;
+      pass_high = 0;
+      pass_written = 0;
+      foreach (latency_next[l]) begin
+        latency_next[l] = 0;
+        latency_passed[l] = 0;
+        latency_pass[l] = 0;
+        latency_copy[l] = 0;
+      end
     endfunction
 
     function void restart();
@@ -55,6 +114,7 @@
       ends_counted = 0;
       ends_merged = 0;
       last_end_number = -1;
+      clear_copies();
     endfunction
   endclass
 
@@ -65,11 +125,29 @@
     int failure_count;
     int edge_number;
 
+    // edges of every transfer since reset
+    int link_edges[$];
+
+    // With the link never held, every record reaches the port a fixed number
+    // of edges after it passed into the merger. That number is not given, so
+    // every latency that fits all counter records so far is kept, and each
+    // gives exact copy edges. latency_met counts the dumps that arrived one
+    // edge before, at and one edge after the edge at which the copy before
+    // passed.
+    bit steady;
+    bit latency_fits[LATENCY_MAX+1];
+    int latency_met[LATENCY_MAX+1][3];
+
     function new(pic_model model_in);
       model = model_in;
       foreach (board[h]) board[h] = new(h);
       failure_count = 0;
       edge_number = 0;
+      steady = 0;
+      foreach (latency_fits[l]) begin
+        latency_fits[l] = l > 0;
+        foreach (latency_met[l][k]) latency_met[l][k] = 0;
+      end
     endfunction
 
     function void fail(string text);
@@ -100,11 +178,13 @@
       b.by_class[value[31:28]]++;
       if (value[31:28] == 4'hf && value[25:24] == 2'd3) begin
         b.counter_records++;
-        check_counter(b, model.head[b.head].dumps, value);
-        return;
+        check_counter(b, value);
+      end else begin
+        b.received.push_back(value);
+        b.received_edge.push_back(edge_in);
       end
-      b.received.push_back(value);
-      b.received_edge.push_back(edge_in);
+      b.taken_edges.push_back(edge_in);
+      link_edges.push_back(edge_in);
     endfunction
 
     function void step(int edge_in);
@@ -244,32 +324,117 @@
       return MATCH_DONE;
     endfunction
 
-    function void check_counter(head_board b, ref expected_dump dumps[$], logic [31:0] r);
-      expected_dump d;
+    // A counter record taken off the link. A copy's first record fixes the
+    // dumps that it may answer and the window of the edge at which it was
+    // taken, and so the window of each count.
+    function void check_counter(head_board b, logic [31:0] r);
+      head_state state = model.head[b.head];
       int index = r[23:20];
       int value = r[15:0];
-      bit good;
-      if (dumps.size() == 0) begin
-        fail($sformatf("head %0d: counter record %s without a dump", b.head, describe(r)));
+      int expected = b.copying ? b.copy_index : 0;
+      if (index != expected || r[19:16] != 0) begin
+        fail($sformatf("head %0d: counter record %s, expected index %0d", b.head, describe(r), expected));
         return;
       end
-      d = dumps[0];
-      if (index != d.next_index || r[19:16] != 0) begin
-        fail($sformatf("head %0d: counter record %s, expected index %0d", b.head, describe(r), d.next_index));
-        return;
+      if (!b.copying && !start_copy(b, state, r)) return;
+      if (!in_window(value, b.low[index], b.high[index]))
+        fail($sformatf("head %0d: copy taken between edges %0d and %0d for the dump of edge %0d gave %s, expected %0d to %0d",
+                       b.head, b.copy_low, b.copy_high, b.copy_dump, describe(r), b.low[index] & 16'hffff,
+                       b.high[index] & 16'hffff));
+      if (steady) check_latencies(b, index, r);
+      b.copy_index++;
+      if (b.copy_index == COUNTERS) pass_copy(b);
+    endfunction
+
+    function bit start_copy(head_board b, head_state state, logic [31:0] r);
+      int first = b.answered;
+      int last;
+      int taken = b.taken_edges.size();
+      int value[COUNTERS];
+      int ends;
+      if (first >= state.dumps.size()) begin
+        fail($sformatf("head %0d: counter record %s without a dump", b.head, describe(r)));
+        return 0;
+      end
+
+      // led by the first dump that no copy before has answered
+      last = b.open_from < state.dumps.size() ? b.open_from : state.dumps.size() - 1;
+      b.copy_low = model.copy_edge(state, first, b.passed, b.pass_low);
+      b.copy_high = model.copy_edge(state, last, b.passed, b.pass_high);
+      if (b.copy_high > edge_number - 2) b.copy_high = edge_number - 2;
+      if (b.copy_high < b.copy_low) begin
+        fail($sformatf("head %0d: counter record %s taken before the dump of edge %0d can have been copied", b.head,
+                       describe(r), state.dumps[first].edge_number));
+        b.copy_high = b.copy_low;
+      end
+
+      // counts 0 to 3 from the history, else from the dump and from now
+      if (model.counters_at(b.head, b.copy_low - DUMP_DELAY, value, ends)) begin
+        b.low = value;
+        b.low[1] = ends;
+      end else begin
+        b.low = state.dumps[first].value;
+        b.low[1] = state.dumps[first].stripes_low;
+      end
+      if (model.counters_at(b.head, b.copy_high - DUMP_DELAY, value, ends)) begin
+        b.high = value;
+      end else begin
+        foreach (value[i]) value[i] = state.counter[i] & 16'hffff;
+        b.high = value;
+      end
+
+      // Records of the head written into the FIFO: those taken off the link by
+      // the copy edge less 3 are counted, and those after the copy's own first
+      // record are not. A copy taken in the edge after the one before passed
+      // counts all that were taken off the link ahead of its fifth record but
+      // one at most.
+      b.low[4] = count_taken(b, b.copy_low - DUMP_DELAY);
+      b.high[4] = taken;
+      if (b.passed) begin
+        if (b.pass_written - 1 > b.low[4]) b.low[4] = b.pass_written - 1;
+        if (state.dumps[last].arrival <= b.pass_low + 1 && b.pass_written < b.high[4]) b.high[4] = b.pass_written;
+      end
+      if (first == b.open_from && (!b.passed || state.dumps[first].arrival > b.pass_high + 1) &&
+          state.dumps[first].bounds_set && state.dumps[first].fifo_high < b.high[4])
+        b.high[4] = state.dumps[first].fifo_high;
+      if (b.high[4] < b.low[4]) begin
+        fail($sformatf("head %0d: counter record %s leaves no write count between %0d and %0d", b.head, describe(r),
+                       b.low[4], b.high[4]));
+        b.high[4] = b.low[4];
+      end
+
+      b.answered = model.answered_by(state, first, b.copy_low);
+      b.open_from = model.answered_by(state, b.answered, b.copy_high);
+      b.copying = 1;
+      b.copy_index = 0;
+      b.copy_dump = state.dumps[first].edge_number;
+      if (steady) start_latencies(b, state, r);
+      return 1;
+    endfunction
+
+    // The fifth record passed no later than the edge before it was taken off
+    // the link, and no earlier than the record LINK_CAPACITY ahead of it
+    function void pass_copy(head_board b);
+      int ahead = link_edges.size();
+      b.copying = 0;
+      b.passed = 1;
+      b.pass_low = b.copy_low + COUNTERS;
+      if (ahead >= LINK_CAPACITY && link_edges[ahead - LINK_CAPACITY] > b.pass_low)
+        b.pass_low = link_edges[ahead - LINK_CAPACITY];
+      b.pass_high = edge_number - 1;
+      b.pass_written = b.taken_edges.size();
+      if (steady) pass_latencies(b);
+    endfunction
+
+    function int count_taken(head_board b, int last_edge);
+      int low = 0;
+      int high = b.taken_edges.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (b.taken_edges[middle] <= last_edge) low = middle + 1;
+        else high = middle;
       end
-      case (index)
-        1: good = in_window(value, d.stripes_low, d.value[1]);
-        4: good = in_window(value, d.fifo_low, d.fifo_high);
-        default: good = value == d.value[index];
-      endcase
-      if (!good)
-        fail($sformatf("head %0d: dump at edge %0d gave %s, expected %0d%s", b.head, d.edge_number, describe(r),
-                       index == 4 ? d.fifo_low : d.value[index],
-                       index == 4 ? $sformatf(" to %0d", d.fifo_high) :
-                       (index == 1 ? $sformatf(" down to %0d", d.stripes_low) : "")));
-      d.next_index++;
-      if (d.next_index == COUNTERS) void'(dumps.pop_front());
+      return low;
     endfunction
 
     function bit in_window(int value, int low, int high);
@@ -277,26 +442,114 @@
       return ((value - low) & 16'hffff) <= span;
     endfunction
 
-    // Bounds of the FIFO write count for the dumps made at this edge
+    // Exact copies at each latency still open
+
+    function void drop_latency(int l, string text);
+      int left = 0;
+      latency_fits[l] = 0;
+      foreach (latency_fits[k]) left += latency_fits[k];
+      if (left == 0) begin
+        fail($sformatf("%s, and no merger-to-link latency from 1 to %0d fits the counter records", text, LATENCY_MAX));
+        steady = 0;
+      end
+    endfunction
+
+    function void start_latencies(head_board b, head_state state, logic [31:0] r);
+      for (int l = 1; l <= LATENCY_MAX; l++) begin
+        int first = b.latency_next[l];
+        int at;
+        int value[COUNTERS];
+        int ends;
+        if (!latency_fits[l]) continue;
+        if (first >= state.dumps.size()) begin
+          drop_latency(l, $sformatf("head %0d: at latency %0d, counter record %s has no dump", b.head, l, describe(r)));
+          continue;
+        end
+        at = model.copy_edge(state, first, b.latency_passed[l], b.latency_pass[l]);
+        if (edge_number - l <= at) begin
+          drop_latency(l, $sformatf("head %0d: at latency %0d, counter record %s passed before its copy at edge %0d",
+                                    b.head, l, describe(r), at));
+          continue;
+        end
+        b.latency_next[l] = model.answered_by(state, first, at);
+        b.latency_copy[l] = at;
+        if (model.counters_at(b.head, at - DUMP_DELAY, value, ends)) begin
+          b.latency_low[l] = value;
+          b.latency_high[l] = value;
+          b.latency_low[l][1] = ends;
+        end else begin
+          b.latency_low[l] = b.low;
+          b.latency_high[l] = b.high;
+        end
+        b.latency_low[l][4] = count_taken(b, at - DUMP_DELAY + l);
+        b.latency_high[l][4] = b.latency_low[l][4];
+      end
+    endfunction
+
+    function void check_latencies(head_board b, int index, logic [31:0] r);
+      for (int l = 1; l <= LATENCY_MAX && steady; l++)
+        if (latency_fits[l] && !in_window(r[15:0], b.latency_low[l][index], b.latency_high[l][index]))
+          drop_latency(l, $sformatf("head %0d: at latency %0d the copy of edge %0d gave %s, expected %0d to %0d",
+                                    b.head, l, b.latency_copy[l], describe(r), b.latency_low[l][index] & 16'hffff,
+                                    b.latency_high[l][index] & 16'hffff));
+    endfunction
+
+    function void pass_latencies(head_board b);
+      head_state state = model.head[b.head];
+      for (int l = 1; l <= LATENCY_MAX && steady; l++) begin
+        int pass = edge_number - l;
+        if (!latency_fits[l]) continue;
+        if (pass < b.latency_copy[l] + COUNTERS) begin
+          drop_latency(l, $sformatf("head %0d: at latency %0d the copy of edge %0d passed by edge %0d", b.head, l,
+                                    b.latency_copy[l], pass));
+          continue;
+        end
+        b.latency_passed[l] = 1;
+        b.latency_pass[l] = pass;
+        foreach (state.dumps[i])
+          if (state.dumps[i].arrival >= pass - 1 && state.dumps[i].arrival <= pass + 1)
+            latency_met[l][state.dumps[i].arrival - pass + 1]++;
+      end
+    endfunction
+
+    // Exact copies from a link that has taken every record made, with every
+    // dump so far answered
+    function void start_steady();
+      steady = 1;
+      foreach (board[h])
+        foreach (board[h].latency_next[l]) begin
+          board[h].latency_next[l] = model.head[h].dumps.size();
+          board[h].latency_passed[l] = 0;
+        end
+    endfunction
+
+    function string latencies();
+      string text = "";
+      for (int l = 1; l <= LATENCY_MAX; l++)
+        if (latency_fits[l]) text = {text, text == "" ? "" : " ", $sformatf("%0d", l)};
+      return text == "" ? "none" : text;
+    endfunction
+
+    // Bounds of the FIFO write count for the dumps made at this edge, for a
+    // copy taken as the dump arrives
     function void set_dump_bounds();
       for (int h = 0; h < HEADS; h++) begin
         head_board b = board[h];
-        int pending_records = model.head[h].records.size();
-        int pending_counters = 0;
-        foreach (model.head[h].dumps[i]) begin
-          expected_dump d = model.head[h].dumps[i];
-          if (d.bounds_set) pending_counters += COUNTERS - d.next_index;
-        end
-        foreach (model.head[h].dumps[i]) begin
-          expected_dump d = model.head[h].dumps[i];
-          if (d.bounds_set) continue;
-          d.bounds_set = 1;
-          d.fifo_low = b.transfers & 16'hffff;
-          if (pending_records == 0 && pending_counters == 0 && !d.flush_running && b.received.size() == 0 && !b.lossy)
-            d.fifo_high = d.fifo_low;
-          else
-            d.fifo_high = (d.fifo_low + pending_records + pending_counters + (d.flush_running ? 3072 : 0) +
-                           (b.lossy ? 300 : 8)) & 16'hffff;
+        head_state state = model.head[h];
+        int pending_records = state.records.size();
+        int pending_counters = b.copying ? COUNTERS - b.copy_index : 0;
+        for (int i = b.answered; i < state.dumps.size(); i++) begin
+          expected_dump d = state.dumps[i];
+          if (!d.bounds_set) begin
+            d.bounds_set = 1;
+            d.fifo_low = b.taken_edges.size();
+            if (pending_records == 0 && pending_counters == 0 && !d.flush_running && b.received.size() == 0 &&
+                !b.lossy)
+              d.fifo_high = d.fifo_low;
+            else
+              d.fifo_high = d.fifo_low + pending_records + pending_counters + (d.flush_running ? 3072 : 0) +
+                            (b.lossy ? 300 : 8);
+          end
           pending_counters += COUNTERS;
         end
       end
@@ -313,6 +566,7 @@
                          b.received.size(), describe(b.received[0])));
         b.restart();
       end
+      link_edges.delete();
     endfunction
 
     function void finish(int edge_in);
@@ -349,16 +603,22 @@
                         (!b.lost_saturated && b.lost_reported < b.lost_skipped)))
           fail($sformatf("head %0d: %0d records reported lost, %0d made and not taken (%0d more optional)", h,
                          b.lost_reported, b.lost_skipped, b.optional_skipped));
-        if (state.dumps.size() > 0)
-          fail($sformatf("head %0d: dump made at edge %0d is short of counter %0d", h, state.dumps[0].edge_number,
-                         state.dumps[0].next_index));
+        if (b.copying)
+          fail($sformatf("head %0d: copy of the dump of edge %0d is short of counter %0d", h, b.copy_dump,
+                         b.copy_index));
+        if (b.open_from < state.dumps.size())
+          fail($sformatf("head %0d: dump made at edge %0d was never answered", h, state.dumps[b.open_from].edge_number));
+        for (int l = 1; l <= LATENCY_MAX && steady; l++)
+          if (latency_fits[l] && b.latency_next[l] < state.dumps.size())
+            drop_latency(l, $sformatf("head %0d: at latency %0d the dump of edge %0d was never answered", h, l,
+                                      state.dumps[b.latency_next[l]].edge_number));
       end
     endfunction
 
     function bit settled();
       for (int h = 0; h < HEADS; h++) begin
         if (board[h].received.size() > 0) return 0;
-        if (model.head[h].dumps.size() > 0) return 0;
+        if (board[h].copying || board[h].open_from < model.head[h].dumps.size()) return 0;
         foreach (model.head[h].records[i])
           if (!model.head[h].records[i].optional && !(board[h].lossy && model.head[h].records[i].kind == KIND_DEFECT))
             return 0;
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -2093,8 +2093,8 @@
 
   // Packets between stripes, without idle cycles. Returns their bytes. A
   // dump comes at least DUMP_SPACING planned edges after the head's last one,
-  // because the counters take no dump while the head's last one is still being
-  // sent, which the interface does not state.
+  // so that it is copied as it arrives rather than held behind the copy
+  // before, whose counts the random traffic leaves open.
   localparam int DUMP_SPACING = 200;
   int last_dump[HEADS] = '{-DUMP_SPACING, -DUMP_SPACING, -DUMP_SPACING, -DUMP_SPACING};
 
@@ -2337,6 +2337,195 @@
     wait_idle();
   endtask
 
+  // Held counter dumps
+
+  // Dump and unknown-opcode bytes on head h, one a cycle from edge at, as
+  // the pattern spells them: d a dump, e a packet error
+  function automatic void dump_bytes(int h, string pattern, int at);
+    byte_queue_t bytes;
+    for (int i = 0; i < pattern.len(); i++) bytes.push_back(pattern.substr(i, i) == "d" ? 8'h60 : 8'h70);
+    timed_bytes(h, bytes, at);
+  endfunction
+
+  function automatic string repeated(string text, int count);
+    string result = "";
+    repeat (count) result = {result, text};
+    return result;
+  endfunction
+
+  // Until every record made has been taken off the link, or a dump is
+  // left unanswered
+  task automatic wait_quiet();
+    int quiet = 0;
+    int start;
+    wait_idle();
+    start = edge_number;
+    while (quiet < 100 && edge_number - start < 20000) begin
+      @(posedge clk);
+      quiet = defect_valid || !model.flush_idle() || !board.settled() ? 0 : quiet + 1;
+    end
+  endtask
+
+  // Lines, stripe ends, framing and packet errors and records on every head,
+  // so that no count reads 0
+  task automatic dump_counts();
+    for (int h = 0; h < HEADS; h++) begin
+      send_preset(h, PLAN);
+      driver[h].packet(single_packet(8'h70 + 8'(h)));
+      driver[h].stripe(scatter_pattern(5, 4 + h), 5);
+      driver[h].stripe(scatter_pattern(2, 1), 2);
+    end
+    wait_quiet();
+  endtask
+
+  // A second dump while the first one's copy is being sent, alone, against
+  // the head's own defect records, and on two heads whose copies queue
+  // behind each other. The packet errors after it show the edge at which
+  // its copy was taken.
+  task automatic test_dump_flight();
+    int start;
+    stripe_pattern p = scatter_pattern(8, 40);
+    byte_queue_t bytes = '{8'h60, 8'h60, 8'h70, 8'h70, 8'h70, 8'h70};
+    board.steady = 1;
+    dump_counts();
+    start = edge_number + 20;
+
+    dump_bytes(0, {"ded", repeated("e", 12)}, start);
+    dump_bytes(0, "de", start + 300);
+
+    driver[1].hold_until(start);
+    for (int y = 0; y < 8; y++) begin
+      driver[1].line(p, y, y == 0, y == 7);
+      if (y == 5) driver[1].packet(bytes);
+    end
+
+    for (int h = 2; h < HEADS; h++) begin
+      dump_bytes(h, {"deed", repeated("e", 10)}, start + 40);
+      dump_bytes(h, {"dd", repeated("e", 20), "deee"}, start + 400);
+    end
+    wait_quiet();
+  endtask
+
+  // Dumps on consecutive edges: the first is copied, the second held and
+  // the rest answered by the held one until its copy is taken, when the
+  // next one is held again
+  task automatic test_dump_burst();
+    int start;
+    board.steady = 1;
+    dump_counts();
+    start = edge_number + 20;
+
+    // one head: 3, 6 and 20 in a row, then dumps and errors in turn
+    dump_bytes(0, {repeated("d", 3), repeated("e", 8)}, start);
+    dump_bytes(0, {repeated("d", 6), repeated("e", 8)}, start + 200);
+    dump_bytes(0, {repeated("d", 20), repeated("e", 8)}, start + 400);
+    dump_bytes(0, {repeated("de", 12), "eeee"}, start + 600);
+
+    // every head at once, then each one edge or three edges after the last
+    for (int h = 0; h < HEADS; h++) begin
+      dump_bytes(h, {repeated("d", 4), repeated("e", 6)}, start + 800);
+      dump_bytes(h, {repeated("d", 8), repeated("e", 6)}, start + 1000 + h);
+      dump_bytes(h, {repeated("d", 16), repeated("e", 6)}, start + 1200 + 3 * h);
+    end
+    wait_quiet();
+  endtask
+
+  // The second dump of a pair reaches the counters 1 to 14 edges after the
+  // first, on each head in turn, with packet errors on every edge between
+  // and after them. Whatever the merger-to-link latency, some pair has its
+  // second dump arriving one edge before, at and one edge after the edge at
+  // which the first copy's fifth record passed, and the second copy's
+  // counts show the edge at which it was taken.
+  task automatic test_dump_edge();
+    int at;
+    board.steady = 1;
+    dump_counts();
+    at = edge_number + 20;
+    for (int h = 0; h < HEADS; h++)
+      for (int gap = 1; gap <= 14; gap++) begin
+        dump_bytes(h, {"d", repeated("e", gap - 1), "d", repeated("e", 6)}, at);
+        at += 120;
+      end
+    wait_quiet();
+    for (int l = 1; l <= LATENCY_MAX; l++) begin
+      if (!board.latency_fits[l]) continue;
+      $display("at latency %0d, %0d, %0d and %0d dumps arrived one edge before, at and one edge after the pass of the copy before",
+               l, board.latency_met[l][0], board.latency_met[l][1], board.latency_met[l][2]);
+      if (board.latency_met[l][0] == 0 || board.latency_met[l][1] == 0 || board.latency_met[l][2] == 0)
+        note_failure($sformatf("at latency %0d the pairs miss an edge around the pass of the copy before", l));
+    end
+  endtask
+
+  // Dumps from every head while the FIFO is full and the link held, then
+  // released, as in the interface's example: on each head the first dump
+  // is copied, the second held and the third answered by it, and on heads 2
+  // and 3 so is one 600 edges later. Heads 0 and 1 fill the FIFO, so their
+  // write counts are windows. After the release a dump pair on each head
+  // finds the link free.
+  task automatic test_dump_full();
+    int start;
+    int at;
+    model.dense_allowed = 1;
+    dump_counts();
+    board.board[0].lossy = 1;
+    board.board[1].lossy = 1;
+    start = edge_number + 20;
+    for (int h = 0; h < 2; h++) begin
+      driver[h].hold_until(start);
+      driver[h].stripe(noise_pattern(70, 0), 10);
+    end
+    at = start + 14 * BEATS + 200;
+    for (int h = 0; h < HEADS; h++) begin
+      dump_bytes(h, {"ddd", repeated("e", 5)}, at + 8 * h);
+      if (h >= 2) dump_bytes(h, "deee", at + 600 + 8 * h);
+    end
+    ready.stall(start + 100, at + 1200);
+    wait_quiet();
+
+    board.start_steady();
+    at = edge_number + 20;
+    for (int h = 0; h < HEADS; h++) dump_bytes(h, "ddeeee", at + 5 * h);
+    wait_quiet();
+  endtask
+
+  // A reset in each of 16 edges from the one at which the first of two dumps
+  // reaches the counters, so that it meets the first copy in flight, the
+  // second held, and the second's copy taken and in flight. Then a reset
+  // while dumps wait behind a full FIFO. After each reset the dumps at the
+  // first edge taken and the next must give copies of their own.
+  task automatic test_dump_reset();
+    int first_low;
+    board.steady = 1;
+    dump_counts();
+    first_low = edge_number + 40;
+    for (int round = 0; round < 16; round++) begin
+      for (int h = 0; h < HEADS; h++) begin
+        dump_bytes(h, "ddeeee", first_low - 1 - round);
+        dump_bytes(h, "dddee", first_low + RESET_LENGTH + 2);
+      end
+      reset_at(first_low, RESET_LENGTH);
+      first_low += RESET_LENGTH + 300;
+    end
+    wait_quiet();
+
+    // Head 0 fills the FIFO, and the reset comes before the link takes records again
+    model.dense_allowed = 1;
+    board.board[0].lossy = 1;
+    send_preset(0, PLAN);
+    wait_idle();
+    first_low = edge_number + 20 + 14 * BEATS + 800;
+    driver[0].hold_until(edge_number + 20);
+    driver[0].stripe(noise_pattern(70, 0), 10);
+    for (int h = 1; h < HEADS; h++) dump_bytes(h, "dde", first_low - 400 + 4 * h);
+    ready.stall(edge_number + 120, first_low + 3);
+    reset_at(first_low, RESET_LENGTH);
+    wait_until_edge(first_low + 2);
+    board.board[0].lossy = 0;
+    model.dense_allowed = 0;
+    for (int h = 0; h < HEADS; h++) dump_bytes(h, "ddee", first_low + RESET_LENGTH + 2 + h);
+    wait_quiet();
+  endtask
+
   // Summary
 
   task automatic report();
@@ -2372,6 +2561,7 @@
       $display("FIGURE passthrough_cycles %0d", max_latency);
     end
     if (count_cases) report_cases();
+    if (board.steady) $display("counter dumps fit merger-to-link latencies %s", board.latencies());
     $display("FIGURE cycles %0d", edge_number);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
@@ -2402,6 +2592,11 @@
       "write_buffer": test_write_buffer();
       "reset_packet": test_reset_packet();
       "held_write": test_held_write();
+      "dump_flight": test_dump_flight();
+      "dump_burst": test_dump_burst();
+      "dump_edge": test_dump_edge();
+      "dump_full": test_dump_full();
+      "dump_reset": test_dump_reset();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
