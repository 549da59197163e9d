// Tile reader of one head
//
// Every window beat with the comparator on needs 8 pixels of one tile word, and
// a word serves two beats, so a read is requested at beat 0 and at every beat
// below 511 whose tile beat is even. Requests wait in a short queue for this
// head's turn on the pair's read port, and the words wait at the macro pins
// until their beat's reference signals are due, 3 cycles behind the window
// signals. Each request carries the time at which its word is due, and one that
// cannot be met is dropped, so a burst after a cut line never shifts later words.

module pic_tile_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        window_valid,
  input  logic [8:0]  window_column,
  input  logic [5:0]  window_line,
  input  logic        window_centre_start,
  input  logic        stripe_start,

  input  logic        offset_write,
  input  logic [3:0]  offset_x,
  input  logic [5:0]  offset_y,
  input  logic        begin_upload,
  input  logic        tile_ready,

  output logic        request_valid,
  output logic [8:0]  request_address,
  input  logic        grant,
  input  logic [31:0] tile_data,

  output logic        ref_valid,
  output logic [7:0]  ref_inner,
  output logic [7:0]  ref_outer
);

  // Settings copies
  logic [3:0] staged_x;
  logic [5:0] staged_y;
  logic [3:0] armed_x;
  logic [5:0] armed_y;
  logic [3:0] active_x;
  logic [5:0] active_y;
  logic       armed_on;
  logic       active_on;
  logic       first_beat;
  logic       centre_beat;

  // The centre-start flag holds for a whole line, and the copies switch at its beat 0
  assign first_beat = window_column == 9'd0;
  assign centre_beat = window_valid & window_centre_start & first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_x <= 4'd0;
      staged_y <= 6'd0;
      armed_x <= 4'd0;
      armed_y <= 6'd0;
      active_x <= 4'd0;
      active_y <= 6'd0;
      armed_on <= 1'b0;
      active_on <= 1'b0;
    end else begin
      if (offset_write) begin
        staged_x <= offset_x;
        staged_y <= offset_y;
      end
      if (stripe_start) begin
        armed_x <= staged_x;
        armed_y <= staged_y;
      end
      if (centre_beat) begin
        active_x <= armed_x;
        active_y <= armed_y;
      end
      if (begin_upload) begin
        armed_on <= 1'b0;
        active_on <= 1'b0;
      end else begin
        if (stripe_start) begin
          armed_on <= tile_ready;
        end
        if (centre_beat) begin
          active_on <= armed_on;
        end
      end
    end
  end

  // Tile position of the beat
  logic [3:0] use_x;
  logic [5:0] use_y;
  logic       compare;
  logic [3:0] tile_beat;
  logic [5:0] tile_row;
  logic       last_beat;
  logic       needs_read;
  logic       use_wrap;

  assign use_x = centre_beat ? armed_x : active_x;
  assign use_y = centre_beat ? armed_y : active_y;
  assign compare = window_valid & (centre_beat ? armed_on : active_on);
  assign tile_beat = window_column[3:0] + use_x;
  assign tile_row = window_line + use_y - 6'd4;
  assign last_beat = window_column == 9'd511;
  assign needs_read = compare & (first_beat | (~last_beat & ~tile_beat[0]));
  assign use_wrap = last_beat & use_x[0];

  // Due time
  // A request made in stage 1 at time t is used in stage 6 at time t + 5.
  logic [2:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 3'd0;
    end else begin
      now <= now + 3'd1;
    end
  end

  // Request queue
  logic [1:0]      queue_valid;
  logic [1:0][8:0] queue_address;
  logic [1:0][2:0] queue_due;
  logic [8:0]      new_address;
  logic [2:0]      new_due;
  logic [2:0]      head_slack;
  logic            head_late;
  logic            queue_pop;
  logic            queue_push;

  assign new_address = {tile_row, tile_beat[3:1]};
  assign new_due = now + 3'd5;
  assign head_slack = queue_due[0] - now;
  assign head_late = (head_slack < 3'd2) | (head_slack > 3'd4);
  assign request_valid = queue_valid[0] & ~head_late;
  assign request_address = queue_address[0];
  assign queue_pop = queue_valid[0] & (head_late | grant);
  assign queue_push = needs_read & ~(queue_valid[1] & ~queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else if (queue_pop) begin
      queue_valid[0] <= queue_valid[1] | queue_push;
      queue_valid[1] <= queue_valid[1] & queue_push;
    end else begin
      queue_valid[0] <= queue_valid[0] | queue_push;
      queue_valid[1] <= queue_valid[1] | (queue_push & queue_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop & queue_valid[1]) begin
      queue_address[0] <= queue_address[1];
      queue_due[0] <= queue_due[1];
    end else if (queue_push & (queue_pop | ~queue_valid[0])) begin
      queue_address[0] <= new_address;
      queue_due[0] <= new_due;
    end
    if (queue_push & (queue_pop ? queue_valid[1] : queue_valid[0])) begin
      queue_address[1] <= new_address;
      queue_due[1] <= new_due;
    end
  end

  // Words at the macro pins
  logic            flight_valid;
  logic [2:0]      flight_due;
  logic [1:0]      word_valid;
  logic [1:0][2:0] word_due;
  logic [31:0]     word_data [2];
  logic            word_write_slot;
  logic            word_read_slot;
  logic            word_hit;
  logic            word_pop;
  logic [1:0]      word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= request_valid & grant;
    end
  end

  always_ff @(posedge clk) begin
    flight_due <= queue_due[0];
  end

  assign word_hit = word_valid[word_read_slot] & (word_due[word_read_slot] == now);
  assign word_pop = word_hit;

  for (genvar i = 0; i < 2; i++) begin : word_entry
    pic_clock_gate gate (
      .clk         (clk),
      .enable      (flight_valid & (word_write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    logic [31:0] stored_data;
    logic [2:0]  stored_due;

    always_ff @(posedge word_clk[i]) begin
      stored_data <= tile_data;
      stored_due <= flight_due;
    end

    assign word_data[i] = stored_data;
    assign word_due[i] = stored_due;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      word_write_slot <= 1'b0;
      word_read_slot <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (flight_valid & (word_write_slot == 1'(i))) begin
          word_valid[i] <= 1'b1;
        end else if (word_pop & (word_read_slot == 1'(i))) begin
          word_valid[i] <= 1'b0;
        end
      end
      if (flight_valid) begin
        word_write_slot <= ~word_write_slot;
      end
      if (word_pop) begin
        word_read_slot <= ~word_read_slot;
      end
    end
  end

  // Stages 2 to 6
  logic [4:0] beat_compare;
  logic [4:0] beat_read;
  logic [4:0] beat_wrap;
  logic [4:0] beat_first;
  logic [4:0] beat_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_compare <= 5'd0;
    end else begin
      beat_compare <= {beat_compare[3:0], compare};
    end
  end

  always_ff @(posedge clk) begin
    beat_read <= {beat_read[3:0], needs_read};
    beat_wrap <= {beat_wrap[3:0], use_wrap};
    beat_first <= {beat_first[3:0], first_beat};
    beat_half <= {beat_half[3:0], tile_beat[0]};
  end

  // Stage 7
  // With an odd x offset beat 511 takes the lower half of the word that
  // beat 0 read, which is kept for it.
  logic [31:0] fresh_word;
  logic [31:0] current_word;
  logic [7:0]  wrap_inner;
  logic [7:0]  wrap_outer;
  logic [31:0] beat_word;
  logic        current_clk;
  logic        wrap_clk;
  logic        reference_clk;

  assign fresh_word = word_hit ? word_data[word_read_slot] : 32'd0;

  always_comb begin
    if (beat_read[4]) begin
      beat_word = fresh_word;
    end else if (beat_wrap[4]) begin
      beat_word = {8'd0, wrap_outer, 8'd0, wrap_inner};
    end else begin
      beat_word = current_word;
    end
  end

  pic_clock_gate current_gate (
    .clk         (clk),
    .enable      (beat_read[4]),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  pic_clock_gate wrap_gate (
    .clk         (clk),
    .enable      (beat_compare[4] & beat_first[4]),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  pic_clock_gate reference_gate (
    .clk         (clk),
    .enable      (beat_compare[4]),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= fresh_word;
  end

  always_ff @(posedge wrap_clk) begin
    wrap_inner <= beat_word[7:0];
    wrap_outer <= beat_word[23:16];
  end

  always_ff @(posedge reference_clk) begin
    ref_inner <= beat_half[4] ? beat_word[15:8] : beat_word[7:0];
    ref_outer <= beat_half[4] ? beat_word[31:24] : beat_word[23:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= beat_compare[4];
    end
  end

endmodule
