// First-beat rule, checked term, on the window outputs of a deframer alone
bind pic_deframer first_check_window #(.ASSUME(1'b0)) first_window (
  .clk(clk), .rst_n(rst_n), .window_valid(window_valid), .window_column(window_column),
  .window_check(window_check), .window_centre_start(window_centre_start), .window_end(window_end));
