--- a/rtl/pic_counters.sv
+++ b/rtl/pic_counters.sv
@@ -5,7 +5,7 @@
 // the same cycle, so the copy holds every event of the beats before the dump.
 // The copies leave as status records, all five of one head before the next
 // head's. A dump that arrives while its head's copy is still being sent is
-// not taken.
+// held, one per head, and its copy is taken once the last record has passed.
 
 module pic_counters (
   input  logic            clk,
@@ -54,10 +54,23 @@
   logic [3:0][4:0][15:0] counter;
   logic [3:0][4:0][15:0] copy;
   logic [3:0]            pending;
+  logic [3:0]            held;
+  logic [3:0]            wanted;
   logic [3:0]            copy_load;
   logic [3:0]            copy_clk;
 
-  assign copy_load = dump_relay & ~pending;
+  // Held dumps
+  // A dump that finds the head's copy in flight waits, and a later one is
+  // answered by the same copy. The copy is taken in the first cycle after
+  // the fifth record of the one in flight has passed.
+  assign wanted = dump_relay | held;
+  assign copy_load = wanted & ~pending;
+
+  // No reset of its own: pending is clear from the first reset edge, so held
+  // is clear from the second, well inside the minimum reset length.
+  always_ff @(posedge clk) begin
+    held <= wanted & pending;
+  end
 
   for (genvar h = 0; h < 4; h++) begin : head
     always_ff @(posedge clk) begin
