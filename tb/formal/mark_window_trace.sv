// Fixed input sequence that breaks the stricter line-mark rule on the window
// outputs of a deframer alone, on a line that is not a line mark. A long stripe is restarted while its line 4 is cut, and 511
// short stripes follow during its flush. The next stripe cuts its line 0 and
// has four whole lines, the last of which starts as that flush ends, so its
// centre start is seen by the lane. The stripe's own flush then sends line 5,
// checked, right after the last of the 511 queued ends, which comes with
// beat 511 of line 4.
module mark_window_trace (
  input logic clk
);

  logic [11:0] step = 12'd0;
  logic [11:0] beat;
  logic        line;
  logic        stripe;

  always @(posedge clk) begin
    if (step != 12'hfff) step <= step + 12'd1;
  end

  // Beats from step 13 on
  assign beat = step - 12'd13;

  always_comb begin
    line = 1'b0;
    stripe = 1'b0;
    if (beat == 12'd0 || (beat >= 12'd5 && beat <= 12'd516) || beat == 12'd2565) begin
      line = 1'b1;
      stripe = 1'b1;
    end else if ((beat >= 12'd1 && beat <= 12'd4) || beat == 12'd517 || beat == 12'd1029 || beat == 12'd1541 ||
                 beat == 12'd2053) begin
      line = 1'b1;
    end else if (beat == 12'd2564) begin
      stripe = 1'b1;
    end
  end

  pic_deframer deframer (
    .clk(clk), .rst_n(step >= 12'd10), .scan_en(1'b0), .beat_valid(step >= 12'd13), .beat_pixels(8'd0),
    .beat_line(line), .beat_stripe(stripe), .beat_packet(1'b0), .window_valid(), .window_flush(),
    .window_column(), .window_count(), .window_line(), .window_inside(), .window_check(),
    .window_centre_start(), .window_end(), .window_end_short(), .write_valid(), .write_column(), .write_count(),
    .write_pixels(), .stripe_start(), .line_event(), .stripe_end_event(), .framing_errors());

endmodule
