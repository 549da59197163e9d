--- a/tb/formal/end_queue_deframer.sv
+++ b/tb/formal/end_queue_deframer.sv
@@ -1,5 +1,6 @@
 // Drain bound of the end queue on a deframer alone
 bind pic_deframer end_queue_drain drain (
-  .clk(clk), .rst_n(rst_n), .short_seen(short_seen), .stripe_open(stripe_open), .line_index(line_index),
-  .line_full(line_full), .flush_active(flush_active), .flush_row(flush_row), .flush_column(flush_column),
-  .end_due(end_due), .release_end(release_end), .ends_before(ends_before), .ends_after(ends_after));
+  .clk(clk), .rst_n(rst_n), .short_seen(short_seen), .flush_cut(flush_cut), .stripe_open(stripe_open),
+  .line_index(line_index), .line_full(line_full), .flush_active(flush_active), .flush_row(flush_row),
+  .flush_column(flush_column), .end_due(end_due), .release_end(release_end), .ends_before(ends_before),
+  .ends_after(ends_after));
--- a/tb/formal/end_queue_drain.sv
+++ b/tb/formal/end_queue_drain.sv
@@ -3,13 +3,20 @@
 // end, so the bound rests on the flush's length and on the lines that a long
 // stripe must open before its end can start the next flush. Quiet counts the
 // cycles since the last registered short end.
+//
+// A flush that a centre start stops sends its own end in that cycle, so no
+// queued end leaves then. The stripe can be restarted at once and stop the next
+// flush four line starts later, which costs one cycle in five, and the bound
+// becomes 2,559 cycles (end_queue_trace reaches 2,556). Cuts counts the stopped
+// flushes since the last short end.
 module end_queue_drain #(
   parameter int HOLD = 2047,
-  parameter int DRAIN = 2049
+  parameter int DRAIN = 2559
 ) (
   input logic        clk,
   input logic        rst_n,
   input logic        short_seen,
+  input logic        flush_cut,
   input logic        stripe_open,
   input logic [3:0]  line_index,
   input logic        line_full,
@@ -23,15 +30,17 @@
 );
 
   logic [12:0] quiet = 13'h1fff;
+  logic [15:0] cuts = 16'd0;
   logic [15:0] elapsed;
   logic [15:0] held_before;
   logic [15:0] held_after;
   logic [15:0] since;
   logic [15:0] opened;
-  logic        stall;
+  logic [15:0] progress;
 
   always @(posedge clk) begin
     quiet <= short_seen ? 13'd0 : (quiet == 13'h1fff ? quiet : quiet + 13'd1);
