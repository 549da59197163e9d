// First-beat rule, checked term only, where the top drives lane 0
bind pic_top.u_lane0 first_flag_rule #(.ASSUME(1'b0), .TERMS(2'b10)) first_rule (
  .clk(clk), .rst_n(rst_n), .slot_valid(flag_valid), .slot_end(flag_end), .slot_end_after(flag_end_after),
  .slot_first(flag_first), .slot_check(flag_check), .compare_on(compare_on));
