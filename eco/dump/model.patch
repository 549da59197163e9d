--- a/model/pic_model_pkg.sv
+++ b/model/pic_model_pkg.sv
@@ -10,6 +10,12 @@
   localparam int MARK_LINES = 512;
   localparam int COUNTERS = 5;
 
+  // A dump byte sampled at edge e reaches the counters at edge e + DUMP_DELAY
+  localparam int DUMP_DELAY = 3;
+
+  // Edges of counter history kept for copies taken after their dump arrived
+  localparam int HISTORY = 16384;
+
   // A begin this close to a stripe start or to a stripe-end record makes the
   // comparator outcome of that stripe depend on internal latency.
   localparam int TILE_MARGIN = 4;
@@ -53,25 +59,26 @@
     endfunction
   endclass
 
+  // A dump as it reaches the counters, with the counts a copy taken then holds
   class expected_dump;
     int edge_number;
+    int arrival;
     int value[COUNTERS];
     int stripes_low;
     bit flush_running;
     bit bounds_set;
     int fifo_low;
     int fifo_high;
-    int next_index;
 
     function new(int edge_in);
       edge_number = edge_in;
+      arrival = edge_in + DUMP_DELAY;
       foreach (value[i]) value[i] = 0;
       stripes_low = 0;
       flush_running = 0;
       bounds_set = 0;
       fifo_low = 0;
       fifo_high = 0;
-      next_index = 0;
     endfunction
   endclass
 
@@ -157,6 +164,9 @@
     int ends_seen;
     int ends_made;
 
+    // every dump since reset, answered or not
+    expected_dump dumps[$];
+
     // suppression: lines still to be suppressed in the live stripe and in the
     // flush, and the edge that ended the last flush
     int live_suppress;
@@ -167,7 +177,6 @@
 
     // results
     expected_record records[$];
-    expected_dump dumps[$];
     expected_record last_end;
     int last_end_edge;
 
@@ -248,6 +257,11 @@
     expected_record closed_records[HEADS][$];
     expected_dump closed_dumps[HEADS][$];
 
+    // counters as a dump sampled at each of the last HISTORY edges reads them
+    int history_edge[HISTORY];
+    int history_value[HISTORY][HEADS][COUNTERS];
+    int history_ends[HISTORY][HEADS];
+
     bit dense_allowed;
     int dense_limit;
     int burst_limit;
@@ -284,6 +298,7 @@
       end
       link_idle_required = 0;
       epoch_closed = 0;
+      foreach (history_edge[i]) history_edge[i] = -1;
       dense_allowed = 0;
       dense_limit = 160;
       burst_limit = 12;
@@ -325,6 +340,7 @@
         if (started) begin
           for (int h = 0; h < HEADS; h++) head[h].beat_now = beats[h];
           for (int h = 0; h < HEADS; h++) flush_tick(head[h]);
+          keep_counters();
           for (int h = 0; h < HEADS; h++)
             if (beats[h].valid && !beats[h].packet) pixel_beat(head[h], beats[h]);
           for (int h = 0; h < HEADS; h++)
@@ -953,6 +969,45 @@
       state.dumps.push_back(d);
     endfunction
 
+    // Held dumps. A copy is taken at the first edge at which a dump of the
+    // head has arrived since the copy before and that copy's fifth record has
+    // passed into the merger, and it answers every dump that has arrived by
+    // then. first is the head's first dump that no copy has answered, and
+    // pass the edge at which the copy before passed, if there was one.
+    function int copy_edge(head_state state, int first, bit passed, int pass);
+      int at = state.dumps[first].arrival;
+      if (passed && pass + 1 > at) at = pass + 1;
+      return at;
+    endfunction
+
+    // The first dump from first on that a copy taken at edge at leaves open
+    function int answered_by(head_state state, int first, int at);
+      int next = first;
+      while (next < state.dumps.size() && state.dumps[next].arrival <= at) next++;
+      return next;
+    endfunction
+
+    // A copy taken at edge t holds what a dump sampled at edge t - DUMP_DELAY
+    // reads. Stripe ends give a window, as for a dump.
+    function void keep_counters();
+      int slot = edge_number % HISTORY;
+      history_edge[slot] = edge_number;
+      for (int h = 0; h < HEADS; h++) begin
+        for (int i = 0; i < COUNTERS; i++) history_value[slot][h][i] = head[h].counter[i] & 16'hffff;
+        history_ends[slot][h] = head[h].ends_made & 16'hffff;
+      end
+    endfunction
+
+    function bit counters_at(int h, int edge_in, output int value[COUNTERS], output int ends);
+      int slot = edge_in % HISTORY;
+      foreach (value[i]) value[i] = 0;
+      ends = 0;
+      if (edge_in < 0 || history_edge[slot] != edge_in) return 0;
+      for (int i = 0; i < COUNTERS; i++) value[i] = history_value[slot][h][i];
+      ends = history_ends[slot][h];
+      return 1;
+    endfunction
+
     // Figures
 
     function real pixels_per_cycle();
