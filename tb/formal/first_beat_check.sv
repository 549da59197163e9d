// Encoder mutant: the stripe's first centre beat no longer restarts the
// stripe flags. The term counts only on a first beat that is compared or
// checked, while its flag is clear and no stripe end comes in the same slot.
module first_beat_check (
  input logic clk,
  input logic rst_n,
  input logic record_valid,
  input logic record_first,
  input logic record_on,
  input logic record_check,
  input logic end_before,
  input logic stripe_compared,
  input logic stripe_checked
);

  logic reset_seen = 1'b0;
  logic restart_needed;

  assign restart_needed = record_valid & record_first & ~end_before &
                          ((record_on & ~stripe_compared) | (record_check & ~stripe_checked));

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) assert (!restart_needed);
  end

endmodule
