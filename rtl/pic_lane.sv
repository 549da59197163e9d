// Lane partition
//
// Every input is registered at the lane's edge before any logic. The window
// former presents one centre beat a cycle, the rule checkers erode and dilate it
// in two stages, and the encoder masks, ranks and queues the records in the next
// two. The comparator joins the reference bits in the mask stage. Tokens for
// drops and stripe ends travel beside the centre beats so that order is kept.

module pic_lane #(
  parameter int RULE_CHECKERS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        win_valid,
  input  logic        win_first,
  input  logic [7:0]  win_live,
  input  logic [31:0] win_north,
  input  logic [31:0] win_south,
  input  logic        win_parity,
  input  logic [8:0]  win_inside,
  input  logic        win_check,
  input  logic        win_centre_start,
  input  logic        win_end,
  input  logic        win_end_short,

  input  logic        ref_valid,
  input  logic [7:0]  ref_inner,
  input  logic [7:0]  ref_outer,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [26:0] cfg_data,
  input  logic        cfg_arm,

  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        rec_credit
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Input stage
  logic        beat_valid;
  logic        beat_first;
  logic [7:0]  beat_live;
  logic [31:0] beat_north;
  logic [31:0] beat_south;
  logic        beat_parity;
  logic [8:0]  beat_inside;
  logic        beat_check;
  logic        beat_centre_start;
  logic        end_marker;
  logic        end_short;
  logic        reference_on;
  logic [7:0]  reference_inner;
  logic [7:0]  reference_outer;
  logic        setting_write;
  logic [3:0]  setting_address;
  logic [26:0] setting_data;
  logic        setting_arm;
  logic        credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      end_marker <= 1'b0;
      setting_write <= 1'b0;
      setting_arm <= 1'b0;
      credit <= 1'b0;
    end else begin
      beat_valid <= win_valid;
      end_marker <= win_end;
      setting_write <= cfg_valid;
      setting_arm <= cfg_arm;
      credit <= rec_credit;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= win_first;
    beat_live <= win_live;
    beat_north <= win_north;
    beat_south <= win_south;
    beat_parity <= win_parity;
    beat_inside <= win_inside;
    beat_check <= win_check;
    beat_centre_start <= win_centre_start;
    end_short <= win_end_short;
    reference_on <= ref_valid;
    reference_inner <= ref_inner;
    reference_outer <= ref_outer;
    setting_address <= cfg_addr;
    setting_data <= cfg_data;
  end

  // Window stage
  logic             beat_taken;
  logic             stripe_start;
  logic             window_valid;
  logic             window_drop;
  logic             window_end;
  logic             window_end_after;
  logic             window_end_short;
  logic [8:0][15:0] window_pixels;
  logic [8:0]       window_inside;
  logic             window_left_outside;
  logic             window_right_outside;
  logic [8:0]       window_beat;
  logic [15:0]      window_line;
  logic             window_check;
  logic             window_first;

  pic_window_former former (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_live            (beat_live),
    .beat_north           (beat_north),
    .beat_south           (beat_south),
    .beat_parity          (beat_parity),
    .beat_inside          (beat_inside),
    .beat_check           (beat_check),
    .beat_centre_start    (beat_centre_start),
    .end_marker           (end_marker),
    .end_short            (end_short),
    .beat_taken           (beat_taken),
    .stripe_start         (stripe_start),
    .window_valid         (window_valid),
    .window_drop          (window_drop),
    .window_end           (window_end),
    .window_end_after     (window_end_after),
    .window_end_short     (window_end_short),
    .window_pixels        (window_pixels),
    .window_inside        (window_inside),
    .window_left_outside  (window_left_outside),
    .window_right_outside (window_right_outside),
    .window_beat          (window_beat),
    .window_line          (window_line),
    .window_check         (window_check),
    .window_first         (window_first)
  );

  // Erosion stage
  logic        erosion_clk;
  logic        erosion_valid;
  logic        erosion_drop;
  logic        erosion_end;
  logic        erosion_end_after;
  logic        erosion_end_short;
  logic [7:0]  erosion_centre;
  logic [8:0]  erosion_beat;
  logic [15:0] erosion_line;
  logic        erosion_check;
  logic        erosion_first;

  pic_clock_gate erosion_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (erosion_clk)
  );

  always_ff @(posedge erosion_clk) begin
    erosion_centre <= window_pixels[4][11:4];
    erosion_beat <= window_beat;
    erosion_line <= window_line;
    erosion_check <= window_check;
    erosion_first <= window_first;
  end

  // Flag stage
  logic        flag_clk;
  logic        flag_valid;
  logic        flag_drop;
  logic        flag_end;
  logic        flag_end_after;
  logic        flag_end_short;
  logic [7:0]  flag_centre;
  logic [8:0]  flag_beat;
  logic [15:0] flag_line;
  logic        flag_check;
  logic        flag_first;

  pic_clock_gate flag_gate (
    .clk         (clk),
    .enable      (erosion_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    flag_centre <= erosion_centre;
    flag_beat <= erosion_beat;
    flag_line <= erosion_line;
    flag_check <= erosion_check;
    flag_first <= erosion_first;
  end

  // Slot tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erosion_valid <= 1'b0;
      erosion_drop <= 1'b0;
      erosion_end <= 1'b0;
      flag_valid <= 1'b0;
      flag_drop <= 1'b0;
      flag_end <= 1'b0;
    end else begin
      erosion_valid <= window_valid;
      erosion_drop <= window_drop;
      erosion_end <= window_end;
      flag_valid <= erosion_valid;
      flag_drop <= erosion_drop;
      flag_end <= erosion_end;
    end
  end

  always_ff @(posedge clk) begin
    erosion_end_after <= window_end_after;
    erosion_end_short <= window_end_short;
    flag_end_after <= erosion_end_after;
    flag_end_short <= erosion_end_short;
  end

  // Settings
  logic [RULE_CHECKERS-1:0][24:0] erosion_element;
  logic [RULE_CHECKERS-1:0]       erosion_polarity;
  logic [RULE_CHECKERS-1:0][24:0] flag_element;
  logic [RULE_CHECKERS-1:0]       flag_active;
  logic [RULE_CHECKERS * (RULE_CHECKERS - 1) / 2 - 1:0] mask_same;

  pic_lane_settings #(
    .RULE_CHECKERS (RULE_CHECKERS)
  ) settings (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (setting_write),
    .address          (setting_address),
    .data             (setting_data),
    .arm              (setting_arm),
    .capture          (beat_valid & beat_first & beat_centre_start),
    .load_erosion     (stripe_start),
    .load_flag        (window_valid & window_first),
    .load_mask        (erosion_valid & erosion_first),
    .erosion_element  (erosion_element),
    .erosion_polarity (erosion_polarity),
    .flag_element     (flag_element),
    .flag_active      (flag_active),
    .mask_same        (mask_same)
  );

  // Rule checkers
  logic [RULE_CHECKERS-1:0][7:0] rule_flags;

  for (genvar k = 0; k < RULE_CHECKERS; k++) begin : rule
    pic_rule_checker rule_checker (
      .erosion_clk          (erosion_clk),
      .flag_clk             (flag_clk),
      .window_pixels        (window_pixels),
      .window_inside        (window_inside),
      .window_left_outside  (window_left_outside),
      .window_right_outside (window_right_outside),
      .erosion_element      (erosion_element[k]),
      .erosion_polarity     (erosion_polarity[k]),
      .flag_element         (flag_element[k]),
      .flag_active          (flag_active[k]),
      .flags                (rule_flags[k])
    );
  end

  // Comparator
  logic       compare_on;
  logic [7:0] missing;
  logic [7:0] extra;

  pic_comparator comparator (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_taken      (beat_taken),
    .reference_on    (reference_on),
    .reference_inner (reference_inner),
    .reference_outer (reference_outer),
    .consume         (flag_valid | flag_drop),
    .centre          (flag_centre),
    .on              (compare_on),
    .missing         (missing),
    .extra           (extra)
  );

  // Mask stage and records
  logic mask_clk;

  pic_clock_gate mask_gate (
    .clk         (clk),
    .enable      (flag_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  pic_encoder #(
    .RULE_CHECKERS (RULE_CHECKERS)
  ) encoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mask_clk       (mask_clk),
    .slot_valid     (flag_valid),
    .slot_end       (flag_end),
    .slot_end_after (flag_end_after),
    .slot_end_short (flag_end_short),
    .slot_beat      (flag_beat),
    .slot_line      (flag_line),
    .slot_check     (flag_check),
    .slot_first     (flag_first),
    .rule_flags     (rule_flags),
    .rule_same      (mask_same),
    .compare_on     (compare_on),
    .missing        (missing),
    .extra          (extra),
    .spare          (8'h00),
    .credit         (credit),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

endmodule
