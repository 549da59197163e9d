// Reset registers: two at the pin for the top, one more for the lanes

module pic_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic lane_rst_n
);

  logic sampled_rst_n;

  always_ff @(posedge clk) begin
    sampled_rst_n <= rst_n;
    top_rst_n <= sampled_rst_n;
    lane_rst_n <= top_rst_n;
  end

endmodule
