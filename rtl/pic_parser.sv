// Packet parser of one head
//
// A header byte selects the packet and its payload length, and payload bytes
// shift into a 6-byte register from the top, so a complete packet lies
// little-endian in its upper bytes. Completed packets give one-cycle strobes
// aligned with the deframer's stage 1. A refused packet of a known opcode is
// still collected, so that its payload is not read as headers, and then
// dropped. An unknown opcode drops the header alone.

module pic_parser #(
  parameter int RULE_CHECKERS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [7:0]  beat_pixels,
  input  logic        beat_packet,

  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [26:0] cfg_data,

  output logic        offset_write,
  output logic [3:0]  offset_x,
  output logic [5:0]  offset_y,

  output logic        upload_open,
  output logic        begin_upload,
  output logic        commit_upload,
  output logic        tile_write,
  output logic [8:0]  tile_address,
  output logic [31:0] tile_data,

  output logic        dump,
  output logic        packet_error
);

  typedef enum logic [1:0] {
    RULE,
    OFFSET,
    WRITE
  } kind_t;

  logic        collecting;
  logic        discarding;
  logic [2:0]  remaining;
  kind_t       kind;
  logic [3:0]  index;
  logic [47:0] payload;

  logic       packet_byte;
  logic       pixel_beat;
  logic       header;
  logic       last_byte;
  logic [3:0] opcode;
  logic [3:0] header_index;

  assign packet_byte = beat_valid & beat_packet;
  assign pixel_beat = beat_valid & ~beat_packet;
  assign header = packet_byte & ~collecting;
  assign last_byte = packet_byte & collecting & (remaining == 3'd1);
  assign opcode = beat_pixels[7:4];
  assign header_index = beat_pixels[3:0];

  // Header decode
  logic       header_error;
  logic       header_collect;
  logic [2:0] header_length;
  kind_t      header_kind;

  always_comb begin
    header_error = 1'b0;
    header_collect = 1'b0;
    header_length = 3'd0;
    header_kind = RULE;
    case (opcode)
      4'h1: begin
        header_error = 32'(header_index) >= RULE_CHECKERS;
        header_collect = 1'b1;
        header_length = 3'd4;
      end
      4'h2: begin
        header_collect = 1'b1;
        header_length = 3'd2;
        header_kind = OFFSET;
      end
      4'h3: begin
        header_error = upload_open;
      end
      4'h4: begin
        header_error = ~upload_open;
        header_collect = 1'b1;
        header_length = 3'd6;
        header_kind = WRITE;
      end
      4'h5: begin
        header_error = ~upload_open;
      end
      4'h6: begin
        header_collect = 1'b0;
      end
      default: begin
        header_error = 1'b1;
      end
    endcase
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      discarding <= 1'b0;
      remaining <= 3'd0;
      kind <= RULE;
      index <= 4'd0;
    end else if (pixel_beat) begin
      collecting <= 1'b0;
    end else if (header) begin
      collecting <= header_collect;
      discarding <= header_error;
      remaining <= header_length;
      kind <= header_kind;
      index <= header_index;
    end else if (packet_byte) begin
      collecting <= remaining != 3'd1;
      remaining <= remaining - 3'd1;
    end
  end

  // Payload register
  logic payload_clk;

  pic_clock_gate payload_gate (
    .clk         (clk),
    .enable      (packet_byte & collecting),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {beat_pixels, payload[47:8]};
  end

  assign offset_x = payload[35:32];
  assign offset_y = payload[45:40];
  assign tile_address = payload[8:0];
  assign tile_data = payload[47:16];

  // Completed packets
  logic header_ok;
  logic rule_done;

  assign header_ok = header & ~header_error;
  assign rule_done = last_byte & (kind == RULE) & ~discarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upload_open <= 1'b0;
      begin_upload <= 1'b0;
      commit_upload <= 1'b0;
      offset_write <= 1'b0;
      tile_write <= 1'b0;
      dump <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      if (header_ok & (opcode == 4'h3)) begin
        upload_open <= 1'b1;
      end else if (header_ok & (opcode == 4'h5)) begin
        upload_open <= 1'b0;
      end
      begin_upload <= header_ok & (opcode == 4'h3);
      commit_upload <= header_ok & (opcode == 4'h5);
      offset_write <= last_byte & (kind == OFFSET);
      tile_write <= last_byte & (kind == WRITE) & ~discarding;
      dump <= header_ok & (opcode == 4'h6);
      packet_error <= (header & header_error) | (pixel_beat & collecting);
    end
  end

  // Settings write
  // The write reaches the lane in the same stage as the window signals, so it
  // stays ahead of the arm strobe of any stripe that starts after it.
  logic [2:0] rule_delay;
  logic       cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_delay <= 3'd0;
      cfg_valid <= 1'b0;
    end else begin
      rule_delay <= {rule_delay[1:0], rule_done};
      cfg_valid <= rule_delay[2];
    end
  end

  pic_clock_gate cfg_gate (
    .clk         (clk),
    .enable      (rule_done),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= index;
    cfg_data <= {beat_pixels[2:0], payload[47:24]};
  end

endmodule
