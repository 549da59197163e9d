// Write side of one line-buffer SRAM
//
// A live beat is registered here and written to its SRAM one cycle later, in
// the byte slot of its line. A write that meets the read of its own column in
// the same cycle waits a cycle in a one-beat buffer, and later writes queue
// behind it. Each SRAM has its own copy of this logic, fed from its own
// deframer copy, so that its ports are driven from the channel beside it.

module pic_line_writer #(
  parameter logic PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [8:0]  read_column,

  input  logic        write_valid,
  input  logic [8:0]  write_column,
  input  logic [2:0]  write_count,
  input  logic [7:0]  write_pixels,

  output logic        sram_write_enable,
  output logic [3:0]  sram_write_mask,
  output logic [8:0]  sram_write_address,
  output logic [31:0] sram_write_data
);

  // Stage 2 write
  logic       store_valid;
  logic [8:0] store_column;
  logic [2:0] store_count;
  logic [7:0] store_pixels;
  logic       store_clk;

  pic_clock_gate store_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_column <= write_column;
    store_count <= write_count;
    store_pixels <= write_pixels;
  end

  // Write buffer
  // This happens while a flush reads and the next stripe writes the same
  // columns.
  logic       held_valid;
  logic [8:0] held_column;
  logic [2:0] held_count;
  logic [7:0] held_pixels;
  logic       pending_valid;
  logic [8:0] pending_column;
  logic [2:0] pending_count;
  logic [7:0] pending_pixels;
  logic       collide;
  logic       write_now;
  logic       hold_load;
  logic       held_clk;

  assign pending_valid = held_valid | store_valid;
  assign pending_column = held_valid ? held_column : store_column;
  assign pending_count = held_valid ? held_count : store_count;
  assign pending_pixels = held_valid ? held_pixels : store_pixels;
  assign collide = pending_valid & read_valid & (pending_column == read_column);
  assign write_now = pending_valid & ~collide;
  assign hold_load = store_valid & (held_valid ? ~collide : collide);

  pic_clock_gate held_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_column <= store_column;
    held_count <= store_count;
    held_pixels <= store_pixels;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      store_valid <= write_valid;
      held_valid <= held_valid ? (collide | store_valid) : (store_valid & collide);
    end
  end

  // SRAM write port
  assign sram_write_enable = write_now & (pending_count[0] == PARITY);
  assign sram_write_mask = 4'b0001 << pending_count[2:1];
  assign sram_write_address = pending_column;
  assign sram_write_data = {4{pending_pixels}};

endmodule