+    cuts <= short_seen ? 16'd0 : cuts + {15'd0, flush_cut && quiet != 13'h1fff};
   end
 
   assign elapsed = {5'd0, flush_row, flush_column};
@@ -41,9 +50,12 @@
 
   // Invariants
   // Opened is the stripe's line count up to 4, which bounds the cycles since
-  // its opening. Stall marks queued ends that will wait out the end of a flush.
+  // its opening.
   assign opened = stripe_open ? (line_index < 4'd4 ? {12'd0, line_index} : 16'd4) : 16'd0;
-  assign stall = flush_active && !end_due ? held_before + elapsed >= 16'd2048 : held_before >= 16'd2040;
+
+  // A flush runs only while the open stripe, if any, is below its fourth line.
+  // Progress counts the line starts towards the next stop, which comes at four.
+  assign progress = flush_active && stripe_open ? {12'd0, line_index} + 16'd1 : 16'd0;
 
   always @* begin
     if (stripe_open) assert (since + 16'd1 >= opened);
@@ -56,7 +68,10 @@
     if (end_due && ends_after != 12'd0) assert (held_after + since <= 16'd2047);
     if (flush_active && !end_due) assert (held_before + elapsed <= 16'(HOLD));
     if (end_due) assert (held_before + 16'd2047 <= 16'(HOLD));
-    if (ends_before != 12'd0) assert (held_before + since + {15'd0, stall} <= 16'(DRAIN));
+    if (ends_before != 12'd0) assert (held_before + since <= 16'd2048 + cuts);
+    if (flush_active && stripe_open) assert (line_index < 4'd4);
+    if (flush_active && stripe_open) assert ({12'd0, line_index} + 16'd1 <= elapsed);
+    if (quiet != 13'h1fff) assert ({16'd0, cuts} * 32'd5 + {16'd0, progress} <= {16'd0, since} + 32'd2);
   end
 
   // Drain bound
--- a/tb/formal/end_queue_released.sv
+++ b/tb/formal/end_queue_released.sv
@@ -0,0 +1,6 @@
+// Drain bound of the released end queue, 2,049 cycles, on a fixed deframer
+bind pic_deframer end_queue_drain #(.DRAIN(2049)) drain (
+  .clk(clk), .rst_n(rst_n), .short_seen(short_seen), .flush_cut(flush_cut), .stripe_open(stripe_open),
+  .line_index(line_index), .line_full(line_full), .flush_active(flush_active), .flush_row(flush_row),
+  .flush_column(flush_column), .end_due(end_due), .release_end(release_end), .ends_before(ends_before),
+  .ends_after(ends_after));
--- a/tb/formal/end_queue_trace.sv
+++ b/tb/formal/end_queue_trace.sv
@@ -0,0 +1,44 @@
+// Fixed input sequence that keeps queued short-stripe ends waiting on a fixed
+// deframer. A stripe of five lines is restarted as its line 4 is cut, and 2,044
+// short stripes follow during its flush. The last one then opens four lines, is
+// restarted, and every restart is followed by four cut lines, whose last stops
+// the flush that the restart started. Each stop holds the queue for a cycle,
+// and the last end leaves 2,556 cycles after the last short stripe.
+module end_queue_trace (
+  input logic clk
+);
+
+  logic [12:0] step = 13'd0;
+  logic [12:0] beat;
+  logic [2:0]  phase = 3'd0;
+  logic        line;
+  logic        stripe;
+
+  always @(posedge clk) begin
+    if (step != 13'h1fff) step <= step + 13'd1;
+    if (step >= 13'd2067) phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
+  end
+
+  // Beats from step 13 on
+  assign beat = step - 13'd13;
+
+  always_comb begin
+    line = 1'b0;
+    stripe = 1'b0;
+    if (beat <= 13'd2049) begin
+      line = 1'b1;
+      stripe = beat == 13'd0 || beat >= 13'd5;
+    end else if (beat < 13'd5054) begin
+      line = 1'b1;
+      stripe = beat >= 13'd2054 && phase == 3'd0;
+    end
+  end
+
+  pic_deframer deframer (
+    .clk(clk), .rst_n(step >= 13'd10), .scan_en(1'b0), .beat_valid(step >= 13'd13 && beat < 13'd5054),
+    .beat_pixels(8'd0), .beat_line(line), .beat_stripe(stripe), .beat_packet(1'b0), .window_valid(),
+    .window_flush(), .window_column(), .window_count(), .window_line(), .window_inside(), .window_check(),
+    .window_centre_start(), .window_end(), .window_end_short(), .write_valid(), .write_column(), .write_count(),
+    .write_pixels(), .stripe_start(), .line_event(), .stripe_end_event(), .framing_errors());
+
+endmodule
--- a/tb/formal/mark_window_trace.sv
+++ b/tb/formal/mark_window_trace.sv
@@ -4,7 +4,10 @@
 // has four whole lines, the last of which starts as that flush ends, so its
 // centre start is seen by the lane. The stripe's own flush then sends line 5,
 // checked, right after the last of the 511 queued ends, which comes with
-// beat 511 of line 4.
+// beat 511 of line 4. That holds for the released deframer. The fixed one
+// counts the flush lines among the eight lines that the cut line 0
+// suppresses, so line 5 is not checked there and the sequence keeps the
+// stricter rule.
 module mark_window_trace (
   input logic clk
 );
--- a/tb/formal/mutants.sby
+++ b/tb/formal/mutants.sby
@@ -54,13 +54,15 @@
 end_queue: depth 4
 
 [engines]
+# The queue task's induction is listed first, so that it starts first on a single
+# core; PDR does not end on that task
+end_queue: smtbmc yices
 bmc: abc bmc3
 ~bmc: abc pdr
 # The deframer-alone tasks also run PDR after signal correspondence, without the
 # anytime schedule: the engine adds -l to pdr, and a second -l turns it off again
 mark_window: abc scorr; pdr -l
 first_window: abc scorr; pdr -l
-end_queue: smtbmc yices
 
 [script]
 settings_load: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv settings_load_check.sv
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -2311,6 +2311,32 @@
     resets_running = 0;
   endtask
 
+  // The start of write_buffer that makes a held write meet the flush's read
+  // twice: 512 edges after the end marker, with line 0 one beat short. Line
+  // 1's beat 0 is held, meets the read of its column again and lets the write
+  // behind it go first. The later stripe's own flush starts with centre line
+  // 5, which is checked, and line 1 is the oldest line in its window. A 5 x 5
+  // block at pixels 1 to 5 of lines 1 to 5, with nothing below it, is the only
+  // cover of line 5's pixels there, so without that write they are flagged.
+  // The earlier stripe has 11 or 12 lines, so that line 1 falls on each
+  // line-buffer SRAM once.
+  task automatic test_held_write();
+    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
+    wait_idle();
+    for (int h = 0; h < HEADS; h++) begin
+      head_driver d = driver[h];
+      for (int k = 0; k < 2; k++) begin
+        stripe_pattern later = new(null, 0, 0);
+        later.add_rect(1, 5, 1, 5, 1);
+        d.stripe(scatter_pattern(11 + k, 10), 11 + k);
+        d.after_end(512);
+        d.line(later, 0, 1, 0, 0, 3, BEATS - 1);
+        for (int y = 1; y < 9; y++) d.line(later, y, 0, y == 8);
+      end
+    end
+    wait_idle();
+  endtask
+
   // Summary
 
   task automatic report();
@@ -2375,6 +2401,7 @@
       "flush_random": test_flush_random();
       "write_buffer": test_write_buffer();
       "reset_packet": test_reset_packet();
+      "held_write": test_held_write();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
