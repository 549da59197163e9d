// Rule on a deframer's window outputs for the first-beat mutant, checked term:
// a checked line whose second beat comes while a centre-start line is pending
// (the line that carries the stripe's first centre beat) follows a stripe end
// that came after every earlier window beat. An end in the cycle of a beat
// counts as after it. Lines are followed as the lane's window former takes
// them. Asserted on the deframer alone, assumed where the top drives lane 0.
module first_end_window #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       window_valid,
  input logic [8:0] window_column,
  input logic       window_check,
  input logic       window_centre_start,
  input logic       window_end
);

  logic reset_seen = 1'b0;
  logic beat_since_end = 1'b0;
  logic before_line = 1'b0;
  logic start_pending = 1'b0;
  logic line_check = 1'b0;
  logic line_open = 1'b0;
  logic [8:0] beat_count = 9'd0;
  logic first;
  logic second;
  logic broken;

  assign first = window_valid & (window_column == 9'd0);
  assign second = window_valid & (window_column != 9'd0) & line_open;
  assign broken = second & start_pending & line_check & before_line;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    if (!rst_n) begin
      beat_since_end <= 1'b0;
      before_line <= 1'b0;
      start_pending <= 1'b0;
      line_open <= 1'b0;
      beat_count <= 9'd0;
    end else begin
      if (first) begin
        line_open <= 1'b1;
        beat_count <= 9'd0;
      end else if (second) begin
        line_open <= beat_count != 9'd510;
        beat_count <= beat_count + 9'd1;
      end
      beat_since_end <= ~window_end & (beat_since_end | window_valid);
      if (first) begin
        before_line <= beat_since_end & ~window_end;
        start_pending <= start_pending | window_centre_start;
      end else begin
        before_line <= before_line & ~window_end;
        if (second) start_pending <= 1'b0;
      end
    end
    if (first) line_check <= window_check;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (ASSUME) assume (!broken);
      else assert (!broken);
    end
  end

endmodule
