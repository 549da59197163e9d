// Behavioural model of the 512x32 SRAM macro for simulation

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] words [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  // Inputs are taken at the rising edge. Read data is held only until the
  // next rising edge, as on the macro, so a read word must be captured then.
  always @(posedge clk0) begin
    dout0 <= 32'bx;
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    dout1 <= 32'bx;
    select1 <= !csb1;
    address1 <= addr1;
  end

  // The macro gives no defined read data for this case
  always @(posedge clk0) begin
    if (!csb0 && !web0 && !csb1 && addr0 === addr1) begin
      $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0);
    end
  end

  // Writes and reads complete at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) words[address0][7:0] <= data0[7:0];
      if (mask0[1]) words[address0][15:8] <= data0[15:8];
      if (mask0[2]) words[address0][23:16] <= data0[23:16];
      if (mask0[3]) words[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= words[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= words[address1];
    end
  end

endmodule
