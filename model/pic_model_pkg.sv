// Untimed reference model of the checker, fed with the sampled top ports
package pic_model_pkg;

  localparam int HEADS = 4;
  localparam int CHECKERS = 5;
  localparam int BEATS = 512;
  localparam int PIXELS = 4096;
  localparam int ROWS = 9;
  localparam int TILE_WORDS = 512;
  localparam int MARK_LINES = 512;
  localparam int COUNTERS = 5;

  // A begin this close to a stripe start or to a stripe-end record makes the
  // comparator outcome of that stripe depend on internal latency.
  localparam int TILE_MARGIN = 4;
  localparam int END_MARGIN = 64;

  // Outside the flood runs the stimulus keeps a lane's queue from filling
  localparam int BURST_BEATS = 16;

  typedef logic [PIXELS-1:0] line_t;
  typedef logic [PIXELS+7:0] padded_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] pixels;
    logic       line;
    logic       stripe;
    logic       packet;
  } beat_t;

  typedef enum int {KIND_DEFECT, KIND_END, KIND_MARK} record_kind_e;

  typedef enum int {LINE_CHECKED, LINE_SUPPRESSED, LINE_EITHER} line_status_e;

  class expected_record;
    record_kind_e kind;
    logic [31:0] value;
    logic [31:0] care;
    bit optional;
    int centre_line;
    int stripe_number;
    int made_edge;

    function new(record_kind_e kind_in, logic [31:0] value_in, int edge_in);
      kind = kind_in;
      value = value_in;
      care = '1;
      optional = 0;
      centre_line = 0;
      stripe_number = 0;
      made_edge = edge_in;
    endfunction
  endclass

  class expected_dump;
    int edge_number;
    int value[COUNTERS];
    int stripes_low;
    bit flush_running;
    bit bounds_set;
    int fifo_low;
    int fifo_high;
    int next_index;

    function new(int edge_in);
      edge_number = edge_in;
      foreach (value[i]) value[i] = 0;
      stripes_low = 0;
      flush_running = 0;
      bounds_set = 0;
      fifo_low = 0;
      fifo_high = 0;
      next_index = 0;
    endfunction
  endclass

  class stripe_state;
    int lines;
    line_t rows[ROWS];
    logic [26:0] rule[CHECKERS];
    int x_offset;
    int y_offset;
    int start_edge;
    bit tile_ready;
    bit tile_uncertain;
    bit comp_alive;
    int checked;
    int end_number;
    line_status_e status;
    int window_start_edge;
    int beats_done;
    bit compared[BEATS];
    bit comp_on[BEATS];
    line_t inner;
    line_t outer;

    function new();
      lines = 0;
      foreach (rows[i]) rows[i] = '0;
      foreach (rule[i]) rule[i] = '0;
      x_offset = 0;
      y_offset = 0;
      start_edge = 0;
      tile_ready = 0;
      tile_uncertain = 0;
      comp_alive = 0;
      checked = 1;
      end_number = 0;
      status = LINE_CHECKED;
      window_start_edge = 0;
      beats_done = 0;
      foreach (compared[i]) begin
        compared[i] = 0;
        comp_on[i] = 0;
      end
      inner = '0;
      outer = '0;
    endfunction
  endclass

  class head_state;
    int index;

    // deframer
    bit open;
    stripe_state live;
    int line_number;
    int beat_count;
    bit in_line;
    bit overlong;

    // flush
    stripe_state flushing;
    int flush_edge;
    expected_record waiting_ends[$];

    // packet parser
    bit parser_busy;
    bit discarding;
    int opcode;
    int operand;
    int payload_need;
    int payload_have;
    logic [47:0] payload;

    // settings and upload
    logic [26:0] staged_rule[CHECKERS];
    int staged_x;
    int staged_y;
    bit upload_open;

    // counters and numbering
    int counter[COUNTERS];
    int ends_seen;
    int ends_made;

    // suppression, one count per reading of the line rule
    int suppress[3];
    int marked_edge;
    beat_t beat_now;

    // results
    expected_record records[$];
    expected_dump dumps[$];
    expected_record last_line[$];
    expected_record last_end;
    int last_end_edge;

    // statistics
    int made_by_class[16];
    int checked_lines;
    int first_window_edge;
    int last_window_edge;
    int busiest_line;

    function new(int index_in);
      index = index_in;
      open = 0;
      live = null;
      line_number = -1;
      beat_count = 0;
      in_line = 0;
      overlong = 0;
      flushing = null;
      flush_edge = 0;
      parser_busy = 0;
      discarding = 0;
      opcode = 0;
      operand = 0;
      payload_need = 0;
      payload_have = 0;
      payload = '0;
      foreach (staged_rule[i]) staged_rule[i] = '0;
      staged_x = 0;
      staged_y = 0;
      upload_open = 0;
      foreach (counter[i]) counter[i] = 0;
      ends_seen = 0;
      ends_made = 0;
      foreach (suppress[i]) suppress[i] = 0;
      marked_edge = -1;
      beat_now = '0;
      last_end = null;
      last_end_edge = 0;
      foreach (made_by_class[i]) made_by_class[i] = 0;
      checked_lines = 0;
      first_window_edge = -1;
      last_window_edge = -1;
      busiest_line = 0;
    endfunction
  endclass

  class pic_model;
    head_state head[HEADS];
    logic [31:0] tile[2][TILE_WORDS];
    bit tile_loaded[2][TILE_WORDS];
    bit tile_ready[2];
    int tile_change_edge[2];

    int edge_number;
    int edges_seen;
    bit rst_history[3];
    bit reset_history[4];
    bit started;
    bit in_reset;
    int first_reset_edge;
    int resets;
    beat_t beat_history[4][HEADS];

    // expected pass-through at this edge
    bit fmt_check;
    bit fmt_valid[HEADS];
    bit fmt_data_known[HEADS];
    logic [10:0] fmt_data[HEADS];
    logic [10:0] fmt_hold[HEADS];
    bit fmt_hold_known[HEADS];
    bit link_idle_required;

    // records of the stripes cut by a reset
    bit epoch_closed;
    expected_record closed_records[HEADS][$];
    expected_dump closed_dumps[HEADS][$];

    bit dense_allowed;
    int dense_limit;
    int burst_limit;
    string problems[$];

    function new();
      foreach (head[h]) head[h] = new(h);
      for (int p = 0; p < 2; p++) begin
        for (int w = 0; w < TILE_WORDS; w++) begin
          tile[p][w] = '0;
          tile_loaded[p][w] = 0;
        end
        tile_ready[p] = 0;
        tile_change_edge[p] = -1000;
      end
      edge_number = 0;
      edges_seen = 0;
      foreach (rst_history[i]) rst_history[i] = 1;
      foreach (reset_history[i]) reset_history[i] = 1;
      started = 0;
      in_reset = 0;
      first_reset_edge = 0;
      resets = 0;
      for (int k = 0; k < 4; k++)
        for (int h = 0; h < HEADS; h++)
          beat_history[k][h] = '0;
      fmt_check = 0;
      foreach (fmt_valid[h]) begin
        fmt_valid[h] = 0;
        fmt_data_known[h] = 0;
        fmt_data[h] = '0;
        fmt_hold[h] = '0;
        fmt_hold_known[h] = 0;
      end
      link_idle_required = 0;
      epoch_closed = 0;
      dense_allowed = 0;
      dense_limit = 64;
      burst_limit = 12;
    endfunction

    function void problem(string text);
      problems.push_back($sformatf("edge %0d: %s", edge_number, text));
    endfunction

    // One rising edge with the inputs sampled there

    function void clock(int edge_in, bit rst_n, beat_t beats[HEADS]);
      bit reset_now;
      edge_number = edge_in;
      edges_seen++;
      rst_history[2] = rst_history[1];
      rst_history[1] = rst_history[0];
      rst_history[0] = rst_n;
      reset_now = edges_seen >= 3 && !rst_history[2];
      for (int k = 3; k > 0; k--) begin
        reset_history[k] = reset_history[k-1];
        for (int h = 0; h < HEADS; h++) beat_history[k][h] = beat_history[k-1][h];
      end
      reset_history[0] = reset_now;
      for (int h = 0; h < HEADS; h++) beat_history[0][h] = beats[h];
      epoch_closed = 0;

      if (reset_now) begin
        if (!in_reset) begin
          if (started) close_epoch();
          clear_state();
          if (!started) first_reset_edge = edge_number;
          started = 1;
          resets++;
        end
        in_reset = 1;
      end else begin
        in_reset = 0;
        if (started) begin
          for (int h = 0; h < HEADS; h++) head[h].beat_now = beats[h];
          for (int h = 0; h < HEADS; h++) flush_tick(head[h]);
          for (int h = 0; h < HEADS; h++)
            if (beats[h].valid && !beats[h].packet) pixel_beat(head[h], beats[h]);
          for (int h = 0; h < HEADS; h++)
            if (beats[h].valid && beats[h].packet) packet_byte(head[h], beats[h].pixels);
        end
      end

      expect_outputs();
    endfunction

    // Pass-through and link expectations for the outputs sampled at this edge

    function void expect_outputs();
      bit passed;
      fmt_check = started && edge_number - 1 >= first_reset_edge;
      passed = !reset_history[1] && !reset_history[2] && !reset_history[3];
      for (int h = 0; h < HEADS; h++) begin
        beat_t b = beat_history[3][h];
        if (passed) begin
          fmt_valid[h] = b.valid;
          fmt_data[h] = {b.pixels, b.line, b.stripe, b.packet};
          fmt_data_known[h] = 1;
          fmt_hold[h] = fmt_data[h];
          fmt_hold_known[h] = 1;
        end else begin
          fmt_valid[h] = 0;
          if (reset_history[1]) begin
            fmt_data[h] = fmt_hold[h];
            fmt_data_known[h] = fmt_hold_known[h];
          end else begin
            fmt_data_known[h] = 0;
            fmt_hold_known[h] = 0;
          end
        end
      end
      link_idle_required = started && (reset_history[1] || reset_history[2]);
    endfunction

    function bit flush_idle();
      foreach (head[h])
        if (head[h].flushing != null || head[h].waiting_ends.size() != 0) return 0;
      return 1;
    endfunction

    // Reset

    function void close_epoch();
      for (int h = 0; h < HEADS; h++) begin
        head_state state = head[h];
        if (state.open && state.in_line && state.line_number >= 4 && state.beat_count < BEATS)
          finish_centre_line(state, state.live, state.line_number - 4, state.line_number, state.live.status,
                             state.live.beats_done, 1);
        if (state.flushing != null && state.flushing.beats_done > 0 && state.flushing.beats_done < BEATS)
          finish_centre_line(state, state.flushing, flush_centre(state), state.flushing.lines - 1,
                             state.flushing.status, state.flushing.beats_done, 1);
        closed_records[h] = state.records;
        closed_dumps[h] = state.dumps;
      end
      epoch_closed = 1;
    endfunction

    function void clear_state();
      for (int h = 0; h < HEADS; h++) begin
        head_state fresh = new(h);
        fresh.made_by_class = head[h].made_by_class;
        head[h] = fresh;
      end
      tile_ready[0] = 0;
      tile_ready[1] = 0;
    endfunction

    // Deframer

    function void pixel_beat(head_state state, beat_t b);
      if (state.parser_busy) begin
        state.parser_busy = 0;
        if (!state.discarding) state.counter[3]++;
      end
      if (b.line && b.stripe) begin
        stripe_start(state, b.pixels);
        return;
      end
      if (!state.open) return;
      if (b.line) begin
        bit short_line = state.in_line && state.beat_count < BEATS;
        if (short_line) begin
          state.counter[2]++;
          cut_window_line(state);
        end
        line_start(state, b.pixels, short_line);
        return;
      end
      data_beat(state, b.pixels, b.stripe);
    endfunction

    function void stripe_start(head_state state, logic [7:0] pixels);
      stripe_state s;
      int pair = state.index / 2;
      if (state.open) begin
        state.counter[2]++;
        if (state.in_line && state.beat_count < BEATS) begin
          state.counter[2]++;
          cut_window_line(state);
          state.live.lines = state.line_number;
          mark_bad_line(state);
        end
        end_stripe(state, edge_number - 1);
      end
      s = new();
      s.rule = state.staged_rule;
      s.x_offset = state.staged_x;
      s.y_offset = state.staged_y;
      s.start_edge = edge_number;
      s.tile_ready = tile_ready[pair];
      s.tile_uncertain = edge_number - tile_change_edge[pair] <= TILE_MARGIN;
      s.comp_alive = 1;
      state.live = s;
      state.open = 1;
      state.line_number = -1;
      line_start(state, pixels, 0);
    endfunction

    function void line_start(head_state state, logic [7:0] pixels, bit previous_bad);
      bit centres;
      state.line_number++;
      state.live.lines = state.line_number + 1;
      state.beat_count = 0;
      state.in_line = 1;
      state.overlong = 0;
      state.counter[0]++;
      state.live.rows[state.line_number % ROWS] = '0;
      if (previous_bad) mark_bad_line(state);
      centres = state.line_number >= 4;
      state.live.status = line_event(state, state.flushing != null, centres);
      if (centres) open_window_line(state, state.live, state.line_number - 4);
      data_beat(state, pixels, 0);
    endfunction

    function void data_beat(head_state state, logic [7:0] pixels, bit end_marker);
      int c = state.beat_count;
      if (!state.in_line) return;
      if (c >= BEATS) begin
        if (!state.overlong) begin
          state.overlong = 1;
          state.counter[2]++;
          mark_bad_line(state);
          state.live.checked = 0;
          if (state.line_number >= 4)
            foreach (state.last_line[i]) state.last_line[i].optional = 1;
        end
        return;
      end
      state.live.rows[state.line_number % ROWS][8*c +: 8] = pixels;
      state.beat_count++;
      if (state.line_number >= 4) window_beat(state, state.live, state.line_number - 4, c);
      if (end_marker && c != BEATS - 1) begin
        state.counter[2]++;
        cut_window_line(state);
        mark_bad_line(state);
        end_stripe(state, edge_number);
        return;
      end
      if (c == BEATS - 1 && state.line_number >= 4)
        finish_centre_line(state, state.live, state.line_number - 4, state.line_number, state.live.status, BEATS, 0);
      if (end_marker) end_stripe(state, edge_number);
    endfunction

    // A line of the wrong length: its own centre line is reported or not,
    // and the stripe can no longer claim every line checked.
    function void cut_window_line(head_state state);
      state.live.checked = 0;
      if (state.line_number >= 4)
        finish_centre_line(state, state.live, state.line_number - 4, state.line_number, state.live.status,
                           state.beat_count, 1);
    endfunction

    function void mark_bad_line(head_state state);
      if (state.live != null) state.live.checked = 0;
      if (state.marked_edge == edge_number) return;
      foreach (state.suppress[k]) state.suppress[k] = 8;
      state.marked_edge = edge_number;
    endfunction

    // The line-length error that the pixel beat of this edge makes, if any:
    // 1 for a line cut by the next start, 2 for an error within the line
    function int length_error_now(head_state state);
      beat_t b = state.beat_now;
      if (!b.valid || b.packet || !state.open || !state.in_line) return 0;
      if (b.line) return state.beat_count < BEATS ? 1 : 0;
      if (state.beat_count >= BEATS) return state.overlong ? 0 : 2;
      return b.stripe && state.beat_count != BEATS - 1 ? 2 : 0;
    endfunction

    // The 8 lines after a bad line can be counted three ways: every line
    // start, every start but lines stored behind a flush, or only lines that
    // centre one. Where the three disagree, the line's records are optional.
    function line_status_e line_event(head_state state, bit behind_flush, bit centres);
      int suppressed = 0;
      for (int k = 0; k < 3; k++) begin
        bit counted = (k == 0) || (k == 1 && !behind_flush) || (k == 2 && centres);
        if (state.suppress[k] > 0) begin
          suppressed++;
          if (counted) state.suppress[k]--;
        end
      end
      if (suppressed == 0) return LINE_CHECKED;
      if (suppressed == 3) return LINE_SUPPRESSED;
      return LINE_EITHER;
    endfunction

    function void end_stripe(head_state state, int marker_edge);
      stripe_state s = state.live;
      int number = state.ends_seen & 16'hffff;
      state.open = 0;
      state.in_line = 0;
      state.counter[1]++;
      state.ends_seen++;
      if (s.lines < 4) begin
        expected_record r;
        state.counter[2]++;
        r = end_record(state, number, 0, 0);
        if (state.flushing != null) state.waiting_ends.push_back(r);
        else emit_end(state, r);
        return;
      end
      if (state.flushing != null) problem($sformatf("head %0d: a flush starts before the last one ended", state.index));
      s.end_number = number;
      state.flushing = s;
      state.flush_edge = marker_edge;
      if (marker_edge < edge_number) flush_tick(state);
    endfunction

    function int flush_centre(head_state state);
      int index = edge_number - state.flush_edge - 1;
      return state.flushing.lines - 4 + index / BEATS;
    endfunction

    function void flush_tick(head_state state);
      stripe_state s = state.flushing;
      int index;
      int line;
      int c;
      int centre;
      if (s == null) return;
      index = edge_number - state.flush_edge - 1;
      if (index < 0) return;
      line = index / BEATS + 1;
      c = index % BEATS;
      centre = s.lines - 5 + line;
      // A flush line that starts with a line-length error is processed while
      // the bad line or the one after it is live. After a cut it is one of the
      // next 8 lines; beside a line that is still live it is not counted.
      if (c == 0) begin
        case (length_error_now(state))
          1: begin
            mark_bad_line(state);
            s.status = line_event(state, 0, 1);
          end
          2: s.status = LINE_SUPPRESSED;
          default: s.status = line_event(state, 0, 1);
        endcase
        open_window_line(state, s, centre);
      end
      window_beat(state, s, centre, c);
      if (c != BEATS - 1) return;
      finish_centre_line(state, s, centre, s.lines - 1, s.status, BEATS, 0);
      if (line != 4) return;
      begin
        int comp = !s.comp_alive ? 0 : (s.tile_uncertain ? 2 : s.tile_ready);
        expected_record r = end_record(state, s.end_number, comp, s.checked);
        emit_end(state, r);
        state.last_end = r;
        state.last_end_edge = edge_number;
      end
      state.flushing = null;
      while (state.waiting_ends.size() > 0) emit_end(state, state.waiting_ends.pop_front());
    endfunction

    function expected_record end_record(head_state state, int number, int comp, int checked);
      logic [31:0] value;
      expected_record r;
      value = {4'hf, 2'(state.index), 2'd0, 1'b0, 1'b0, 3'd0, 3'd1, 16'(number)};
      if (comp == 1) value[23] = 1;
      if (checked == 1) value[22] = 1;
      r = new(KIND_END, value, edge_number);
      if (comp == 2) r.care[23] = 0;
      if (checked == 2) r.care[22] = 0;
      r.stripe_number = number;
      return r;
    endfunction

    function void emit_end(head_state state, expected_record r);
      r.made_edge = edge_number;
      state.records.push_back(r);
      state.ends_made++;
      state.made_by_class[15]++;
    endfunction

    // Window beats and the comparator

    // The tile cannot change while a stripe's comparator is on, because only
    // a begin opens an upload, so the tile row is taken once per window line.
    function void open_window_line(head_state state, stripe_state s, int centre);
      int pair = state.index / 2;
      s.window_start_edge = edge_number;
      s.beats_done = 0;
      foreach (s.compared[i]) begin
        s.compared[i] = 0;
        s.comp_on[i] = 0;
      end
      if ((s.tile_ready || s.tile_uncertain) && s.comp_alive) begin
        int ty = (centre + s.y_offset) % 64;
        logic [127:0] inner_row;
        logic [127:0] outer_row;
        for (int tw = 0; tw < 8; tw++) begin
          if (!tile_loaded[pair][8*ty + tw])
            problem($sformatf("head %0d compares against tile word %0d, never written", state.index, 8*ty + tw));
          inner_row[16*tw +: 16] = tile[pair][8*ty + tw][15:0];
          outer_row[16*tw +: 16] = tile[pair][8*ty + tw][31:16];
        end
        if (s.x_offset != 0) begin
          inner_row = (inner_row >> (8*s.x_offset)) | (inner_row << (128 - 8*s.x_offset));
          outer_row = (outer_row >> (8*s.x_offset)) | (outer_row << (128 - 8*s.x_offset));
        end
        for (int k = 0; k < PIXELS / 128; k++) begin
          s.inner[128*k +: 128] = inner_row;
          s.outer[128*k +: 128] = outer_row;
        end
      end
    endfunction

    function void window_beat(head_state state, stripe_state s, int centre, int c);
      s.compared[c] = 1;
      s.comp_on[c] = (s.tile_ready || s.tile_uncertain) && s.comp_alive;
      s.beats_done = c + 1;
    endfunction

    // Rule checkers

    function line_t rule_flags(stripe_state s, int centre, int last_row, logic [26:0] setting);
      padded_t window[ROWS];
      padded_t eroded[5];
      padded_t opened;
      logic [24:0] element = setting[24:0];
      bit polarity = setting[25];
      if (!setting[26] || element == '0) return '0;
      for (int r = 0; r < ROWS; r++) begin
        int row = centre - 4 + r;
        if (row < 0 || row > last_row) begin
          window[r] = '1;
        end else begin
          line_t pixels = s.rows[row % ROWS];
          if (polarity) pixels = ~pixels;
          window[r] = {4'hf, pixels, 4'hf};
        end
      end
      for (int i = 0; i < 5; i++) begin
        eroded[i] = '1;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            if (element[5*(dy+2) + dx + 2]) begin
              if (dx >= 0) eroded[i] = eroded[i] & (window[i+dy+2] >> dx);
              else eroded[i] = eroded[i] & (window[i+dy+2] << (-dx));
            end
      end
      opened = '0;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          if (element[5*(dy+2) + dx + 2]) begin
            if (dx >= 0) opened = opened | (eroded[2-dy] << dx);
            else opened = opened | (eroded[2-dy] >> (-dx));
          end
      return window[4][PIXELS+3:4] & ~opened[PIXELS+3:4];
    endfunction

    // Records of one centre line, in beat order and class order
    function void finish_centre_line(head_state state, stripe_state s, int centre, int last_row,
                                     line_status_e status, int beats, bit force_optional);
      line_t raw[CHECKERS];
      line_t flags[CHECKERS];
      line_t compare_mask;
      line_t missing;
      line_t extra;
      line_t centre_row;
      bit optional = force_optional || status == LINE_EITHER;
      int made = 0;
      int per_beat[BEATS];
      int window_sum = 0;
      state.last_line.delete();
      if (centre > 0 && centre % MARK_LINES == 0) begin
        logic [31:0] value = {4'hf, 2'(state.index), 2'd1, 17'd0, 7'(centre / MARK_LINES)};
        expected_record r = new(KIND_MARK, value, edge_number);
        r.optional = force_optional;
        r.centre_line = centre;
        state.records.push_back(r);
        state.made_by_class[15]++;
      end
      if (status == LINE_SUPPRESSED) begin
        s.checked = 0;
        return;
      end
      if (status == LINE_EITHER && s.checked == 1) s.checked = 2;
      if (!force_optional && status == LINE_CHECKED && beats == BEATS) begin
        state.checked_lines++;
        if (state.first_window_edge < 0) state.first_window_edge = s.window_start_edge;
        state.last_window_edge = edge_number;
      end
      for (int k = 0; k < CHECKERS; k++) raw[k] = rule_flags(s, centre, last_row, s.rule[k]);
      compare_mask = '0;
      for (int c = 0; c < beats; c++)
        if (s.compared[c] && s.comp_on[c]) compare_mask[8*c +: 8] = 8'hff;
      centre_row = s.rows[centre % ROWS];
      missing = s.inner & ~centre_row & compare_mask;
      extra = centre_row & ~s.outer & compare_mask;
      for (int k = 0; k < CHECKERS; k++) begin
        flags[k] = raw[k];
        for (int j = 0; j < k; j++)
          if (s.rule[j][25] == s.rule[k][25]) flags[k] = flags[k] & ~raw[j];
      end
      for (int c = 0; c < beats; c++) begin
        per_beat[c] = 0;
        for (int k = 0; k < CHECKERS; k++)
          if (flags[k][8*c +: 8] != 0) begin
            add_defect(state, k, centre, c, flags[k][8*c +: 8], optional);
            per_beat[c]++;
          end
        if (missing[8*c +: 8] != 0) begin
          add_defect(state, 8, centre, c, missing[8*c +: 8], optional || s.tile_uncertain);
          per_beat[c]++;
        end
        if (extra[8*c +: 8] != 0) begin
          add_defect(state, 9, centre, c, extra[8*c +: 8], optional || s.tile_uncertain);
          per_beat[c]++;
        end
        made += per_beat[c];
        window_sum += per_beat[c];
        if (c >= BURST_BEATS) window_sum -= per_beat[c - BURST_BEATS];
        if (!dense_allowed && window_sum > burst_limit)
          problem($sformatf("head %0d centre line %0d makes %0d records within %0d beats up to beat %0d",
                            state.index, centre, window_sum, BURST_BEATS, c));
      end
      if (made > state.busiest_line) state.busiest_line = made;
      if (!dense_allowed && made > dense_limit)
        problem($sformatf("head %0d centre line %0d makes %0d records", state.index, centre, made));
    endfunction

    function void add_defect(head_state state, int class_code, int centre, int c, logic [7:0] pixels, bit optional);
      logic [31:0] value = {4'(class_code), 2'(state.index), 9'(centre % MARK_LINES), 9'(c), pixels};
      expected_record r = new(KIND_DEFECT, value, edge_number);
      r.optional = optional;
      r.centre_line = centre;
      state.records.push_back(r);
      state.last_line.push_back(r);
      state.made_by_class[class_code]++;
    endfunction

    // Packets

    // A discarded packet other than an unknown opcode takes its payload with it
    function void packet_byte(head_state state, logic [7:0] value);
      int pair = state.index / 2;
      if (!state.parser_busy) begin
        state.opcode = int'(value[7:4]);
        state.operand = int'(value[3:0]);
        state.payload_have = 0;
        state.payload = '0;
        state.discarding = 0;
        case (value[7:4])
          4'h1: begin
            state.discarding = value[3:0] >= CHECKERS;
            open_payload(state, 4);
          end
          4'h2: open_payload(state, 2);
          4'h3: begin
            if (state.upload_open) packet_error(state);
            else tile_begin(state);
          end
          4'h4: begin
            state.discarding = !state.upload_open;
            open_payload(state, 6);
          end
          4'h5: begin
            if (!state.upload_open) packet_error(state);
            else tile_commit(state);
          end
          4'h6: counter_dump(state);
          default: packet_error(state);
        endcase
        return;
      end
      state.payload[8*state.payload_have +: 8] = value;
      state.payload_have++;
      if (state.payload_have < state.payload_need) return;
      state.parser_busy = 0;
      if (state.discarding) return;
      case (state.opcode)
        1: state.staged_rule[state.operand] = state.payload[26:0];
        2: begin
          state.staged_x = int'(state.payload[3:0]);
          state.staged_y = int'(state.payload[13:8]);
        end
        4: begin
          tile[pair][state.payload[8:0]] = state.payload[47:16];
          tile_loaded[pair][state.payload[8:0]] = 1;
        end
        default: ;
      endcase
    endfunction

    function void open_payload(head_state state, int bytes);
      if (state.discarding) packet_error(state);
      state.payload_need = bytes;
      state.parser_busy = 1;
    endfunction

    function void packet_error(head_state state);
      state.counter[3]++;
    endfunction

    function void tile_begin(head_state state);
      int pair = state.index / 2;
      state.upload_open = 1;
      tile_ready[pair] = 0;
      for (int h = 2*pair; h < 2*pair + 2; h++) begin
        head_state other = head[h];
        if (other.open && other.live != null) other.live.comp_alive = 0;
        if (other.flushing != null) other.flushing.comp_alive = 0;
        if (other.last_end != null && edge_number - other.last_end_edge <= END_MARGIN)
          other.last_end.care[23] = 0;
      end
    endfunction

    function void tile_commit(head_state state);
      int pair = state.index / 2;
      state.upload_open = 0;
      if (!head[2*pair].upload_open && !head[2*pair + 1].upload_open) begin
        tile_ready[pair] = 1;
        tile_changed(pair);
      end
    endfunction

    // A commit near a stripe start leaves that stripe's comparator open
    function void tile_changed(int pair);
      tile_change_edge[pair] = edge_number;
      for (int h = 2*pair; h < 2*pair + 2; h++) begin
        head_state other = head[h];
        if (other.open && other.live != null && edge_number - other.live.start_edge <= TILE_MARGIN)
          other.live.tile_uncertain = 1;
      end
    endfunction

    function void counter_dump(head_state state);
      expected_dump d = new(edge_number);
      for (int i = 0; i < 4; i++) d.value[i] = state.counter[i] & 16'hffff;
      d.stripes_low = state.ends_made & 16'hffff;
      d.flush_running = state.flushing != null;
      state.dumps.push_back(d);
    endfunction

    // Figures

    function real pixels_per_cycle();
      real total = 0.0;
      foreach (head[h]) begin
        head_state state = head[h];
        if (state.checked_lines > 0)
          total += real'(state.checked_lines) * PIXELS / real'(state.last_window_edge - state.first_window_edge + 1);
      end
      return total;
    endfunction
  endclass

endpackage
