diff -ruN a/tb/pic_tb.sv b/tb/pic_tb.sv
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -1214,6 +1214,122 @@
     wait_idle();
   endtask
 
+  // Isolated pixels
+
+  // Single pixels on the edges and corners of the lines and of the stripe,
+  // where no pixel is isolated, with one interior pixel
+  function automatic stripe_pattern edge_pixels(int lines);
+    stripe_pattern p = new(null, 0, 0);
+    int last = lines - 1;
+    p.draw(0, 0);
+    p.draw(PIXELS - 1, 0);
+    p.draw(0, last);
+    p.draw(PIXELS - 1, last);
+    p.draw(0, 4);
+    p.draw(PIXELS - 1, 5);
+    p.draw(1000, 0);
+    p.draw(1100, last);
+    p.draw(2500, 4);
+    return p;
+  endfunction
+
+  // Single pixels one in from every edge and corner, on both sides of beat
+  // boundaries, pairs one pixel apart (all isolated) and touching pairs (none)
+  function automatic stripe_pattern inner_pixels(int lines);
+    stripe_pattern p = new(null, 0, 0);
+    int last = lines - 1;
+    p.draw(1, 1);
+    p.draw(PIXELS - 2, 1);
+    p.draw(1, last - 1);
+    p.draw(PIXELS - 2, last - 1);
+    p.draw(1, 4);
+    p.draw(PIXELS - 2, 5);
+    p.draw(1200, 1);
+    p.draw(1300, last - 1);
+    p.draw(207, 2);
+    p.draw(312, 4);
+    p.draw(519, 6);
+    p.draw(2000, 3);
+    p.draw(2002, 3);
+    p.draw(2100, 2);
+    p.draw(2102, 4);
+    p.draw(2400, 3);
+    p.draw(2400, 5);
+    p.draw(2200, 3);
+    p.draw(2201, 3);
+    p.draw(2300, 3);
+    p.draw(2301, 4);
+    p.draw(2600, 3);
+    p.draw(2600, 4);
+    return p;
+  endfunction
+
+  // Isolated pixels of both values on a tile's layout: a set pixel in the
+  // background is extra and a width defect, a clear pixel inside a track is
+  // missing and a space defect, each in the beat of its isolated-pixel record
+  function automatic stripe_pattern isolated_tile_pattern(int pair, int x_offset, int y_offset, int lines, int count);
+    stripe_pattern p = new(layout[pair], x_offset, y_offset);
+    for (int n = 0; n < count; n++)
+      for (int attempt = 0; attempt < 200; attempt++) begin
+        int x = rng.range(16, PIXELS - 32);
+        int y = rng.range(1, lines - 2);
+        bit value = n % 2 == 0;
+        if (p.region_is(x, x, y, y, value ? 2 : 1, !value)) begin
+          p.add_rect(x, x, y, y, value);
+          break;
+        end
+      end
+    return p;
+  endfunction
+
+  // Directed stripes with every checker setting, then all heads streaming
+  // speckles back to back, then isolated pixels beside the comparator's
+  // defects against a ready tile
+  task automatic test_isolated();
+    int start;
+    int order[HEADS] = '{OFF, PLAN, SWAP, OFF};
+    ready.low_percent = 3;
+    ready.burst_max = 4;
+    for (int h = 0; h < HEADS; h++) begin
+      stripe_pattern edges = edge_pixels(10);
+      stripe_pattern inner = inner_pixels(10);
+      edges.inverted = h % 2 == 1;
+      inner.inverted = h % 2 == 1;
+      send_preset(h, order[h]);
+      driver[h].stripe(edges, 10);
+      driver[h].stripe(inner, 10);
+    end
+    wait_idle();
+    while (!model.flush_idle()) @(posedge clk);
+
+    // One record for the interior pixel of the edge stripe and 16 for the
+    // 17 isolated pixels of the inner stripe, two of which share a beat
+    for (int h = 0; h < HEADS; h++)
+      if (model.head[h].made_by_class[10] != 17)
+        note_failure($sformatf("head %0d: %0d isolated-pixel records in the directed stripes, expected 17", h,
+                               model.head[h].made_by_class[10]));
+
+    for (int h = 0; h < HEADS; h++) send_preset(h, OFF);
+    wait_idle();
+    start = edge_number + 10;
+    for (int h = 0; h < HEADS; h++) begin
+      driver[h].hold_until(start);
+      driver[h].stripe(noise_pattern(25, 0), 9);
+      driver[h].stripe(noise_pattern(25, 0), 6);
+    end
+    wait_idle();
+
+    upload_tile(0, layout[0], 256, 0);
+    upload_tile(1, layout[1], 256, 0);
+    for (int h = 0; h < HEADS; h++) begin
+      send_preset(h, h % 2 == 0 ? PLAN : SWAP);
+      driver[h].offset(2*h + 3, 7*h);
+    end
+    wait_idle();
+    for (int h = 0; h < HEADS; h++) driver[h].stripe(isolated_tile_pattern(h / 2, 2*h + 3, 7*h, 8, 12), 8);
+    wait_idle();
+  endtask
+
   // Summary
 
   task automatic report();
