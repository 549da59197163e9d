// Lane mutant: a rule checker's centre row no longer reads as set outside the
// stripe. Every window beat that the former presents must have its centre row
// inside the stripe, so that the mutated term is never used.
module window_inside_check (
  input logic       clk,
  input logic       rst_n,
  input logic       window_valid,
  input logic [8:0] window_inside
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen) assert (!window_valid || window_inside[4]);
  end

endmodule

bind pic_window_former window_inside_check check (.clk(clk), .rst_n(rst_n), .window_valid(window_valid),
                                                  .window_inside(window_inside));
