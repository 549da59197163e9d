// Scan shift through the top's chains and the lanes' chains behind them

module pic_top_scan_tb;

  logic        clk;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  scan_shift_check #(
    .CHAINS (24)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Function inputs are held at 0
  pic_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .rast0_pixels (8'd0),
    .rast0_valid  (1'b0),
    .rast0_line   (1'b0),
    .rast0_stripe (1'b0),
    .rast0_packet (1'b0),
    .rast1_pixels (8'd0),
    .rast1_valid  (1'b0),
    .rast1_line   (1'b0),
    .rast1_stripe (1'b0),
    .rast1_packet (1'b0),
    .rast2_pixels (8'd0),
    .rast2_valid  (1'b0),
    .rast2_line   (1'b0),
    .rast2_stripe (1'b0),
    .rast2_packet (1'b0),
    .rast3_pixels (8'd0),
    .rast3_valid  (1'b0),
    .rast3_line   (1'b0),
    .rast3_stripe (1'b0),
    .rast3_packet (1'b0),
    .fmt0_pixels  (),
    .fmt0_valid   (),
    .fmt0_line    (),
    .fmt0_stripe  (),
    .fmt0_packet  (),
    .fmt1_pixels  (),
    .fmt1_valid   (),
    .fmt1_line    (),
    .fmt1_stripe  (),
    .fmt1_packet  (),
    .fmt2_pixels  (),
    .fmt2_valid   (),
    .fmt2_line    (),
    .fmt2_stripe  (),
    .fmt2_packet  (),
    .fmt3_pixels  (),
    .fmt3_valid   (),
    .fmt3_line    (),
    .fmt3_stripe  (),
    .fmt3_packet  (),
    .defect_data  (),
    .defect_valid (),
    .defect_ready (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
