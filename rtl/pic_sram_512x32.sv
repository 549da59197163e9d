// 512x32 SRAM with port 0 for writes and port 1 for reads

module pic_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [8:0]  address0;
  logic [3:0]  mask0;
  logic [8:0]  address1;
  logic [31:0] unused_data0;

  // Pin drivers
  // The address and mask pins allow only a very small slew, so a large
  // inverter sits against each of them and is fed the complement.
  for (genvar i = 0; i < 9; i++) begin : address_driver
    (* keep = 1, dont_touch = "true" *)
    sky130_fd_sc_hd__inv_8 write_driver (
      .A (~write_address[i]),
      .Y (address0[i])
    );
    (* keep = 1, dont_touch = "true" *)
    sky130_fd_sc_hd__inv_8 read_driver (
      .A (~read_address[i]),
      .Y (address1[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : mask_driver
    (* keep = 1, dont_touch = "true" *)
    sky130_fd_sc_hd__inv_8 driver (
      .A (~write_mask[i]),
      .Y (mask0[i])
    );
  end

  // Both chip selects stay inactive during scan shift to keep the contents
  sky130_sram_2kbyte_1rw1r_32x512_8 memory (
    .clk0   (clk),
    .csb0   (~(write_enable & ~scan_en)),
    .web0   (1'b0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data),
    .dout0  (unused_data0),
    .clk1   (clk),
    .csb1   (~(read_enable & ~scan_en)),
    .addr1  (address1),
    .dout1  (read_data)
  );

endmodule