@@ -1222,14 +1338,15 @@
     foreach (board.board[h]) begin
       head_board b = board.board[h];
       head_state state = model.head[h];
-      $display("head %0d: %0d records taken (%0d counters), classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, status %0d; lost %0d; %0d stripes ended, at most %0d in one record; %0d lines checked, busiest %0d",
+      $display("head %0d: %0d records taken (%0d counters), classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, isolated %0d, status %0d; lost %0d; %0d stripes ended, at most %0d in one record; %0d lines checked, busiest %0d",
                h, b.transfers, b.counter_records, b.by_class[0], b.by_class[1], b.by_class[2], b.by_class[3],
-               b.by_class[4], b.by_class[8], b.by_class[9], b.by_class[15], b.lost_reported, b.ends_merged,
-               b.most_merged, state.checked_lines, state.busiest_line);
+               b.by_class[4], b.by_class[8], b.by_class[9], b.by_class[10], b.by_class[15], b.lost_reported,
+               b.ends_merged, b.most_merged, state.checked_lines, state.busiest_line);
       if (model_only) begin
-        $display("head %0d model: classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, status %0d", h,
+        $display("head %0d model: classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, isolated %0d, status %0d", h,
                  state.made_by_class[0], state.made_by_class[1], state.made_by_class[2], state.made_by_class[3],
-                 state.made_by_class[4], state.made_by_class[8], state.made_by_class[9], state.made_by_class[15]);
+                 state.made_by_class[4], state.made_by_class[8], state.made_by_class[9], state.made_by_class[10],
+                 state.made_by_class[15]);
         foreach (state.dumps[i])
           $display("head %0d dump at edge %0d: lines %0d, stripes %0d (from %0d), framing %0d, packet %0d", h,
                    state.dumps[i].edge_number, state.dumps[i].value[0], state.dumps[i].value[1], state.dumps[i].stripes_low,
@@ -1266,6 +1383,7 @@
       "framing": test_framing();
       "reset": test_reset();
       "random": test_random();
+      "isolated": test_isolated();
       default: note_failure({"unknown test ", test_name});
     endcase
     drain();
diff -ruN a/tb/formal/mutants.sby b/tb/formal/mutants.sby
--- a/tb/formal/mutants.sby
+++ b/tb/formal/mutants.sby
@@ -63,32 +63,32 @@
 end_queue: smtbmc yices
 
 [script]
-settings_load: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv settings_load_check.sv
-end_delay: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv end_delay_check.sv
-end_delay_short: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules_short.sv end_delay_check.sv
-window_inside_alone: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv window_inside_check.sv
-window_inside: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv window_inside_check.sv
+settings_load: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv settings_load_check.sv
+end_delay: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv end_delay_check.sv
+end_delay_short: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules_short.sv end_delay_check.sv
+window_inside_alone: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv window_inside_check.sv
+window_inside: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv window_inside_check.sv
 take_mark_alone: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv blocked_check.sv blocked_take_mark.sv
 take_lost: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv blocked_check.sv blocked_take_lost.sv
-mark_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
+mark_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
 mark_encoder: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv blocked_check.sv blocked_take_mark.sv mark_end_rule.sv mask_clock_rule.sv mask_clock_encoder.sv mark_end_encoder.sv
 first_encoder: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv first_beat_check.sv first_flag_rule.sv mask_clock_rule.sv mask_clock_encoder.sv first_flag_encoder.sv
 first_alone: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv first_beat_check.sv first_beat_encoder.sv mask_clock_rule.sv mask_clock_encoder.sv
 mark_alone: read_slang --top pic_encoder -G RULE_CHECKERS=5 clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_encoder.sv encoder_rules.sv blocked_check.sv blocked_take_mark.sv mask_clock_rule.sv mask_clock_encoder.sv
-first_head_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_on_head.sv
-first_on_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_on_head.sv
-first_check_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv
-mark_head_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
-end_after: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv end_after_check.sv end_after_lane.sv end_after_chain.sv
-end_after_alone: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv end_after_check.sv end_after_encoder.sv
+first_head_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_on_head.sv
+first_on_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_on_head.sv
+first_check_head: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv
+mark_head_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
+end_after: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv end_after_check.sv end_after_lane.sv end_after_chain.sv
+end_after_alone: read_slang --top pic_lane clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_rule_checker.sv pic_window_former.sv lane_rules.sv end_after_check.sv end_after_encoder.sv
 mark_window: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv window_front.sv mark_end_window.sv mark_window_deframer.sv
 mark_window_loose: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv window_front.sv mark_end_window.sv mark_window_deframer.sv
-mark_front: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv window_front.sv mark_end_window.sv mark_window_head.sv mark_front_aid.sv
-mark_front_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
+mark_front: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv window_front.sv mark_end_window.sv mark_window_head.sv mark_front_aid.sv
+mark_front_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv mark_end_rule.sv mark_end_head.sv
 first_window: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv first_end_window.sv first_end_deframer.sv
 first_window_loose: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv first_end_window.sv first_end_deframer.sv
-first_front: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv first_end_window.sv first_end_head.sv
-first_front_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv
+first_front: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv first_end_window.sv first_end_head.sv
+first_front_loose: read_slang --top pic_top clock_gate_model.sv macro_boxes.sv reset_rules.sv pic_clock_gate.sv pic_comparator.sv pic_counters.sv pic_defect_fifo.sv pic_deframer.sv pic_east_link.sv pic_encoder.sv pic_isolation_checker.sv pic_lane.sv pic_lane_settings.sv pic_line_buffer.sv pic_line_writer.sv pic_parser.sv pic_pass_through.sv pic_record_merger.sv pic_reset_pipe.sv pic_rule_checker.sv pic_sram_256x32.sv pic_sram_512x32.sv pic_tile_reader.sv pic_tile_store.sv pic_top.sv pic_window_former.sv top_rules.sv first_flag_rule.sv first_check_head.sv
 end_queue: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv end_queue_drain.sv end_queue_deframer.sv
 end_queue_loose: read_slang --top pic_deframer clock_gate_model.sv reset_rules.sv deframer_rules.sv pic_clock_gate.sv pic_deframer.sv end_queue_drain.sv end_queue_deframer.sv
 prep
@@ -219,6 +219,7 @@
 ../../rtl/pic_deframer.sv
 ../../rtl/pic_east_link.sv
 ../../rtl/pic_encoder.sv
+../../rtl/pic_isolation_checker.sv
 ../../rtl/pic_lane.sv
 ../../rtl/pic_lane_settings.sv
 ../../rtl/pic_line_buffer.sv
