// Defect FIFO of 256 records
//
// Port 0 writes at the write pointer and port 1 reads at the read pointer. A
// record is read no earlier than the cycle after the one in which the macro
// takes its write, so one address is never written and read in one cycle. The
// macro's read data is valid only from the falling edge to the next rising
// edge, so a word that the east link does not take at once is held in a
// register of its own until the next read.

module pic_defect_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        room,

  output logic        record_valid,
  output logic [31:0] record_data,
  input  logic        record_ready
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] used;
  logic       read;
  logic       fresh;
  logic [31:0] memory_data;
  logic [31:0] held_data;

  assign room = ~used[8] & ~((used == 9'd255) & write_valid);
  assign read = (used != 9'd0) & (~record_valid | record_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      used <= 9'd0;
      record_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      fresh <= read;
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      used <= used + {8'd0, write_valid} - {8'd0, read};
      record_valid <= read | (record_valid & ~record_ready);
    end
  end

  pic_sram_256x32 records (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_mask    (4'b1111),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (memory_data)
  );

  // Held word
  always_ff @(posedge clk) begin
    if (fresh) begin
      held_data <= memory_data;
    end
  end

  assign record_data = fresh ? memory_data : held_data;

endmodule
