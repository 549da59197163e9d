// First-beat rule, checked term, on the window outputs of head 0's deframer, as
// the lane's front takes them
bind pic_top first_check_window #(.ASSUME(1'b1)) first_window (
  .clk(clk), .rst_n(top_rst_n), .window_valid(head[0].window_valid), .window_column(head[0].window_column),
  .window_check(head[0].window_check), .window_centre_start(head[0].window_centre_start),
  .window_end(head[0].window_end));
