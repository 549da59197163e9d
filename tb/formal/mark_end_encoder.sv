// Line-mark rule as an assumption on the encoder's inputs
bind pic_encoder mark_end_rule #(.ASSUME(1'b1)) mark_rule (
  .clk(clk), .rst_n(rst_n), .slot_valid(slot_valid), .slot_end(slot_end), .slot_end_after(slot_end_after),
  .slot_beat(slot_beat), .slot_line(slot_line), .slot_check(slot_check));
