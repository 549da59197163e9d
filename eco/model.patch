diff -ruN a/model/pic_model_pkg.sv b/model/pic_model_pkg.sv
--- a/model/pic_model_pkg.sv
+++ b/model/pic_model_pkg.sv
@@ -279,7 +279,7 @@
       link_idle_required = 0;
       epoch_closed = 0;
       dense_allowed = 0;
-      dense_limit = 64;
+      dense_limit = 160;
       burst_limit = 12;
     endfunction
 
@@ -693,6 +693,24 @@
       return window[4][PIXELS+3:4] & ~opened[PIXELS+3:4];
     endfunction
 
+    // Isolated pixels: all eight neighbours differ from the pixel. A neighbour
+    // off the line or the stripe reads as equal to it, so edges never flag.
+    function line_t isolated_flags(stripe_state s, int centre, int last_row);
+      line_t flags = '0;
+      line_t rows[3];
+      if (centre < 1 || centre + 1 > last_row) return flags;
+      for (int r = 0; r < 3; r++) rows[r] = s.rows[(centre - 1 + r) % ROWS];
+      for (int x = 1; x < PIXELS - 1; x++) begin
+        bit value = rows[1][x];
+        bit differs = 1;
+        for (int dy = 0; dy < 3; dy++)
+          for (int dx = -1; dx <= 1; dx++)
+            if ((dy != 1 || dx != 0) && rows[dy][x + dx] == value) differs = 0;
+        flags[x] = differs;
+      end
+      return flags;
+    endfunction
+
     // Records of one centre line, in beat order and class order
     function void finish_centre_line(head_state state, stripe_state s, int centre, int last_row,
                                      line_status_e status, int beats, bit force_optional);
@@ -701,6 +719,7 @@
       line_t compare_mask;
       line_t missing;
       line_t extra;
+      line_t isolated;
       line_t centre_row;
       bit optional = force_optional || status == LINE_EITHER;
       int made = 0;
@@ -732,6 +751,7 @@
       centre_row = s.rows[centre % ROWS];
       missing = s.inner & ~centre_row & compare_mask;
       extra = centre_row & ~s.outer & compare_mask;
+      isolated = isolated_flags(s, centre, last_row);
       for (int k = 0; k < CHECKERS; k++) begin
         flags[k] = raw[k];
         for (int j = 0; j < k; j++)
@@ -752,6 +772,10 @@
           add_defect(state, 9, centre, c, extra[8*c +: 8], optional || s.tile_uncertain);
           per_beat[c]++;
         end
+        if (isolated[8*c +: 8] != 0) begin
+          add_defect(state, 10, centre, c, isolated[8*c +: 8], optional);
+          per_beat[c]++;
+        end
         made += per_beat[c];
         window_sum += per_beat[c];
         if (c >= BURST_BEATS) window_sum -= per_beat[c - BURST_BEATS];
