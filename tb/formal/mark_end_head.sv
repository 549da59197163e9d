// Line-mark rule where the top drives lane 1
bind pic_top.u_lane1 mark_end_rule #(.ASSUME(1'b0)) mark_rule (
  .clk(clk), .rst_n(rst_n), .slot_valid(flag_valid), .slot_end(flag_end), .slot_end_after(flag_end_after),
  .slot_beat(flag_beat), .slot_line(flag_line), .slot_check(flag_check));
