// One flop driving the chip select of one SRAM, for the clock uncertainty at the SRAM's clock pin (run R41)
module uncertainty_case(input clk, input d, output q);
  wire a;
  sky130_fd_sc_hd__dfxtp_1 f(.CLK(clk), .D(d), .Q(a));
  sky130_sram_1kbyte_1rw1r_32x256_8 m(.clk0(clk), .csb0(a), .web0(1'b1), .clk1(clk), .csb1(1'b1));
  assign q = a;
endmodule
