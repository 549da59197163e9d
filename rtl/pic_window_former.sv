// Window former
//
// The former keeps the last two window beats of the line and, when beat k
// arrives, presents centre beat k-1 with four pixels of context on either side.
// In the cycle after beat 511 it presents centre beat 511 by itself, with the
// right context outside. A beat 0 that arrives before beat 511 abandons the
// partial line and sends a drop token in place of its last centre, so that the
// comparator discards that beat's reference bits.

module pic_window_former (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [7:0]       beat_live,
  input  logic [31:0]      beat_north,
  input  logic [31:0]      beat_south,
  input  logic             beat_parity,
  input  logic [8:0]       beat_inside,
  input  logic             beat_check,
  input  logic             beat_centre_start,
  input  logic             end_marker,
  input  logic             end_short,

  output logic             beat_taken,
  output logic             stripe_start,

  output logic             window_valid,
  output logic             window_drop,
  output logic             window_end,
  output logic             window_end_after,
  output logic             window_end_short,
  output logic [8:0][15:0] window_pixels,
  output logic [8:0]       window_inside,
  output logic             window_left_outside,
  output logic             window_right_outside,
  output logic [8:0]       window_beat,
  output logic [15:0]      window_line,
  output logic             window_check,
  output logic             window_first
);

  logic [8:0][7:0] rows;
  logic [8:0][7:0] previous;
  logic [8:0][3:0] older;
  logic [8:0]      line_inside;
  logic            line_check;

  logic            line_open;
  logic            close_pending;
  logic [8:0]      beat_count;
  logic [15:0]     line_count;
  logic            start_pending;
  logic            end_delayed;
  logic            short_delayed;

  logic            step;
  logic            drop;
  logic            centre_valid;
  logic            last_beat;
  logic            state_clk;
  logic            window_clk;

  // Rows by line parity
  always_comb begin
    rows[0] = beat_live;
    for (int k = 0; k < 4; k++) begin
      rows[2 * k + 1] = beat_parity ? beat_north[8 * k +: 8] : beat_south[8 * k +: 8];
      rows[2 * k + 2] = beat_parity ? beat_south[8 * k +: 8] : beat_north[8 * k +: 8];
    end
  end

  // Beat sequencing
  //
  // The stripe's first centre beat is the first one after its centre-start line
  // begins, not centre beat 0 of that line, which never comes if the line is cut
  // after one beat. It loads the active settings and restarts the stripe flags.
  assign beat_taken = beat_valid & (beat_first | line_open);
  assign step = beat_valid & ~beat_first & line_open;
  assign drop = beat_valid & beat_first & line_open;
  assign last_beat = step & (beat_count == 9'd510);
  assign centre_valid = step | close_pending;
  assign stripe_start = step & start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      close_pending <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
      start_pending <= 1'b0;
      end_delayed <= 1'b0;
    end else begin
      close_pending <= last_beat;
      end_delayed <= end_marker;
      if (beat_valid & beat_first) begin
        line_open <= 1'b1;
        beat_count <= '0;
        line_count <= beat_centre_start ? 16'd0 : line_count + 16'd1;
        start_pending <= start_pending | beat_centre_start;
      end else if (step) begin
        line_open <= ~last_beat;
        beat_count <= beat_count + 9'd1;
        start_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    short_delayed <= end_short;
  end

  // Beat history
  pic_clock_gate state_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    for (int row = 0; row < 9; row++) begin
      older[row] <= previous[row][7:4];
    end
    previous <= rows;
    line_inside <= beat_inside;
    line_check <= beat_check;
  end

  // Centre window
  pic_clock_gate window_gate (
    .clk         (clk),
    .enable      (centre_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int row = 0; row < 9; row++) begin
      window_pixels[row] <= {rows[row][3:0], previous[row], older[row]};
    end
    window_inside <= line_inside;
    window_left_outside <= beat_count == 9'd0;
    window_right_outside <= close_pending;
    window_beat <= beat_count;
    window_line <= line_count;
    window_check <= line_check;
    window_first <= start_pending;
  end

  // Slot tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_drop <= 1'b0;
      window_end <= 1'b0;
    end else begin
      window_valid <= centre_valid;
      window_drop <= drop;
      window_end <= end_delayed;
    end
  end

  // A stripe end delayed by one cycle goes after a closing centre beat 511 of its
  // own cycle, and before any other centre, which belongs to a later line.
  always_ff @(posedge clk) begin
    window_end_after <= close_pending;
    window_end_short <= short_delayed;
  end

endmodule
