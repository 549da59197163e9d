// First-beat rule as an assumption on the encoder's inputs, and the check of the
// restart term
bind pic_encoder first_flag_rule #(.ASSUME(1'b1)) first_rule (
  .clk(clk), .rst_n(rst_n), .slot_valid(slot_valid), .slot_end(slot_end), .slot_end_after(slot_end_after),
  .slot_first(slot_first), .slot_check(slot_check), .compare_on(compare_on));
bind pic_encoder first_beat_check check (.*);
