// Deframer of one head
//
// Each pixel beat of an open stripe gets its column and its line, counted
// modulo 8 across stripes for the line buffer, and is passed on as a write and,
// from the stripe's fifth line, as a window beat. At a stripe's end a flush
// timer sends the last four centre lines as window beats at one a cycle while
// later lines are only written. Framing errors, check suppression and the
// order of stripe-end pulses are kept here as well.

module pic_deframer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       beat_valid,
  input  logic [7:0] beat_pixels,
  input  logic       beat_line,
  input  logic       beat_stripe,
  input  logic       beat_packet,

  output logic       window_valid,
  output logic       window_flush,
  output logic [8:0] window_column,
  output logic [2:0] window_count,
  output logic [5:0] window_line,
  output logic [8:0] window_inside,
  output logic       window_check,
  output logic       window_centre_start,
  output logic       window_end,
  output logic       window_end_short,

  output logic       write_valid,
  output logic [8:0] write_column,
  output logic [2:0] write_count,
  output logic [7:0] write_pixels,

  output logic       stripe_start,
  output logic       line_event,
  output logic       stripe_end_event,
  output logic [1:0] framing_errors
);

  // Live line state
  logic        stripe_open;
  logic [8:0]  beats;
  logic        last_column;
  logic        line_full;
  logic        extra_seen;
  logic [2:0]  line_count;
  logic [3:0]  line_index;
  logic [5:0]  line_tile;
  logic [3:0]  suppress;
  logic        live_check;

  // Flush state
  logic        flush_active;
  logic [8:0]  flush_column;
  logic        flush_line_begin;
  logic        flush_line_end;
  logic [1:0]  flush_row;
  logic [2:0]  flush_count;
  logic [3:0]  flush_index;
  logic [5:0]  flush_tile;
  logic        flush_check;
  logic        end_due;
  logic [11:0] ends_before;
  logic [11:0] ends_after;

  // Beat decode
  logic pixel;
  logic line_start;
  logic opening;
  logic marker;
  logic plain;
  logic next_line;
  logic live_start;
  logic in_line;
  logic extra;
  logic cut;
  logic long_error;
  logic marker_error;
  logic restart;
  logic closing;

  assign pixel = beat_valid & ~beat_packet;
  assign line_start = pixel & beat_line;
  assign opening = line_start & beat_stripe;
  assign marker = pixel & ~beat_line & beat_stripe;
  assign plain = pixel & ~beat_line;
  assign next_line = stripe_open & line_start & ~beat_stripe;
  assign live_start = opening | next_line;
  assign in_line = stripe_open & plain & ~line_full;
  assign extra = stripe_open & plain & line_full;
  assign cut = stripe_open & line_start & ~line_full;
  assign long_error = extra & ~extra_seen;
  assign marker_error = stripe_open & marker & (line_full | ~last_column);
  assign restart = stripe_open & opening;
  assign closing = stripe_open & marker;

  // Live line of this beat
  logic [2:0] live_count;
  logic [3:0] live_index;
  logic [5:0] live_tile;
  logic [3:0] index_step;

  assign index_step = line_index + {3'd0, line_index != 4'd15};
  assign live_count = live_start ? line_count + 3'd1 : line_count;
  assign live_index = opening ? 4'd0 : (next_line ? index_step : line_index);
  assign live_tile = opening ? 6'd0 : (next_line ? line_tile + 6'd1 : line_tile);

  // Stripe end
  // A restart that cuts a line ends the old stripe after its last complete
  // line, so the flush then starts from the line before the cut one.
  logic       marker_long;
  logic       restart_long;
  logic       flush_last;
  logic       flush_busy;
  logic       start_after_marker;
  logic       start_now;
  logic       short_stripe;
  logic       forced_short;
  logic       end_short;
  logic [2:0] restart_count;
  logic [3:0] restart_index;
  logic [5:0] restart_tile;

  assign marker_long = line_index >= 4'd3;
  assign restart_long = line_full ? line_index >= 4'd3 : line_index >= 4'd4;
  assign flush_last = flush_active & flush_line_end & (flush_row == 2'd3);
  assign flush_busy = flush_active & ~flush_last;
  assign start_after_marker = closing & marker_long & ~flush_busy;
  assign start_now = restart & restart_long & ~flush_active;
  assign short_stripe = (closing & ~marker_long) | (restart & ~restart_long);
  assign forced_short = (closing & marker_long & flush_busy) | (restart & restart_long & flush_active);
  assign end_short = short_stripe | forced_short;
  assign restart_count = line_full ? line_count + 3'd1 : line_count;
  assign restart_index = line_full ? index_step : line_index;
  assign restart_tile = line_full ? line_tile + 6'd1 : line_tile;

  // Flush beat of this cycle
  logic       flush_now;
  logic [8:0] flush_beat_column;
  logic [1:0] flush_beat_row;
  logic [2:0] flush_beat_count;
  logic [3:0] flush_beat_index;
  logic [5:0] flush_beat_tile;
  logic       flush_line_start;

  assign flush_now = flush_active | start_now;
  assign flush_beat_column = flush_active ? flush_column : 9'd0;
  assign flush_beat_row = flush_active ? flush_row : 2'd0;
  assign flush_beat_count = flush_active ? flush_count : restart_count;
  assign flush_beat_index = flush_active ? flush_index : restart_index;
  assign flush_beat_tile = flush_active ? flush_tile : restart_tile;
  assign flush_line_start = (flush_active & flush_line_begin) | start_now;

  // Check suppression
  // A line of the wrong length suppresses the next 8 live or flush lines. A
  // count of 9 is set in mid-line, so that the next line start brings it to 8.
  logic [1:0] starts;
  logic [3:0] suppress_next;
  logic       check_next;

  assign starts = {1'b0, live_start} + {1'b0, flush_line_start};

  always_comb begin
    if (long_error | marker_error) begin
      suppress_next = 4'd9;
    end else if (cut) begin
      suppress_next = flush_line_start ? 4'd7 : 4'd8;
    end else if (suppress > {2'd0, starts}) begin
      suppress_next = suppress - {2'd0, starts};
    end else begin
      suppress_next = 4'd0;
    end
  end

  always_comb begin
    if (long_error | marker_error | cut) begin
      check_next = 1'b0;
    end else begin
      check_next = suppress <= {2'd0, starts};
    end
  end

  // Window beat of this cycle
  logic       live_window;
  logic       window_now;
  logic [8:0] beat_column;
  logic [3:0] window_index;
  logic [2:0] window_low;
  logic [8:0] inside_next;
  logic       check_now;

  assign live_window = (in_line | live_start) & (live_index >= 4'd4) & ~flush_active;
  assign window_now = live_window | flush_now;
  assign beat_column = live_start ? 9'd0 : beats;
  assign window_index = flush_now ? flush_beat_index : live_index;
  assign window_low = flush_now ? {1'b0, flush_beat_row} + 3'd1 : 3'd0;

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      inside_next[r] = (4'(r) >= {1'b0, window_low}) & (4'(r) <= window_index);
    end
  end

  always_comb begin
    if (flush_now) begin
      check_now = flush_line_start ? check_next : flush_check;
    end else begin
      check_now = live_start ? check_next : live_check;
    end
  end

  // Stripe-end pulses
  // A short stripe's end waits while an earlier stripe's flush runs, and is
  // sent after that stripe's own end pulse. Ends that were already waiting when
  // a flush began go out during it. The end is registered first to keep the
  // beat decode out of the counters' adders.
  logic short_seen;
  logic short_in_flush;
  logic release_end;
  logic to_after;
  logic to_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_seen <= 1'b0;
      short_in_flush <= 1'b0;
    end else begin
      short_seen <= end_short;
      short_in_flush <= flush_active;
    end
  end

  assign release_end = (ends_before != 12'd0) & ~end_due;
  assign to_after = short_seen & short_in_flush & ~end_due;
  assign to_before = short_seen & (~short_in_flush | end_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_before <= 12'd0;
      ends_after <= 12'd0;
    end else begin
      ends_before <= ends_before + (end_due ? ends_after : 12'd0) + {11'd0, to_before} - {11'd0, release_end};
      ends_after <= (end_due ? 12'd0 : ends_after) + {11'd0, to_after};
    end
  end

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      beats <= 9'd0;
      last_column <= 1'b0;
      line_full <= 1'b0;
      extra_seen <= 1'b0;
      line_count <= 3'd0;
      line_index <= 4'd0;
      line_tile <= 6'd0;
      suppress <= 4'd0;
      live_check <= 1'b0;
    end else begin
      suppress <= suppress_next;
      if (live_start) begin
        live_check <= check_next;
      end
      if (opening) begin
        stripe_open <= 1'b1;
        beats <= 9'd1;
        last_column <= 1'b0;
        line_full <= 1'b0;
        extra_seen <= 1'b0;
        line_count <= live_count;
        line_index <= 4'd0;
        line_tile <= 6'd0;
      end else if (next_line) begin
        beats <= 9'd1;
        last_column <= 1'b0;
        line_full <= 1'b0;
        extra_seen <= 1'b0;
        line_count <= live_count;
        line_index <= live_index;
        line_tile <= live_tile;
      end else if (closing) begin
        stripe_open <= 1'b0;
      end else if (in_line) begin
        beats <= beats + 9'd1;
        last_column <= beats == 9'd510;
        line_full <= last_column;
      end else if (extra) begin
        extra_seen <= 1'b1;
      end
    end
  end

  // Flush timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_column <= 9'd0;
      flush_line_begin <= 1'b0;
      flush_line_end <= 1'b0;
      flush_row <= 2'd0;
      flush_count <= 3'd0;
      flush_index <= 4'd0;
      flush_tile <= 6'd0;
      flush_check <= 1'b0;
      end_due <= 1'b0;
    end else begin
      end_due <= flush_last;
      if (flush_line_start) begin
        flush_check <= check_next;
      end
      if (start_after_marker) begin
        flush_active <= 1'b1;
        flush_column <= 9'd0;
        flush_line_begin <= 1'b1;
        flush_line_end <= 1'b0;
        flush_row <= 2'd0;
        flush_count <= line_count + 3'd1;
        flush_index <= index_step;
        flush_tile <= line_tile + 6'd1;
      end else if (start_now) begin
        flush_active <= 1'b1;
        flush_column <= 9'd1;
        flush_line_begin <= 1'b0;
        flush_line_end <= 1'b0;
        flush_row <= 2'd0;
        flush_count <= restart_count;
        flush_index <= restart_index;
        flush_tile <= restart_tile;
      end else if (flush_active) begin
        flush_column <= flush_column + 9'd1;
        flush_line_begin <= flush_line_end;
        flush_line_end <= flush_column == 9'd510;
        if (flush_line_end) begin
          flush_active <= flush_row != 2'd3;
          flush_row <= flush_row + 2'd1;
          flush_count <= flush_count + 3'd1;
          flush_index <= flush_index + {3'd0, flush_index != 4'd15};
          flush_tile <= flush_tile + 6'd1;
        end
      end
    end
  end

  // Stage 1 control
  // At most three of these meet on one beat
  logic [1:0] error_sum;

  assign error_sum = {1'b0, cut} + {1'b0, long_error} + {1'b0, marker_error} + {1'b0, restart} + {1'b0, short_stripe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_end <= 1'b0;
      window_end_short <= 1'b0;
      write_valid <= 1'b0;
      stripe_start <= 1'b0;
      line_event <= 1'b0;
      stripe_end_event <= 1'b0;
      framing_errors <= 2'd0;
    end else begin
      window_valid <= window_now;
      window_end <= end_due | release_end;
      window_end_short <= ~end_due & release_end;
      write_valid <= in_line | live_start;
      stripe_start <= opening;
      line_event <= live_start;
      stripe_end_event <= closing | restart;
      framing_errors <= error_sum;
    end
  end

  // Stage 1 data
  logic window_clk;
  logic write_clk;

  pic_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_now),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  pic_clock_gate write_gate (
    .clk         (clk),
    .enable      (in_line | live_start),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge window_clk) begin
    window_flush <= flush_now;
    window_column <= flush_now ? flush_beat_column : beat_column;
    window_count <= flush_now ? flush_beat_count : live_count;
    window_line <= flush_now ? flush_beat_tile : live_tile;
    window_inside <= inside_next;
    window_check <= check_now;
    window_centre_start <= window_index == 4'd4;
  end

  always_ff @(posedge write_clk) begin
    write_column <= beat_column;
    write_count <= live_count;
    write_pixels <= beat_pixels;
  end

endmodule
