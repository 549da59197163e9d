// Line-mark rule on the window outputs of head 1's deframer, as the lane's front
// takes them
bind pic_top mark_end_window #(.ASSUME(1'b1)) mark_window (
  .clk(clk), .rst_n(top_rst_n), .window_valid(head[1].window_valid), .window_column(head[1].window_column),
  .window_check(head[1].window_check), .window_centre_start(head[1].window_centre_start),
  .window_end(head[1].window_end));
