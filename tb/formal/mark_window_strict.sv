// Stricter line-mark rule of run R13 on the window outputs of a deframer alone
bind pic_deframer mark_end_window #(.ASSUME(1'b0), .LINE_MARKS(1'b0)) strict_rule (
  .clk(clk), .rst_n(rst_n), .window_valid(window_valid), .window_column(window_column),
  .window_check(window_check), .window_centre_start(window_centre_start), .window_end(window_end));
