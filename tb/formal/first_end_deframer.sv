// First-beat end rule on the window outputs of a deframer alone
bind pic_deframer first_end_window #(.ASSUME(1'b0)) first_end (
  .clk(clk), .rst_n(rst_n), .window_valid(window_valid), .window_column(window_column),
  .window_check(window_check), .window_centre_start(window_centre_start), .window_end(window_end));
