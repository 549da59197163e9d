The fixed deframer in a form of equal function for the layout ECO. Its end counters are summed as in the frozen
RTL, with end_due alone, and a stopped flush selects its own sums behind the adders, so that the patch keeps the
frozen adders and the late centre start passes one multiplexer. The layout ECO is guided by this form; it is proved
equal to the fixed RTL, which stays the design.

--- a/rtl/pic_deframer.sv
+++ b/rtl/pic_deframer.sv
@@ -256,8 +256,6 @@
   logic short_in_flush;
   logic end_now;
   logic release_end;
-  logic to_after;
-  logic to_before;
 
   assign end_now = end_due | flush_cut;
 
@@ -272,16 +270,31 @@
   end
 
   assign release_end = (ends_before != 12'd0) & ~end_now;
-  assign to_after = short_seen & short_in_flush & ~end_now;
-  assign to_before = short_seen & (~short_in_flush | end_now);
+
+  // The counts are summed as before the fix, with end_due alone, and a stopped
+  // flush selects its own sums behind them, so that the late centre start
+  // passes one multiplexer rather than the adders
+  logic        release_due;
+  logic        to_after_due;
+  logic        to_before_due;
+  logic [11:0] before_due;
+  logic [11:0] after_due;
+  logic [11:0] before_cut;
+
+  assign release_due = (ends_before != 12'd0) & ~end_due;
+  assign to_after_due = short_seen & short_in_flush & ~end_due;
+  assign to_before_due = short_seen & (~short_in_flush | end_due);
+  assign before_due = ends_before + (end_due ? ends_after : 12'd0) + {11'd0, to_before_due} - {11'd0, release_due};
+  assign after_due = (end_due ? 12'd0 : ends_after) + {11'd0, to_after_due};
+  assign before_cut = ends_before + ends_after + {11'd0, short_seen};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ends_before <= 12'd0;
       ends_after <= 12'd0;
     end else begin
-      ends_before <= ends_before + (end_now ? ends_after : 12'd0) + {11'd0, to_before} - {11'd0, release_end};
-      ends_after <= (end_now ? 12'd0 : ends_after) + {11'd0, to_after};
+      ends_before <= flush_cut ? before_cut : before_due;
+      ends_after <= flush_cut ? 12'd0 : after_due;
     end
   end
 
