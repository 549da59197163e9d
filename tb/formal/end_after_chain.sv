// Steps of the end_after proof on the top, for head 0. The end of a stripe
// of 4 lines or more leaves the deframer one cycle behind the flush's last
// beat, column 511, and keeps that distance down to the lane, where that beat
// closes the line. The flush beats ahead of it are consecutive columns, and
// the lane counts them. Each step below follows from the others in one cycle,
// which lets PDR close the proof without unrolling a flush.
module end_after_chain (
  input logic       clk,
  input logic       top_rst_n,
  input logic       lane_rst_n,

  // deframer
  input logic       flush_active,
  input logic [8:0] flush_column,
  input logic       flush_line_end,
  input logic       end_due,
  input logic       window_valid,
  input logic       window_flush,
  input logic [8:0] window_column,
  input logic       window_end,
  input logic       window_end_short,

  // line buffer
  input logic       valid2,
  input logic       first2,
  input logic       end2,
  input logic       end_short2,
  input logic       valid3,
  input logic       first3,
  input logic       end3,
  input logic       end_short3,
  input logic       win_valid,
  input logic       win_first,
  input logic       win_end,
  input logic       win_end_short,

  // lane
  input logic       beat_valid,
  input logic       beat_first,
  input logic       end_marker,
  input logic       end_short,
  input logic       line_open,
  input logic [8:0] beat_count,
  input logic       end_delayed,
  input logic       short_delayed,
  input logic       close_pending,
  input logic       former_end,
  input logic       former_end_after,
  input logic       former_end_short,
  input logic       erosion_end,
  input logic       erosion_end_after,
  input logic       erosion_end_short,
  input logic       flag_end,
  input logic       flag_end_after,
  input logic       flag_end_short
);

  // Flush beats and their columns at stages 2 to 5, beside the pipeline
  logic       flush1;
  logic       flush2 = 1'b0;
  logic       flush3 = 1'b0;
  logic       flush4 = 1'b0;
  logic       flush5 = 1'b0;
  logic [8:0] column2 = '0;
  logic [8:0] column3 = '0;
  logic [8:0] column4 = '0;
  logic [8:0] column5 = '0;

  assign flush1 = window_valid & window_flush;

  always @(posedge clk) begin
    flush2 <= top_rst_n & flush1;
    flush3 <= top_rst_n & flush2;
    flush4 <= top_rst_n & flush3;
    flush5 <= lane_rst_n & flush4;
    column2 <= window_column;
    column3 <= column2;
    column4 <= column3;
    column5 <= column4;
  end

  // Long ends
  logic long0;
  logic long1;
  logic long2;
  logic long3;
  logic long4;
  logic long5;

  assign long0 = end_due;
  assign long1 = window_end & ~window_end_short;
  assign long2 = end2 & ~end_short2;
  assign long3 = end3 & ~end_short3;
  assign long4 = win_end & ~win_end_short;
  assign long5 = end_marker & ~end_short;

  always @(posedge clk) begin
    // the lane leaves reset one cycle after the top
    if (!lane_rst_n) assert (!flush_active && !end_due && !window_valid && !window_end && !valid2 && !end2 &&
                             !valid3 && !end3 && !win_valid && !win_end && !flush2 && !flush3 && !flush4);

    // flush beats in consecutive columns
    if (flush_active) assert (flush_line_end == (flush_column == 9'd511));
    if (flush_active && flush_column != 9'd0) assert (flush1 && window_column == flush_column - 9'd1);
    if (flush1 && window_column != 9'd0) assert (flush2 && column2 == window_column - 9'd1);
    if (flush2 && column2 != 9'd0) assert (flush3 && column3 == column2 - 9'd1);
    if (flush3 && column3 != 9'd0) assert (flush4 && column4 == column3 - 9'd1);
    if (flush4 && column4 != 9'd0) assert (flush5 && column5 == column4 - 9'd1);

    // stage flags of a flush beat
    if (flush2) assert (valid2 && first2 == (column2 == 9'd0));
    if (flush3) assert (valid3 && first3 == (column3 == 9'd0));
    if (flush4) assert (win_valid && win_first == (column4 == 9'd0));
    if (flush5) assert (beat_valid && beat_first == (column5 == 9'd0));

    // the lane's count
    if (flush5 && column5 != 9'd0) assert (line_open && beat_count == column5 - 9'd1);

    // a long end follows column 511 and finds the lane's line closed
    if (long0) assert (flush1 && window_column == 9'd511);
    if (long1) assert (flush2 && column2 == 9'd511);
    if (long2) assert (flush3 && column3 == 9'd511);
    if (long3) assert (flush4 && column4 == 9'd511);
    if (long4) assert (flush5 && column5 == 9'd511);
    if (long5) assert (!line_open);
    if (end_delayed && !short_delayed) assert (!close_pending);
    if (former_end && !former_end_short) assert (!former_end_after);
    if (erosion_end && !erosion_end_short) assert (!erosion_end_after);
    if (flag_end && !flag_end_short) assert (!flag_end_after);
  end

endmodule

bind pic_top end_after_chain chain (
  .clk               (clk),
  .top_rst_n         (top_rst_n),
  .lane_rst_n        (lane_rst_n),
  .flush_active      (head[0].deframer.flush_active),
  .flush_column      (head[0].deframer.flush_column),
  .flush_line_end    (head[0].deframer.flush_line_end),
  .end_due           (head[0].deframer.end_due),
  .window_valid      (head[0].deframer.window_valid),
  .window_flush      (head[0].deframer.window_flush),
  .window_column     (head[0].deframer.window_column),
  .window_end        (head[0].deframer.window_end),
  .window_end_short  (head[0].deframer.window_end_short),
  .valid2            (head[0].line_buffer.valid2),
  .first2            (head[0].line_buffer.first2),
  .end2              (head[0].line_buffer.end2),
  .end_short2        (head[0].line_buffer.end_short2),
  .valid3            (head[0].line_buffer.valid3),
  .first3            (head[0].line_buffer.first3),
  .end3              (head[0].line_buffer.end3),
  .end_short3        (head[0].line_buffer.end_short3),
  .win_valid         (head[0].line_buffer.win_valid),
  .win_first         (head[0].line_buffer.win_first),
  .win_end           (head[0].line_buffer.win_end),
  .win_end_short     (head[0].line_buffer.win_end_short),
  .beat_valid        (u_lane0.beat_valid),
  .beat_first        (u_lane0.beat_first),
  .end_marker        (u_lane0.end_marker),
  .end_short         (u_lane0.end_short),
  .line_open         (u_lane0.former.line_open),
  .beat_count        (u_lane0.former.beat_count),
  .end_delayed       (u_lane0.former.end_delayed),
  .short_delayed     (u_lane0.former.short_delayed),
  .close_pending     (u_lane0.former.close_pending),
  .former_end        (u_lane0.former.window_end),
  .former_end_after  (u_lane0.former.window_end_after),
  .former_end_short  (u_lane0.former.window_end_short),
  .erosion_end       (u_lane0.erosion_end),
  .erosion_end_after (u_lane0.erosion_end_after),
  .erosion_end_short (u_lane0.erosion_end_short),
  .flag_end          (u_lane0.flag_end),
  .flag_end_after    (u_lane0.flag_end_after),
  .flag_end_short    (u_lane0.flag_end_short)
);
