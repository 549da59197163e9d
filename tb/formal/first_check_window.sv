// First-beat rule, checked term, on a deframer's window outputs: the slots that
// the lane's window former will present are held to the rule of the encoder's
// slot inputs. Asserted on the deframer alone, assumed where the top drives
// lane 0.
module first_check_window #(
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

  logic slot_valid;
  logic slot_first;
  logic slot_check;
  logic slot_end;
  logic slot_end_after;

  window_front front (
    .clk(clk), .rst_n(rst_n), .window_valid(window_valid), .window_column(window_column),
    .window_check(window_check), .window_centre_start(window_centre_start), .window_end(window_end),
    .slot_valid(slot_valid), .slot_zero(), .slot_first(slot_first), .slot_check(slot_check),
    .slot_end(slot_end), .slot_end_after(slot_end_after), .line_centre_start(), .line_end_two());

  first_flag_rule #(.ASSUME(ASSUME), .TERMS(2'b10)) slot_rule (
    .clk(clk), .rst_n(rst_n), .slot_valid(slot_valid), .slot_end(slot_end), .slot_end_after(slot_end_after),
    .slot_first(slot_first), .slot_check(slot_check), .compare_on(1'b0));

endmodule
