// Rule on a deframer's window outputs for the line-mark mutant: a stripe end
// that the lane will put in the slot of a checked centre beat 0, or in the slot
// before it after a closing beat 511, never comes on a line mark, a line whose
// count in the lane since the last centre start is a nonzero multiple of 512.
// Asserted on the deframer alone, assumed where the top drives lane 1. With
// LINE_MARKS cleared the rule is the stricter one of run R13, which allowed
// only the centre-start line itself, and which a deframer breaks.
module mark_end_window #(
  parameter bit ASSUME = 1'b0,
  parameter bit LINE_MARKS = 1'b1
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
  logic slot_valid;
  logic slot_zero;
  logic slot_first;
  logic slot_check;
  logic slot_end;
  logic slot_end_after;
  logic line_centre_start;
  logic line_mark;
  logic line_end_two;
  logic broken;

  window_front front (
    .clk(clk), .rst_n(rst_n), .window_valid(window_valid), .window_column(window_column),
    .window_check(window_check), .window_centre_start(window_centre_start), .window_end(window_end),
    .slot_valid(slot_valid), .slot_zero(slot_zero), .slot_first(slot_first), .slot_check(slot_check),
    .slot_end(slot_end), .slot_end_after(slot_end_after), .line_centre_start(line_centre_start),
    .line_mark(line_mark), .line_end_two(line_end_two));

  assign broken = slot_zero & slot_check & (LINE_MARKS ? line_mark : ~line_centre_start) &
                  ((slot_end & ~slot_end_after) | line_end_two);

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (ASSUME) assume (!broken);
      else assert (!broken);
    end
  end

endmodule
