// Lane mutant: the window former's end_delayed register loses its reset and
// takes end_marker at every edge. Its only reader is window_end, which
// samples it at edges out of reset, and there the mutant's copy must match.
module end_delay_check (
  input logic clk,
  input logic rst_n,
  input logic end_marker,
  input logic end_delayed
);

  logic reset_seen = 1'b0;
  logic end_mutant;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    end_mutant <= end_marker;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) assert (end_mutant == end_delayed);
  end

endmodule

bind pic_window_former end_delay_check check (.clk(clk), .rst_n(rst_n), .end_marker(end_marker),
                                              .end_delayed(end_delayed));
