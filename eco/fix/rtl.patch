--- a/rtl/pic_deframer.sv
+++ b/rtl/pic_deframer.sv
@@ -4,8 +4,9 @@
 // modulo 8 across stripes for the line buffer, and is passed on as a write and,
 // from the stripe's fifth line, as a window beat. At a stripe's end a flush
 // timer sends the last four centre lines as window beats at one a cycle while
-// later lines are only written. Framing errors, check suppression and the
-// order of stripe-end pulses are kept here as well.
+// later lines are only written, unless one of them is a centre line, which
+// stops the flush. Framing errors, check suppression and the order of
+// stripe-end pulses are kept here as well.
 
 module pic_deframer (
   input  logic       clk,
@@ -50,6 +51,7 @@
   logic [3:0]  line_index;
   logic [5:0]  line_tile;
   logic [3:0]  suppress;
+  logic [3:0]  flush_suppress;
   logic        live_check;
 
   // Flush state
@@ -108,6 +110,15 @@
   assign live_index = opening ? 4'd0 : (next_line ? index_step : line_index);
   assign live_tile = opening ? 6'd0 : (next_line ? line_tile + 6'd1 : line_tile);
 
+  // Centre start inside a flush
+  // A stripe whose first lines were cut can start its first centre line while
+  // the flush of the stripe before still runs. That line takes the window at
+  // once and the flush stops, so that the lane sees the centre start. The
+  // flushed stripe then ends as a short one, with both flags clear.
+  logic flush_cut;
+
+  assign flush_cut = flush_active & live_start & (live_index >= 4'd4);
+
   // Stripe end
   // A restart that cuts a line ends the old stripe after its last complete
   // line, so the flush then starts from the line before the cut one.
@@ -146,43 +157,65 @@
   logic [5:0] flush_beat_tile;
   logic       flush_line_start;
 
-  assign flush_now = flush_active | start_now;
+  assign flush_now = (flush_active & ~flush_cut) | start_now;
   assign flush_beat_column = flush_active ? flush_column : 9'd0;
   assign flush_beat_row = flush_active ? flush_row : 2'd0;
   assign flush_beat_count = flush_active ? flush_count : restart_count;
   assign flush_beat_index = flush_active ? flush_index : restart_index;
   assign flush_beat_tile = flush_active ? flush_tile : restart_tile;
-  assign flush_line_start = (flush_active & flush_line_begin) | start_now;
+  assign flush_line_start = (flush_active & flush_line_begin & ~flush_cut) | start_now;
 
   // Check suppression
-  // A line of the wrong length suppresses the next 8 live or flush lines. A
-  // count of 9 is set in mid-line, so that the next line start brings it to 8.
-  logic [1:0] starts;
+  // A line of the wrong length suppresses the next 8 lines of its own stripe,
+  // its live lines and then its flush lines. A count of 9 is set in mid-line,
+  // so that the next line start brings it to 8. A stripe start clears the live
+  // count, because no window of a stripe holds the lines of the one before.
+  // The flush keeps a count of its own, taken over at the end marker: a line
+  // error while it runs suppresses the rest of it, since the lines after the
+  // error are written ahead of the flush's reads.
+  logic       line_error;
   logic [3:0] suppress_next;
   logic       check_next;
+  logic [3:0] flush_base;
+  logic [3:0] flush_suppress_next;
+  logic       flush_check_next;
 
-  assign starts = {1'b0, live_start} + {1'b0, flush_line_start};
+  assign line_error = long_error | marker_error | cut;
 
   always_comb begin
-    if (long_error | marker_error) begin
+    if (opening) begin
+      suppress_next = 4'd0;
+    end else if (long_error | marker_error) begin
       suppress_next = 4'd9;
     end else if (cut) begin
-      suppress_next = flush_line_start ? 4'd7 : 4'd8;
-    end else if (suppress > {2'd0, starts}) begin
-      suppress_next = suppress - {2'd0, starts};
+      suppress_next = 4'd8;
+    end else if (suppress > {3'd0, live_start}) begin
+      suppress_next = suppress - {3'd0, live_start};
     end else begin
       suppress_next = 4'd0;
     end
   end
 
+  assign check_next = ~line_error & (suppress <= 4'd1);
+
+  assign flush_base = start_now ? suppress : flush_suppress;
+
   always_comb begin
-    if (long_error | marker_error | cut) begin
-      check_next = 1'b0;
+    if (start_after_marker) begin
+      flush_suppress_next = suppress_next;
+    end else if (long_error | marker_error) begin
+      flush_suppress_next = 4'd9;
+    end else if (cut) begin
+      flush_suppress_next = flush_line_start ? 4'd7 : 4'd8;
+    end else if (flush_base > {3'd0, flush_line_start}) begin
+      flush_suppress_next = flush_base - {3'd0, flush_line_start};
     end else begin
-      check_next = suppress <= {2'd0, starts};
+      flush_suppress_next = 4'd0;
     end
   end
 
+  assign flush_check_next = ~line_error & (flush_base <= 4'd1);
+
   // Window beat of this cycle
   logic       live_window;
   logic       window_now;
@@ -192,7 +225,7 @@
   logic [8:0] inside_next;
   logic       check_now;
 
-  assign live_window = (in_line | live_start) & (live_index >= 4'd4) & ~flush_active;
+  assign live_window = (in_line | live_start) & (live_index >= 4'd4) & (~flush_active | flush_cut);
   assign window_now = live_window | flush_now;
   assign beat_column = live_start ? 9'd0 : beats;
   assign window_index = flush_now ? flush_beat_index : live_index;
@@ -206,7 +239,7 @@
 
   always_comb begin
     if (flush_now) begin
-      check_now = flush_line_start ? check_next : flush_check;
+      check_now = flush_line_start ? flush_check_next : flush_check;
     end else begin
       check_now = live_start ? check_next : live_check;
     end
@@ -216,13 +249,18 @@
   // A short stripe's end waits while an earlier stripe's flush runs, and is
   // sent after that stripe's own end pulse. Ends that were already waiting when
   // a flush began go out during it. The end is registered first to keep the
-  // beat decode out of the counters' adders.
+  // beat decode out of the counters' adders. A stopped flush sends its end in
+  // the cycle of the centre start, so that the lane has it before that
+  // stripe's first centre beat.
   logic short_seen;
   logic short_in_flush;
+  logic end_now;
   logic release_end;
   logic to_after;
   logic to_before;
 
+  assign end_now = end_due | flush_cut;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       short_seen <= 1'b0;
@@ -233,17 +271,17 @@
     end
   end
 
-  assign release_end = (ends_before != 12'd0) & ~end_due;
-  assign to_after = short_seen & short_in_flush & ~end_due;
-  assign to_before = short_seen & (~short_in_flush | end_due);
+  assign release_end = (ends_before != 12'd0) & ~end_now;
+  assign to_after = short_seen & short_in_flush & ~end_now;
+  assign to_before = short_seen & (~short_in_flush | end_now);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ends_before <= 12'd0;
       ends_after <= 12'd0;
     end else begin
-      ends_before <= ends_before + (end_due ? ends_after : 12'd0) + {11'd0, to_before} - {11'd0, release_end};
-      ends_after <= (end_due ? 12'd0 : ends_after) + {11'd0, to_after};
+      ends_before <= ends_before + (end_now ? ends_after : 12'd0) + {11'd0, to_before} - {11'd0, release_end};
+      ends_after <= (end_now ? 12'd0 : ends_after) + {11'd0, to_after};
     end
   end
 
@@ -259,9 +297,11 @@
       line_index <= 4'd0;
       line_tile <= 6'd0;
       suppress <= 4'd0;
+      flush_suppress <= 4'd0;
       live_check <= 1'b0;
     end else begin
       suppress <= suppress_next;
+      flush_suppress <= flush_suppress_next;
       if (live_start) begin
         live_check <= check_next;
       end
@@ -308,9 +348,9 @@
       flush_check <= 1'b0;
       end_due <= 1'b0;
     end else begin
-      end_due <= flush_last;
+      end_due <= flush_last & ~flush_cut;
       if (flush_line_start) begin
-        flush_check <= check_next;
+        flush_check <= flush_check_next;
       end
       if (start_after_marker) begin
         flush_active <= 1'b1;
@@ -330,6 +370,8 @@
         flush_count <= restart_count;
         flush_index <= restart_index;
         flush_tile <= restart_tile;
+      end else if (flush_cut) begin
+        flush_active <= 1'b0;
       end else if (flush_active) begin
         flush_column <= flush_column + 9'd1;
         flush_line_begin <= flush_line_end;
@@ -363,8 +405,8 @@
       framing_errors <= 2'd0;
     end else begin
       window_valid <= window_now;
-      window_end <= end_due | release_end;
-      window_end_short <= ~end_due & release_end;
+      window_end <= end_now | release_end;
+      window_end_short <= flush_cut | release_end;
       write_valid <= in_line | live_start;
       stripe_start <= opening;
       line_event <= live_start;
--- a/rtl/pic_line_writer.sv
+++ b/rtl/pic_line_writer.sv
@@ -2,9 +2,12 @@
 //
 // A live beat is registered here and written to its SRAM one cycle later, in
 // the byte slot of its line. A write that meets the read of its own column in
-// the same cycle waits a cycle in a one-beat buffer, and later writes queue
-// behind it. Each SRAM has its own copy of this logic, fed from its own
-// deframer copy, so that its ports are driven from the channel beside it.
+// the same cycle waits in a one-beat buffer, and later writes queue behind it.
+// A held write that meets a read of its column again gives way to the write
+// behind it, which is then of another column; when both meet the read, which
+// happens only behind a line of one beat, the held write is dropped. Each SRAM
+// has its own copy of this logic, fed from its own deframer copy, so that its
+// ports are driven from the channel beside it.
 
 module pic_line_writer #(
   parameter logic PARITY = 1'b0
@@ -58,18 +61,22 @@
   logic [8:0] pending_column;
   logic [2:0] pending_count;
   logic [7:0] pending_pixels;
-  logic       collide;
+  logic       held_hit;
+  logic       store_hit;
+  logic       use_store;
   logic       write_now;
   logic       hold_load;
   logic       held_clk;
 
-  assign pending_valid = held_valid | store_valid;
-  assign pending_column = held_valid ? held_column : store_column;
-  assign pending_count = held_valid ? held_count : store_count;
-  assign pending_pixels = held_valid ? held_pixels : store_pixels;
-  assign collide = pending_valid & read_valid & (pending_column == read_column);
-  assign write_now = pending_valid & ~collide;
-  assign hold_load = store_valid & (held_valid ? ~collide : collide);
+  assign held_hit = held_valid & read_valid & (held_column == read_column);
+  assign store_hit = read_valid & (store_column == read_column);
+  assign use_store = ~held_valid | held_hit;
+  assign pending_valid = use_store ? store_valid : 1'b1;
+  assign pending_column = use_store ? store_column : held_column;
+  assign pending_count = use_store ? store_count : held_count;
+  assign pending_pixels = use_store ? store_pixels : held_pixels;
+  assign write_now = pending_valid & ~(use_store & store_hit);
+  assign hold_load = store_valid & (held_valid ? (~held_hit | store_hit) : store_hit);
 
   pic_clock_gate held_gate (
     .clk         (clk),
@@ -90,7 +97,7 @@
       held_valid <= 1'b0;
     end else begin
       store_valid <= write_valid;
-      held_valid <= held_valid ? (collide | store_valid) : (store_valid & collide);
+      held_valid <= held_valid ? (held_hit | store_valid) : (store_valid & store_hit);
     end
   end
 
--- a/rtl/pic_tile_reader.sv
+++ b/rtl/pic_tile_reader.sv
@@ -133,7 +133,10 @@
   assign new_address = {tile_row, tile_beat[3:1]};
   assign new_due = now + 3'd5;
   assign head_slack = queue_due[0] - now;
-  assign head_late = (head_slack < 3'd2) | (head_slack > 3'd4);
+  // An entry that has a slack of 2 outside this head's slot is dropped at
+  // once. It would be late at the next slot, and waiting for it there would
+  // make the entry behind it late too, and so on for the rest of the stripe.
+  assign head_late = (head_slack < 3'd2) | (head_slack > 3'd4) | ((head_slack == 3'd2) & ~grant);
   assign request_valid = queue_valid[0] & ~head_late;
   assign request_address = queue_address[0];
   assign queue_pop = queue_valid[0] & (head_late | grant);
