// Ends of short stripes that a deframer queues leave within DRAIN cycles of the
// last short stripe. A flush holds the ends that come during it until its own
// end, so the bound rests on the flush's length and on the lines that a long
// stripe must open before its end can start the next flush. Quiet counts the
// cycles since the last registered short end.
module end_queue_drain #(
  parameter int HOLD = 2047,
  parameter int DRAIN = 2049
) (
  input logic        clk,
  input logic        rst_n,
  input logic        short_seen,
  input logic        stripe_open,
  input logic [3:0]  line_index,
  input logic        line_full,
  input logic        flush_active,
  input logic [1:0]  flush_row,
  input logic [8:0]  flush_column,
  input logic        end_due,
  input logic        release_end,
  input logic [11:0] ends_before,
  input logic [11:0] ends_after
);

  logic [12:0] quiet = 13'h1fff;
  logic [15:0] elapsed;
  logic [15:0] held_before;
  logic [15:0] held_after;
  logic [15:0] since;
  logic [15:0] opened;
  logic        stall;

  always @(posedge clk) begin
    quiet <= short_seen ? 13'd0 : (quiet == 13'h1fff ? quiet : quiet + 13'd1);
  end

  assign elapsed = {5'd0, flush_row, flush_column};
  assign held_before = {4'd0, ends_before};
  assign held_after = {4'd0, ends_after};
  assign since = {3'd0, quiet};

  // Invariants
  // Opened is the stripe's line count up to 4, which bounds the cycles since
  // its opening. Stall marks queued ends that will wait out the end of a flush.
  assign opened = stripe_open ? (line_index < 4'd4 ? {12'd0, line_index} : 16'd4) : 16'd0;
  assign stall = flush_active && !end_due ? held_before + elapsed >= 16'd2048 : held_before >= 16'd2040;

  always @* begin
    if (stripe_open) assert (since + 16'd1 >= opened);
    if (stripe_open && ends_before != 12'd0) assert (held_before + opened <= 16'(HOLD + 2));
    if (stripe_open && line_full && ends_before != 12'd0) assert (held_before + 16'd4 <= 16'(HOLD + 2));
    assert (held_before <= 16'(HOLD + 2));
    if (end_due && flush_active) assert (elapsed == 16'd0);
    if (!flush_active && !end_due) assert (ends_after == 12'd0);
    if (flush_active && !end_due && ends_after != 12'd0) assert (held_after + since + 16'd1 <= elapsed);
    if (end_due && ends_after != 12'd0) assert (held_after + since <= 16'd2047);
    if (flush_active && !end_due) assert (held_before + elapsed <= 16'(HOLD));
    if (end_due) assert (held_before + 16'd2047 <= 16'(HOLD));
    if (ends_before != 12'd0) assert (held_before + since + {15'd0, stall} <= 16'(DRAIN));
  end

  // Drain bound
  always @* begin
    if (release_end) assert (since <= 16'(DRAIN));
  end

endmodule
