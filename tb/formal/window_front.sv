// The path from a deframer's window outputs to the lane's window former, for the
// rules on the window outputs: the three stages of the line buffer, the lane's
// input stage one reset edge later, and the former's beat sequencing and line
// count. The outputs are those of the former's slot of the next cycle.
module window_front (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       window_valid,
  input  logic [8:0] window_column,
  input  logic       window_check,
  input  logic       window_centre_start,
  input  logic       window_end,
  output logic       slot_valid,
  output logic       slot_zero,
  output logic       slot_first,
  output logic       slot_check,
  output logic       slot_end,
  output logic       slot_end_after,
  output logic       line_centre_start,
  output logic       line_mark,
  output logic       line_end_two
);

  // Line buffer stages
  logic [2:0] valid = '0;
  logic [2:0] ends = '0;
  logic [2:0] first = '0;
  logic [2:0] check = '0;
  logic [2:0] centre = '0;

  always @(posedge clk) begin
    valid <= rst_n ? {valid[1:0], window_valid} : 3'd0;
    ends <= rst_n ? {ends[1:0], window_end} : 3'd0;
    if (window_valid) begin
      first[0] <= window_column == 9'd0;
      check[0] <= window_check;
      centre[0] <= window_centre_start;
    end
    for (int k = 1; k < 3; k++) begin
      if (valid[k - 1]) begin
        first[k] <= first[k - 1];
        check[k] <= check[k - 1];
        centre[k] <= centre[k - 1];
      end
    end
  end

  // Lane input stage
  logic lane_rst_n = 1'b0;
  logic beat_valid = 1'b0;
  logic end_marker = 1'b0;
  logic beat_first = 1'b0;
  logic beat_check = 1'b0;
  logic beat_centre = 1'b0;

  always @(posedge clk) begin
    lane_rst_n <= rst_n;
    beat_valid <= lane_rst_n & valid[2];
    end_marker <= lane_rst_n & ends[2];
    beat_first <= first[2];
    beat_check <= check[2];
    beat_centre <= centre[2];
  end

  // Former
  logic       line_open = 1'b0;
  logic [8:0] beat_count = 9'd0;
  logic       close_pending = 1'b0;
  logic       start_pending = 1'b0;
  logic       end_delayed = 1'b0;
  logic       end_two = 1'b0;
  logic       close_before = 1'b0;
  logic       line_check = 1'b0;
  logic       line_centre = 1'b0;
  logic [15:0] line_count = 16'd0;
  logic       step;

  assign step = beat_valid & ~beat_first & line_open;

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      line_open <= 1'b0;
      beat_count <= 9'd0;
      close_pending <= 1'b0;
      start_pending <= 1'b0;
      end_delayed <= 1'b0;
      end_two <= 1'b0;
      line_count <= 16'd0;
    end else begin
      close_pending <= step & (beat_count == 9'd510);
      end_delayed <= end_marker;
      end_two <= end_delayed;
      if (beat_valid & beat_first) begin
        line_open <= 1'b1;
        beat_count <= 9'd0;
        start_pending <= start_pending | beat_centre;
        line_count <= beat_centre ? 16'd0 : line_count + 16'd1;
      end else if (step) begin
        line_open <= beat_count != 9'd510;
        beat_count <= beat_count + 9'd1;
        start_pending <= 1'b0;
      end
    end
    close_before <= close_pending;
    if (beat_valid & (beat_first | line_open)) begin
      line_check <= beat_check;
    end
    if (beat_valid & beat_first) begin
      line_centre <= beat_centre;
    end
  end

  assign slot_valid = step | close_pending;
  assign slot_zero = step & (beat_count == 9'd0);
  assign slot_first = start_pending;
  assign slot_check = line_check;
  assign line_centre_start = line_centre;
  assign line_mark = (line_count[8:0] == 9'd0) & (line_count[15:9] != 7'd0);
  assign slot_end = end_delayed;
  assign slot_end_after = close_pending;
  assign line_end_two = end_two & close_before;

endmodule
