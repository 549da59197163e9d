// Inputs of a proof: reset at the first edge, every reset at least MIN_LOW
// edges long, function mode
module reset_rules #(
  parameter int MIN_LOW = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic       started = 1'b0;
  logic [3:0] low_run = 4'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    low_run <= rst_n ? 4'd0 : (low_run == 4'd15 ? low_run : low_run + 4'd1);
  end

  always @(posedge clk) begin
    if (!started) assume (!rst_n);
    if (low_run != 4'd0 && low_run < 4'(MIN_LOW)) assume (!rst_n);
  end

  always @* assume (!scan_en);

endmodule
