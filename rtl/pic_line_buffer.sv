// Line buffer of one head
//
// Line n is written to SRAM n mod 2 in byte slot (n / 2) mod 4, so each write
// replaces the oldest line of its parity. A window beat reads both SRAMs at its
// column a cycle before the write of the same beat, the read words are captured
// at the macro pins, and each SRAM's four lines are rotated into age order for
// the lane. The other window signals are delayed to the same register stage.
// The odd-line SRAM sits south of the lane band, so its ports, capture and
// rotation take their control from a second deframer in channel S, and only
// the head's input beat crosses the band.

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

  input  logic        south_window_valid,
  input  logic [8:0]  south_window_column,
  input  logic [2:0]  south_window_count,
  input  logic        south_write_valid,
  input  logic [8:0]  south_write_column,
  input  logic [2:0]  south_write_count,
  input  logic [7:0]  south_write_pixels,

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

  // Stage 2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      end2 <= 1'b0;
      end_short2 <= 1'b0;
    end else begin
      valid2 <= window_valid;
      end2 <= window_end;
      end_short2 <= window_end_short;
    end
  end

  // Stage 2 south control
  logic       south_valid2;
  logic [2:0] south_count2;
  logic       south_window2_clk;

  pic_clock_gate south_window2_gate (
    .clk         (clk),
    .enable      (south_window_valid),
    .test_enable (scan_en),
    .gated_clk   (south_window2_clk)
  );

  always_ff @(posedge south_window2_clk) begin
    south_count2 <= south_window_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid2 <= 1'b0;
    end else begin
      south_valid2 <= south_window_valid;
    end
  end

  // SRAMs
  logic        even_write_enable;
  logic [3:0]  even_write_mask;
  logic [8:0]  even_write_address;
  logic [31:0] even_write_data;
  logic        odd_write_enable;
  logic [3:0]  odd_write_mask;
  logic [8:0]  odd_write_address;
  logic [31:0] odd_write_data;
  logic [31:0] even_read;
  logic [31:0] odd_read;

  pic_line_writer #(
    .PARITY (1'b0)
  ) even_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_valid         (window_valid),
    .read_column        (window_column),
    .write_valid        (write_valid),
    .write_column       (write_column),
    .write_count        (write_count),
    .write_pixels       (write_pixels),
    .sram_write_enable  (even_write_enable),
    .sram_write_mask    (even_write_mask),
    .sram_write_address (even_write_address),
    .sram_write_data    (even_write_data)
  );

  pic_line_writer #(
    .PARITY (1'b1)
  ) odd_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_valid         (south_window_valid),
    .read_column        (south_window_column),
    .write_valid        (south_write_valid),
    .write_column       (south_write_column),
    .write_count        (south_write_count),
    .write_pixels       (south_write_pixels),
    .sram_write_enable  (odd_write_enable),
    .sram_write_mask    (odd_write_mask),
    .sram_write_address (odd_write_address),
    .sram_write_data    (odd_write_data)
  );

  pic_sram_512x32 even_lines (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (even_write_enable),
    .write_mask    (even_write_mask),
    .write_address (even_write_address),
    .write_data    (even_write_data),
    .read_enable   (window_valid),
    .read_address  (window_column),
    .read_data     (even_read)
  );

  pic_sram_512x32 odd_lines (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (odd_write_enable),
    .write_mask    (odd_write_mask),
    .write_address (odd_write_address),
    .write_data    (odd_write_data),
    .read_enable   (south_window_valid),
    .read_address  (south_window_column),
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
  logic            south_valid3;
  logic [2:0]      south_count3;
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
    .enable      (south_valid2),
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
    south_count3 <= south_count2;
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
      south_valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      end3 <= end2;
      end_short3 <= end_short2;
      south_valid3 <= south_valid2;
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
  assign south_newest = south_count3[2:1] - 2'd1;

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
    .enable      (south_valid3),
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
