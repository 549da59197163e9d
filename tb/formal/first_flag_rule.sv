// Rule on the encoder's slot inputs for the first-beat mutant: a stripe's first
// centre beat that is compared (checked) comes only after centre beats that were
// all compared (checked) since the last stripe end. An end before the beat in
// its own slot counts as earlier, an end after beat 511 as later. TERMS selects
// the compared term (bit 0) and the checked term (bit 1).
module first_flag_rule #(
  parameter bit ASSUME = 1'b0,
  parameter bit [1:0] TERMS = 2'b11
) (
  input logic clk,
  input logic rst_n,
  input logic slot_valid,
  input logic slot_end,
  input logic slot_end_after,
  input logic slot_first,
  input logic slot_check,
  input logic compare_on
);

  logic reset_seen = 1'b0;
  logic seen_off = 1'b0;
  logic seen_unchecked = 1'b0;
  logic end_before;
  logic before_off;
  logic before_unchecked;
  logic broken;

  assign end_before = slot_end & ~slot_end_after;
  assign before_off = seen_off & ~end_before;
  assign before_unchecked = seen_unchecked & ~end_before;
  assign broken = slot_valid & slot_first & ((TERMS[0] & compare_on & before_off) | (TERMS[1] & slot_check & before_unchecked));

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    if (!rst_n || (slot_end && slot_end_after)) begin
      seen_off <= 1'b0;
      seen_unchecked <= 1'b0;
    end else begin
      seen_off <= before_off | (slot_valid & ~compare_on);
      seen_unchecked <= before_unchecked | (slot_valid & ~slot_check);
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (ASSUME) assume (!broken);
      else assert (!broken);
    end
  end

endmodule
