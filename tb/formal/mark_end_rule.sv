// Rule on the encoder's slot inputs for the line-mark mutant: a stripe end never
// comes in the slot of a checked centre beat 0 of a line mark (centre line a
// nonzero multiple of 512), nor as an end after beat 511 in the slot before it.
// Asserted where the top drives the lane, assumed where the encoder stands alone.
module mark_end_rule #(
  parameter bit ASSUME = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        slot_valid,
  input logic        slot_end,
  input logic        slot_end_after,
  input logic [8:0]  slot_beat,
  input logic [15:0] slot_line,
  input logic        slot_check
);

  logic reset_seen = 1'b0;
  logic after_before = 1'b0;
  logic mark_beat;
  logic end_near;

  assign mark_beat = slot_valid & slot_check & (slot_beat == 9'd0) & (slot_line[8:0] == 9'd0) &
                     (slot_line[15:9] != 7'd0);
  assign end_near = (slot_end & ~slot_end_after) | after_before;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    after_before <= rst_n & slot_end & slot_end_after;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (ASSUME) assume (!(mark_beat && end_near));
      else assert (!(mark_beat && end_near));
    end
  end

endmodule
