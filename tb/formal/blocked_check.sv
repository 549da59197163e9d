// Encoder mutants in the term blocked: 0 takes the line mark's term away,
// 1 inverts take_lost in the lost-records term. blocked acts only through
// enter_allowed, and when the two values of enter_allowed differ, nothing may
// enter under either of them.
module blocked_check #(
  parameter int MUTATION = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       record_valid,
  input logic       lost_held,
  input logic       take_lost,
  input logic       before_end_waiting,
  input logic       take_end,
  input logic       before_mark_waiting,
  input logic       take_mark,
  input logic       take,
  input logic       blocked,
  input logic [3:0] enter_plain,
  input logic [3:0] enter_taken
);

  logic reset_seen = 1'b0;
  logic blocked_mutant;
  logic enter_differs;

  always_comb begin
    if (MUTATION == 0) begin
      blocked_mutant = (lost_held & ~take_lost) | (before_end_waiting & ~take_end);
    end else begin
      blocked_mutant = (lost_held & take_lost) | (before_end_waiting & ~take_end) | (before_mark_waiting & ~take_mark);
    end
    enter_differs = record_valid & (blocked != blocked_mutant);
  end

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) assert (!enter_differs || (take ? enter_taken : enter_plain) == 4'd0);
  end

endmodule
