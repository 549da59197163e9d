// Scan shift through the lane's chains

module pic_lane_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(
    .CHAINS (4)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Function inputs are held at 0
  pic_lane dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .win_valid        (1'b0),
    .win_first        (1'b0),
    .win_live         (8'd0),
    .win_north        (32'd0),
    .win_south        (32'd0),
    .win_parity       (1'b0),
    .win_inside       (9'd0),
    .win_check        (1'b0),
    .win_centre_start (1'b0),
    .win_end          (1'b0),
    .win_end_short    (1'b0),
    .ref_valid        (1'b0),
    .ref_inner        (8'd0),
    .ref_outer        (8'd0),
    .cfg_valid        (1'b0),
    .cfg_addr         (4'd0),
    .cfg_data         (32'd0),
    .cfg_arm          (1'b0),
    .rec_valid        (),
    .rec_data         (),
    .rec_credit       (1'b0)
  );

endmodule
