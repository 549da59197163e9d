// The encoder's mask-stage clock as the lane gates it: open only for a slot
// that holds a centre beat
module mask_clock_rule (
  input logic clk,
  input logic scan_en,
  input logic slot_valid,
  input logic mask_clk
);

  logic gated_clk;

  sky130_fd_sc_hd__sdlclkp_4 gate (
    .CLK  (clk),
    .GATE (slot_valid),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

  always @* assume (mask_clk == gated_clk);

endmodule
