// Lane mutant: the flag stage's settings follow the erosion stage's every
// cycle instead of at load_flag. The copy that the mutant would hold is
// kept beside the real one and must always match it.
module settings_load_check #(
  parameter int WIDTH = 135
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] erosion,
  input logic [WIDTH-1:0] flag
);

  logic             reset_seen = 1'b0;
  logic [WIDTH-1:0] flag_mutant;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    flag_mutant <= rst_n ? erosion : '0;
  end

  always @(posedge clk) begin
    if (reset_seen) assert (flag_mutant == flag);
  end

endmodule

bind pic_lane_settings settings_load_check check (.clk(clk), .rst_n(rst_n), .erosion(erosion), .flag(flag));
