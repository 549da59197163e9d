// Line buffer of one head
//
// Line n is written to SRAM n mod 2 in byte slot (n / 2) mod 4, so each write
// replaces the oldest line of its parity. A window beat reads both SRAMs at its
// column a cycle before the write of the same beat, the read words are captured
// at the macro pins, and each SRAM's four lines are rotated into age order for
// the lane. The other window signals are delayed to the same register stage.

module pic_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        window_valid,
  input  logic        window_flush,
  input  logic [8:0]  window_column,
  input  logic [2:0]  window_count,
  input  logic [8:0]  window_inside,
  input  logic        window_check,
  input  logic        window_centre_start,
  input  logic        window_end,
  input  logic        window_end_short,

  input  logic        write_valid,
  input  logic [8:0]  write_column,
  input  logic [2:0]  write_count,
  input  logic [7:0]  write_pixels,

  output logic        win_valid,
  output logic        win_first,
  output logic [7:0]  win_live,
  output logic [31:0] win_north,
  output logic [31:0] win_south,
  output logic        win_parity,
  output logic [8:0]  win_inside,
  output logic        win_check,
  output logic        win_centre_start,
  output logic        win_end,
  output logic        win_end_short
);

  // Stage 2 window
  logic       valid2;
  logic       end2;
  logic       end_short2;
  logic       first2;
  logic [7:0] live2;
  logic [2:0] count2;
  logic [8:0] inside2;
  logic       check2;
  logic       centre_start2;
  logic       window2_clk;

  pic_clock_gate window2_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (window2_clk)
  );

  always_ff @(posedge window2_clk) begin
    first2 <= window_column == 9'd0;
    live2 <= window_flush ? 8'd0 : write_pixels;
    count2 <= window_count;
    inside2 <= window_inside;
    check2 <= window_check;
    centre_start2 <= window_centre_start;
  end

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
  // A write that meets the read of its own address in one cycle waits here for
  // a cycle, and later writes queue behind it. This happens while a flush reads
  // and the next stripe writes the same columns.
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
  assign collide = pending_valid & window_valid & (pending_column == window_column);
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

  // Stage 2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      end2 <= 1'b0;
      end_short2 <= 1'b0;
      store_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      valid2 <= window_valid;
      end2 <= window_end;
      end_short2 <= window_end_short;
      store_valid <= write_valid;
      held_valid <= held_valid ? (collide | store_valid) : (store_valid & collide);
    end
  end

  // SRAMs
  logic [3:0]  write_mask;
  logic [31:0] write_word;
  logic [31:0] even_read;
  logic [31:0] odd_read;

  assign write_mask = 4'b0001 << pending_count[2:1];
  assign write_word = {4{pending_pixels}};

  pic_sram_512x32 even_lines (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_now & ~pending_count[0]),
    .write_mask    (write_mask),
    .write_address (pending_column),
    .write_data    (write_word),
    .read_enable   (window_valid),
    .read_address  (window_column),
    .read_data     (even_read)
  );

  pic_sram_512x32 odd_lines (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_now & pending_count[0]),
    .write_mask    (write_mask),
    .write_address (pending_column),
    .write_data    (write_word),
    .read_enable   (window_valid),
    .read_address  (window_column),
    .read_data     (odd_read)
  );

  // Stage 3 capture
  logic            valid3;
  logic            end3;
  logic            end_short3;
  logic            first3;
  logic [7:0]      live3;
  logic [2:0]      count3;
  logic [8:0]      inside3;
  logic            check3;
  logic            centre_start3;
  logic [3:0][7:0] north_word;
  logic [3:0][7:0] south_word;
  logic            north_capture_clk;
  logic            south_capture_clk;
  logic            window3_clk;

  pic_clock_gate north_capture_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (north_capture_clk)
  );

  pic_clock_gate south_capture_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (south_capture_clk)
  );

  pic_clock_gate window3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (window3_clk)
  );

  always_ff @(posedge north_capture_clk) begin
    north_word <= even_read;
  end

  always_ff @(posedge south_capture_clk) begin
    south_word <= odd_read;
  end

  always_ff @(posedge window3_clk) begin
    first3 <= first2;
    live3 <= live2;
    count3 <= count2;
    inside3 <= inside2;
    check3 <= check2;
    centre_start3 <= centre_start2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      end3 <= 1'b0;
      end_short3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      end3 <= end2;
      end_short3 <= end_short2;
    end
  end

  // Stage 4 rotation
  // The newest line of each parity before live line n sits in slot
  // ((n - 1) / 2) or ((n - 2) / 2) mod 4, and older lines in the slots below.
  logic [1:0]      north_newest;
  logic [1:0]      south_newest;
  logic [3:0][7:0] north_order;
  logic [3:0][7:0] south_order;
  logic            north_rotate_clk;
  logic            south_rotate_clk;
  logic            window4_clk;

  assign north_newest = count3[0] ? count3[2:1] : count3[2:1] - 2'd1;
  assign south_newest = count3[2:1] - 2'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      north_order[k] = north_word[north_newest - 2'(k)];
      south_order[k] = south_word[south_newest - 2'(k)];
    end
  end

  pic_clock_gate north_rotate_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (north_rotate_clk)
  );

  pic_clock_gate south_rotate_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (south_rotate_clk)
  );

  pic_clock_gate window4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (window4_clk)
  );

  always_ff @(posedge north_rotate_clk) begin
    win_north <= north_order;
  end

  always_ff @(posedge south_rotate_clk) begin
    win_south <= south_order;
  end

  always_ff @(posedge window4_clk) begin
    win_first <= first3;
    win_live <= live3;
    win_parity <= count3[0];
    win_inside <= inside3;
    win_check <= check3;
    win_centre_start <= centre_start3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_end <= 1'b0;
      win_end_short <= 1'b0;
    end else begin
      win_valid <= valid3;
      win_end <= end3;
      win_end_short <= end_short3;
    end
  end

endmodule
