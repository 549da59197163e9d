// Encoder mutant: the comparator flag of a stripe end that goes after a
// closing beat 511 takes the inverse of its merge term. The term is ANDed with
// new_compared, which an end of a short stripe clears, so it can change what
// is written only if the end of a longer stripe takes that path.
module end_after_check (
  input logic clk,
  input logic rst_n,
  input logic end_after,
  input logic record_end_short
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) assert (!end_after || record_end_short);
  end

endmodule
