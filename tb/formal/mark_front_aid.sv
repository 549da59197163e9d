// Invariants for k-induction where the top drives lane 1: the copy of the path
// in the line-mark rule on the window outputs matches the line buffer, the
// lane's input stage and its window former
module front_match (
  input logic        clk,
  input logic [2:0]  copy_valid,
  input logic [2:0]  copy_ends,
  input logic [2:0]  copy_first,
  input logic [2:0]  copy_check,
  input logic [2:0]  copy_centre,
  input logic        copy_lane_rst_n,
  input logic        copy_beat_valid,
  input logic        copy_end_marker,
  input logic        copy_beat_first,
  input logic        copy_beat_check,
  input logic        copy_beat_centre,
  input logic        copy_line_open,
  input logic [8:0]  copy_beat_count,
  input logic        copy_close_pending,
  input logic        copy_start_pending,
  input logic        copy_end_delayed,
  input logic        copy_end_two,
  input logic        copy_close_before,
  input logic        copy_line_check,
  input logic        copy_line_centre,
  input logic [15:0] copy_line_count,
  input logic [2:0]  valid,
  input logic [2:0]  ends,
  input logic [2:0]  first,
  input logic [2:0]  check,
  input logic [2:0]  centre,
  input logic        lane_rst_n,
  input logic        beat_valid,
  input logic        end_marker,
  input logic        beat_first,
  input logic        beat_check,
  input logic        beat_centre,
  input logic        line_open,
  input logic [8:0]  beat_count,
  input logic        close_pending,
  input logic        start_pending,
  input logic        end_delayed,
  input logic        window_end,
  input logic        window_end_after,
  input logic        line_check,
  input logic [15:0] line_count
);

  always @(posedge clk) begin
    assert (copy_valid == valid);
    assert (copy_ends == ends);
    assert (copy_first == first);
    assert (copy_check == check);
    assert (copy_centre == centre);
    assert (copy_lane_rst_n == lane_rst_n);
    assert (copy_beat_valid == beat_valid);
    assert (copy_end_marker == end_marker);
    assert (copy_beat_first == beat_first);
    assert (copy_beat_check == beat_check);
    assert (copy_beat_centre == beat_centre);
    assert (copy_line_open == line_open);
    assert (copy_beat_count == beat_count);
    assert (copy_close_pending == close_pending);
    assert (copy_start_pending == start_pending);
    assert (copy_end_delayed == end_delayed);
    assert (copy_end_two == window_end);
    assert (copy_close_before == window_end_after);
    assert (copy_line_check == line_check);
    assert (!copy_line_centre || line_count == 16'd0);
    assert (copy_line_count == line_count);
  end

endmodule

bind pic_top front_match mark_match (
  .clk(clk),
  .copy_valid(mark_window.front.valid), .copy_ends(mark_window.front.ends), .copy_first(mark_window.front.first),
  .copy_check(mark_window.front.check), .copy_centre(mark_window.front.centre),
  .copy_lane_rst_n(mark_window.front.lane_rst_n), .copy_beat_valid(mark_window.front.beat_valid),
  .copy_end_marker(mark_window.front.end_marker), .copy_beat_first(mark_window.front.beat_first),
  .copy_beat_check(mark_window.front.beat_check), .copy_beat_centre(mark_window.front.beat_centre),
  .copy_line_open(mark_window.front.line_open), .copy_beat_count(mark_window.front.beat_count),
  .copy_close_pending(mark_window.front.close_pending), .copy_start_pending(mark_window.front.start_pending),
  .copy_end_delayed(mark_window.front.end_delayed), .copy_end_two(mark_window.front.end_two),
  .copy_close_before(mark_window.front.close_before), .copy_line_check(mark_window.front.line_check),
  .copy_line_centre(mark_window.front.line_centre), .copy_line_count(mark_window.front.line_count),
  .valid({head[1].line_buffer.win_valid, head[1].line_buffer.valid3, head[1].line_buffer.valid2}),
  .ends({head[1].line_buffer.win_end, head[1].line_buffer.end3, head[1].line_buffer.end2}),
  .first({head[1].line_buffer.win_first, head[1].line_buffer.first3, head[1].line_buffer.first2}),
  .check({head[1].line_buffer.win_check, head[1].line_buffer.check3, head[1].line_buffer.check2}),
  .centre({head[1].line_buffer.win_centre_start, head[1].line_buffer.centre_start3,
           head[1].line_buffer.centre_start2}),
  .lane_rst_n(lane_rst_n), .beat_valid(u_lane1.beat_valid), .end_marker(u_lane1.end_marker),
  .beat_first(u_lane1.beat_first), .beat_check(u_lane1.beat_check), .beat_centre(u_lane1.beat_centre_start),
  .line_open(u_lane1.former.line_open), .beat_count(u_lane1.former.beat_count),
  .close_pending(u_lane1.former.close_pending), .start_pending(u_lane1.former.start_pending),
  .end_delayed(u_lane1.former.end_delayed), .window_end(u_lane1.former.window_end),
  .window_end_after(u_lane1.former.window_end_after), .line_check(u_lane1.former.line_check),
  .line_count(u_lane1.former.line_count));
