// Bowenite-PIC top level
//
// Every head's bus is registered at the north pins, passed on to the formatter
// 3 cycles later and, in parallel, deframed, parsed and run through its line
// buffer and tile reader into its lane. The lanes' records are merged into the
// defect FIFO, which drains to the stripe controller over the east link.

module pic_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  rast0_pixels,
  input  logic        rast0_valid,
  input  logic        rast0_line,
  input  logic        rast0_stripe,
  input  logic        rast0_packet,
  input  logic [7:0]  rast1_pixels,
  input  logic        rast1_valid,
  input  logic        rast1_line,
  input  logic        rast1_stripe,
  input  logic        rast1_packet,
  input  logic [7:0]  rast2_pixels,
  input  logic        rast2_valid,
  input  logic        rast2_line,
  input  logic        rast2_stripe,
  input  logic        rast2_packet,
  input  logic [7:0]  rast3_pixels,
  input  logic        rast3_valid,
  input  logic        rast3_line,
  input  logic        rast3_stripe,
  input  logic        rast3_packet,

  output logic [7:0]  fmt0_pixels,
  output logic        fmt0_valid,
  output logic        fmt0_line,
  output logic        fmt0_stripe,
  output logic        fmt0_packet,
  output logic [7:0]  fmt1_pixels,
  output logic        fmt1_valid,
  output logic        fmt1_line,
  output logic        fmt1_stripe,
  output logic        fmt1_packet,
  output logic [7:0]  fmt2_pixels,
  output logic        fmt2_valid,
  output logic        fmt2_line,
  output logic        fmt2_stripe,
  output logic        fmt2_packet,
  output logic [7:0]  fmt3_pixels,
  output logic        fmt3_valid,
  output logic        fmt3_line,
  output logic        fmt3_stripe,
  output logic        fmt3_packet,

  output logic [31:0] defect_data,
  output logic        defect_valid,
  input  logic        defect_ready,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Must match the sizing of the lane
  localparam int RULE_CHECKERS = 5;

  // Resets
  logic top_rst_n;
  logic lane_rst_n;

  pic_reset_pipe reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .lane_rst_n (lane_rst_n)
  );

  // Head buses
  logic [3:0][7:0] rast_pixels;
  logic [3:0]      rast_valid;
  logic [3:0]      rast_line;
  logic [3:0]      rast_stripe;
  logic [3:0]      rast_packet;
  logic [3:0][7:0] fmt_pixels;
  logic [3:0]      fmt_valid;
  logic [3:0]      fmt_line;
  logic [3:0]      fmt_stripe;
  logic [3:0]      fmt_packet;

  assign rast_pixels = {rast3_pixels, rast2_pixels, rast1_pixels, rast0_pixels};
  assign rast_valid = {rast3_valid, rast2_valid, rast1_valid, rast0_valid};
  assign rast_line = {rast3_line, rast2_line, rast1_line, rast0_line};
  assign rast_stripe = {rast3_stripe, rast2_stripe, rast1_stripe, rast0_stripe};
  assign rast_packet = {rast3_packet, rast2_packet, rast1_packet, rast0_packet};

  assign {fmt3_pixels, fmt2_pixels, fmt1_pixels, fmt0_pixels} = fmt_pixels;
  assign {fmt3_valid, fmt2_valid, fmt1_valid, fmt0_valid} = fmt_valid;
  assign {fmt3_line, fmt2_line, fmt1_line, fmt0_line} = fmt_line;
  assign {fmt3_stripe, fmt2_stripe, fmt1_stripe, fmt0_stripe} = fmt_stripe;
  assign {fmt3_packet, fmt2_packet, fmt1_packet, fmt0_packet} = fmt_packet;

  // Lane ports
  logic [3:0]       win_valid;
  logic [3:0]       win_first;
  logic [3:0][7:0]  win_live;
  logic [3:0][31:0] win_north;
  logic [3:0][31:0] win_south;
  logic [3:0]       win_parity;
  logic [3:0][8:0]  win_inside;
  logic [3:0]       win_check;
  logic [3:0]       win_centre_start;
  logic [3:0]       win_end;
  logic [3:0]       win_end_short;
  logic [3:0]       ref_valid;
  logic [3:0][7:0]  ref_inner;
  logic [3:0][7:0]  ref_outer;
  logic [3:0]       cfg_valid;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][26:0] cfg_data;
  logic [3:0]       cfg_arm;
  logic [3:0]       rec_valid;
  logic [3:0][31:0] rec_data;
  logic [3:0]       rec_credit;
  logic [3:0][3:0]  lane_scan_out;

  // Signals between a head and its pair's tile store
  logic [3:0]       begin_upload;
  logic [3:0]       commit_upload;
  logic [3:0]       upload_open;
  logic [3:0]       tile_write;
  logic [3:0][8:0]  tile_write_address;
  logic [3:0][31:0] tile_write_data;
  logic [3:0]       request_valid;
  logic [3:0][8:0]  request_address;
  logic [3:0]       grant;
  logic [1:0][31:0] tile_data;
  logic [1:0]       tile_ready;

  // Head events for the counters
  logic [3:0]      line_event;
  logic [3:0]      stripe_end_event;
  logic [3:0][1:0] framing_errors;
  logic [3:0]      packet_error;
  logic [3:0]      dump;

  for (genvar h = 0; h < 4; h++) begin : head
    logic       beat_valid;
    logic [7:0] beat_pixels;
    logic       beat_line;
    logic       beat_stripe;
    logic       beat_packet;
    logic       south_valid;
    logic [7:0] south_pixels;
    logic       south_line;
    logic       south_stripe;
    logic       south_packet;

    pic_pass_through pass_through (
      .clk          (clk),
      .rst_n        (top_rst_n),
      .scan_en      (scan_en),
      .rast_pixels  (rast_pixels[h]),
      .rast_valid   (rast_valid[h]),
      .rast_line    (rast_line[h]),
      .rast_stripe  (rast_stripe[h]),
      .rast_packet  (rast_packet[h]),
      .beat_pixels  (beat_pixels),
      .beat_valid   (beat_valid),
      .beat_line    (beat_line),
      .beat_stripe  (beat_stripe),
      .beat_packet  (beat_packet),
      .south_pixels (south_pixels),
      .south_valid  (south_valid),
      .south_line   (south_line),
      .south_stripe (south_stripe),
      .south_packet (south_packet),
      .fmt_pixels   (fmt_pixels[h]),
      .fmt_valid    (fmt_valid[h]),
      .fmt_line     (fmt_line[h]),
      .fmt_stripe   (fmt_stripe[h]),
      .fmt_packet   (fmt_packet[h])
    );

    // Deframer
    logic       window_valid;
    logic       window_flush;
    logic [8:0] window_column;
    logic [2:0] window_count;
    logic [5:0] window_line;
    logic [8:0] window_inside;
    logic       window_check;
    logic       window_centre_start;
    logic       window_end;
    logic       window_end_short;
    logic       write_valid;
    logic [8:0] write_column;
    logic [2:0] write_count;
    logic [7:0] write_pixels;
    logic       stripe_start;

    pic_deframer deframer (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .scan_en             (scan_en),
      .beat_valid          (beat_valid),
      .beat_pixels         (beat_pixels),
      .beat_line           (beat_line),
      .beat_stripe         (beat_stripe),
      .beat_packet         (beat_packet),
      .window_valid        (window_valid),
      .window_flush        (window_flush),
      .window_column       (window_column),
      .window_count        (window_count),
      .window_line         (window_line),
      .window_inside       (window_inside),
      .window_check        (window_check),
      .window_centre_start (window_centre_start),
      .window_end          (window_end),
      .window_end_short    (window_end_short),
      .write_valid         (write_valid),
      .write_column        (write_column),
      .write_count         (write_count),
      .write_pixels        (write_pixels),
      .stripe_start        (stripe_start),
      .line_event          (),
      .stripe_end_event    (),
      .framing_errors      ()
    );

    // Deframer copy in channel S
    // It drives the odd-line SRAM and the head's events to the counters at the
    // east end of row S, so that only the input beat crosses the lane band.
    logic       south_window_valid;
    logic [8:0] south_window_column;
    logic [2:0] south_window_count;
    logic       south_write_valid;
    logic [8:0] south_write_column;
    logic [2:0] south_write_count;
    logic [7:0] south_write_pixels;

    pic_deframer south_deframer (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .scan_en             (scan_en),
      .beat_valid          (south_valid),
      .beat_pixels         (south_pixels),
      .beat_line           (south_line),
      .beat_stripe         (south_stripe),
      .beat_packet         (south_packet),
      .window_valid        (south_window_valid),
      .window_flush        (),
      .window_column       (south_window_column),
      .window_count        (south_window_count),
      .window_line         (),
      .window_inside       (),
      .window_check        (),
      .window_centre_start (),
      .window_end          (),
      .window_end_short    (),
      .write_valid         (south_write_valid),
      .write_column        (south_write_column),
      .write_count         (south_write_count),
      .write_pixels        (south_write_pixels),
      .stripe_start        (),
      .line_event          (line_event[h]),
      .stripe_end_event    (stripe_end_event[h]),
      .framing_errors      (framing_errors[h])
    );

    // Arm strobe in the stage of the window signals
    logic [2:0] arm_delay;

    always_ff @(posedge clk) begin
      if (!top_rst_n) begin
        arm_delay <= 3'd0;
        cfg_arm[h] <= 1'b0;
      end else begin
        arm_delay <= {arm_delay[1:0], stripe_start};
        cfg_arm[h] <= arm_delay[2];
      end
    end

    // Parser
    logic       offset_write;
    logic [3:0] offset_x;
    logic [5:0] offset_y;

    pic_parser #(
      .RULE_CHECKERS (RULE_CHECKERS)
    ) parser (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_pixels   (beat_pixels),
      .beat_packet   (beat_packet),
      .cfg_valid     (cfg_valid[h]),
      .cfg_addr      (cfg_addr[h]),
      .cfg_data      (cfg_data[h]),
      .offset_write  (offset_write),
      .offset_x      (offset_x),
      .offset_y      (offset_y),
      .upload_open   (upload_open[h]),
      .begin_upload  (begin_upload[h]),
      .commit_upload (commit_upload[h]),
      .tile_write    (tile_write[h]),
      .tile_address  (tile_write_address[h]),
      .tile_data     (tile_write_data[h]),
      .dump          (dump[h]),
      .packet_error  (packet_error[h])
    );

    pic_line_buffer line_buffer (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .scan_en             (scan_en),
      .window_valid        (window_valid),
      .window_flush        (window_flush),
      .window_column       (window_column),
      .window_count        (window_count),
      .window_inside       (window_inside),
      .window_check        (window_check),
      .window_centre_start (window_centre_start),
      .window_end          (window_end),
      .window_end_short    (window_end_short),
      .write_valid         (write_valid),
      .write_column        (write_column),
      .write_count         (write_count),
      .write_pixels        (write_pixels),
      .south_window_valid  (south_window_valid),
      .south_window_column (south_window_column),
      .south_window_count  (south_window_count),
      .south_write_valid   (south_write_valid),
      .south_write_column  (south_write_column),
      .south_write_count   (south_write_count),
      .south_write_pixels  (south_write_pixels),
      .win_valid           (win_valid[h]),
      .win_first           (win_first[h]),
      .win_live            (win_live[h]),
      .win_north           (win_north[h]),
      .win_south           (win_south[h]),
      .win_parity          (win_parity[h]),
      .win_inside          (win_inside[h]),
      .win_check           (win_check[h]),
      .win_centre_start    (win_centre_start[h]),
      .win_end             (win_end[h]),
      .win_end_short       (win_end_short[h])
    );

    // Tile reader
    // A tile begin from either head of the pair switches both comparators off
    pic_tile_reader tile_reader (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .scan_en             (scan_en),
      .window_valid        (window_valid),
      .window_column       (window_column),
      .window_line         (window_line),
      .window_centre_start (window_centre_start),
      .stripe_start        (stripe_start),
      .offset_write        (offset_write),
      .offset_x            (offset_x),
      .offset_y            (offset_y),
      .begin_upload        (begin_upload[2*(h/2)] | begin_upload[2*(h/2)+1]),
      .tile_ready          (tile_ready[h/2]),
      .request_valid       (request_valid[h]),
      .request_address     (request_address[h]),
      .grant               (grant[h]),
      .tile_data           (tile_data[h/2]),
      .ref_valid           (ref_valid[h]),
      .ref_inner           (ref_inner[h]),
      .ref_outer           (ref_outer[h])
    );
  end

  // Tile stores
  for (genvar p = 0; p < 2; p++) begin : pair
    pic_tile_store tile_store (
      .clk                  (clk),
      .rst_n                (top_rst_n),
      .scan_en              (scan_en),
      .begin_upload         (begin_upload[2*p+1:2*p]),
      .commit_upload        (commit_upload[2*p+1:2*p]),
      .upload_open          (upload_open[2*p+1:2*p]),
      .tile_ready           (tile_ready[p]),
      .tile_write           (tile_write[2*p+1:2*p]),
      .even_write_address   (tile_write_address[2*p]),
      .even_write_data      (tile_write_data[2*p]),
      .odd_write_address    (tile_write_address[2*p+1]),
      .odd_write_data       (tile_write_data[2*p+1]),
      .even_request_valid   (request_valid[2*p]),
      .even_request_address (request_address[2*p]),
      .odd_request_valid    (request_valid[2*p+1]),
      .odd_request_address  (request_address[2*p+1]),
      .even_grant           (grant[2*p]),
      .odd_grant            (grant[2*p+1]),
      .tile_data            (tile_data[p])
    );
  end

  // Lanes
  pic_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (lane_scan_out[0]),
    .win_valid        (win_valid[0]),
    .win_first        (win_first[0]),
    .win_live         (win_live[0]),
    .win_north        (win_north[0]),
    .win_south        (win_south[0]),
    .win_parity       (win_parity[0]),
    .win_inside       (win_inside[0]),
    .win_check        (win_check[0]),
    .win_centre_start (win_centre_start[0]),
    .win_end          (win_end[0]),
    .win_end_short    (win_end_short[0]),
    .ref_valid        (ref_valid[0]),
    .ref_inner        (ref_inner[0]),
    .ref_outer        (ref_outer[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_data         (cfg_data[0]),
    .cfg_arm          (cfg_arm[0]),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data[0]),
    .rec_credit       (rec_credit[0])
  );

  pic_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (lane_scan_out[1]),
    .win_valid        (win_valid[1]),
    .win_first        (win_first[1]),
    .win_live         (win_live[1]),
    .win_north        (win_north[1]),
    .win_south        (win_south[1]),
    .win_parity       (win_parity[1]),
    .win_inside       (win_inside[1]),
    .win_check        (win_check[1]),
    .win_centre_start (win_centre_start[1]),
    .win_end          (win_end[1]),
    .win_end_short    (win_end_short[1]),
    .ref_valid        (ref_valid[1]),
    .ref_inner        (ref_inner[1]),
    .ref_outer        (ref_outer[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_data         (cfg_data[1]),
    .cfg_arm          (cfg_arm[1]),
    .rec_valid        (rec_valid[1]),
    .rec_data         (rec_data[1]),
    .rec_credit       (rec_credit[1])
  );

  pic_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (lane_scan_out[2]),
    .win_valid        (win_valid[2]),
    .win_first        (win_first[2]),
    .win_live         (win_live[2]),
    .win_north        (win_north[2]),
    .win_south        (win_south[2]),
    .win_parity       (win_parity[2]),
    .win_inside       (win_inside[2]),
    .win_check        (win_check[2]),
    .win_centre_start (win_centre_start[2]),
    .win_end          (win_end[2]),
    .win_end_short    (win_end_short[2]),
    .ref_valid        (ref_valid[2]),
    .ref_inner        (ref_inner[2]),
    .ref_outer        (ref_outer[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_data         (cfg_data[2]),
    .cfg_arm          (cfg_arm[2]),
    .rec_valid        (rec_valid[2]),
    .rec_data         (rec_data[2]),
    .rec_credit       (rec_credit[2])
  );

  pic_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (lane_scan_out[3]),
    .win_valid        (win_valid[3]),
    .win_first        (win_first[3]),
    .win_live         (win_live[3]),
    .win_north        (win_north[3]),
    .win_south        (win_south[3]),
    .win_parity       (win_parity[3]),
    .win_inside       (win_inside[3]),
    .win_check        (win_check[3]),
    .win_centre_start (win_centre_start[3]),
    .win_end          (win_end[3]),
    .win_end_short    (win_end_short[3]),
    .ref_valid        (ref_valid[3]),
    .ref_inner        (ref_inner[3]),
    .ref_outer        (ref_outer[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_data         (cfg_data[3]),
    .cfg_arm          (cfg_arm[3]),
    .rec_valid        (rec_valid[3]),
    .rec_data         (rec_data[3]),
    .rec_credit       (rec_credit[3])
  );

  // Scan chains are stitched in the layout
  assign scan_out = {8'd0, lane_scan_out};

  // Records
  logic        dump_valid;
  logic [31:0] dump_record;
  logic        dump_take;
  logic        fifo_room;
  logic        merge_valid;
  logic [31:0] merge_data;
  logic [3:0]  written;

  pic_counters counters (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .line_event       (line_event),
    .stripe_end_event (stripe_end_event),
    .framing_errors   (framing_errors),
    .packet_error     (packet_error),
    .dump             (dump),
    .written          (written),
    .dump_valid       (dump_valid),
    .dump_record      (dump_record),
    .dump_take        (dump_take)
  );

  pic_record_merger record_merger (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .dump_valid  (dump_valid),
    .dump_record (dump_record),
    .dump_take   (dump_take),
    .fifo_room   (fifo_room),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .written     (written)
  );

  logic        record_valid;
  logic [31:0] record_data;
  logic        record_ready;

  pic_defect_fifo defect_fifo (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .write_valid  (merge_valid),
    .write_data   (merge_data),
    .room         (fifo_room),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready)
  );

  pic_east_link east_link (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .defect_valid (defect_valid),
    .defect_data  (defect_data),
    .defect_ready (defect_ready)
  );

endmodule
