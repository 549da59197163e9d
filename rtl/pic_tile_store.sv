// Reference tile of one head pair
//
// The two heads take the read port in alternate cycles, the even head when the
// phase is 0. Tile writes use the other port only. When both heads finish a
// write in one cycle the even head's goes first and the odd one's a cycle later.

module pic_tile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  begin_upload,
  input  logic [1:0]  commit_upload,
  input  logic [1:0]  upload_open,
  output logic        tile_ready,

  input  logic [1:0]  tile_write,
  input  logic [8:0]  even_write_address,
  input  logic [31:0] even_write_data,
  input  logic [8:0]  odd_write_address,
  input  logic [31:0] odd_write_data,

  input  logic        even_request_valid,
  input  logic [8:0]  even_request_address,
  input  logic        odd_request_valid,
  input  logic [8:0]  odd_request_address,
  output logic        even_grant,
  output logic        odd_grant,
  output logic [31:0] tile_data
);

  // Tile ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else if (begin_upload != 2'b00) begin
      tile_ready <= 1'b0;
    end else if ((commit_upload != 2'b00) & (upload_open == 2'b00)) begin
      tile_ready <= 1'b1;
    end
  end

  // Write port
  // The odd head's address and data stay in its packet register for one more
  // cycle, so a write that waits behind the even head's needs no copy.
  logic        odd_waiting;
  logic        take_even;
  logic        take_odd;
  logic        store_valid;
  logic [8:0]  store_address;
  logic [31:0] store_data;
  logic        store_clk;

  assign take_even = tile_write[0];
  assign take_odd = ~tile_write[0] & (tile_write[1] | odd_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_waiting <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      odd_waiting <= tile_write[0] & tile_write[1];
      store_valid <= take_even | take_odd;
    end
  end

  pic_clock_gate store_gate (
    .clk         (clk),
    .enable      (take_even | take_odd),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_address <= take_even ? even_write_address : odd_write_address;
    store_data <= take_even ? even_write_data : odd_write_data;
  end

  // Read port
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign even_grant = ~phase;
  assign odd_grant = phase;

  pic_sram_512x32 tile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store_valid),
    .write_mask    (4'b1111),
    .write_address (store_address),
    .write_data    (store_data),
    .read_enable   (phase ? odd_request_valid : even_request_valid),
    .read_address  (phase ? odd_request_address : even_request_address),
    .read_data     (tile_data)
  );

endmodule
