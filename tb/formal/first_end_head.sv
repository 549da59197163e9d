// First-beat end rule on the window outputs of head 0's deframer
bind pic_top first_end_window #(.ASSUME(1'b1)) first_end (
  .clk(clk), .rst_n(top_rst_n), .window_valid(head[0].window_valid), .window_column(head[0].window_column),
  .window_check(head[0].window_check), .window_centre_start(head[0].window_centre_start),
  .window_end(head[0].window_end));
