// Stimulus for the rasterizer buses and the east link
package pic_stim_pkg;
  import pic_model_pkg::*;

  // xorshift64*, so that runs repeat whatever the simulator seeds
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // Structuring elements

  function automatic logic [24:0] box_element(int width, int height);
    logic [24:0] element = '0;
    for (int dy = -(height / 2); dy < height - height / 2; dy++)
      for (int dx = -(width / 2); dx < width - width / 2; dx++)
        element[5*(dy+2) + dx + 2] = 1;
    return element;
  endfunction

  function automatic logic [24:0] cross_element();
    logic [24:0] element = '0;
    for (int d = -2; d <= 2; d++) begin
      element[5*2 + d + 2] = 1;
      element[5*(d+2) + 2] = 1;
    end
    return element;
  endfunction

  // A random element of at least 2 positions, of a density within the bounds
  function automatic logic [24:0] random_element(prng rng, int low = 15, int high = 90);
    logic [24:0] element;
    int density = rng.range(low, high);
    do begin
      element = '0;
      for (int i = 0; i < 25; i++) element[i] = rng.below(100) < density;
    end while ($countones(element) < 2);
    return element;
  endfunction

  function automatic logic [26:0] rule_setting(logic [24:0] element, bit polarity, bit enable);
    return {enable, polarity, element};
  endfunction

  // Packets

  typedef logic [7:0] byte_queue_t[$];

  function automatic byte_queue_t rule_packet(int index, logic [26:0] setting, logic [4:0] junk);
    byte_queue_t bytes;
    logic [31:0] value = {junk, setting};
    bytes.push_back(8'h10 | 8'(index));
    for (int i = 0; i < 4; i++) bytes.push_back(value[8*i +: 8]);
    return bytes;
  endfunction

  function automatic byte_queue_t offset_packet(int x_offset, int y_offset, logic [5:0] junk);
    byte_queue_t bytes;
    bytes.push_back(8'h20);
    bytes.push_back({junk[3:0], 4'(x_offset)});
    bytes.push_back({junk[5:4], 6'(y_offset)});
    return bytes;
  endfunction

  function automatic byte_queue_t write_packet(int address, logic [31:0] data, logic [6:0] junk);
    byte_queue_t bytes;
    logic [8:0] word = 9'(address);
    bytes.push_back(8'h40);
    bytes.push_back(word[7:0]);
    bytes.push_back({junk, word[8]});
    for (int i = 0; i < 4; i++) bytes.push_back(data[8*i +: 8]);
    return bytes;
  endfunction

  function automatic byte_queue_t single_packet(logic [7:0] header);
    byte_queue_t bytes;
    bytes.push_back(header);
    return bytes;
  endfunction

  // Reference layout: vertical tracks on a 128 x 64 torus

  class tile_layout;
    logic [127:0] row[64];

    function new();
      foreach (row[y]) row[y] = '0;
    endfunction

    // Tracks and spaces are at least 6 pixels and gaps and bars at least 6
    // lines, so every box element up to 5 x 5 leaves the layout unflagged.
    function void build(prng rng);
      int start[8];
      int width[8];
      foreach (row[y]) row[y] = '0;
      for (int i = 0; i < 8; i++) begin
        start[i] = 16*i + rng.range(0, 1);
        width[i] = rng.range(6, 9);
      end
      for (int i = 0; i < 8; i++) begin
        int gaps = rng.range(0, 2);
        int gap_start = rng.range(0, 63);
        int gap_length[2];
        gap_length[0] = rng.range(6, 12);
        gap_length[1] = rng.range(6, 12);
        for (int y = 0; y < 64; y++) begin
          bit on = 1;
          for (int g = 0; g < gaps; g++)
            if (((y - gap_start - 32*g) & 63) < gap_length[g]) on = 0;
          if (on)
            for (int x = start[i]; x < start[i] + width[i]; x++) row[y][x % 128] = 1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (rng.below(3) == 0) begin
          int first = start[i] + width[i];
          int last = start[(i + 1) % 8] + (i == 7 ? 128 : 0) - 1;
          int top = rng.range(0, 63);
          int height = rng.range(6, 10);
          for (int y = top; y < top + height; y++)
            for (int x = first; x <= last; x++) row[y % 64][x % 128] = 1;
        end
      end
    endfunction

    function bit pixel(int x, int y);
      return row[y & 63][x & 127];
    endfunction

    // Inner band is the layout itself, outer band the layout grown by one pixel
    function logic [31:0] word(int address);
      int ty = address / 8;
      int tw = address % 8;
      logic [31:0] value = '0;
      for (int j = 0; j < 16; j++) begin
        int x = 16*tw + j;
        bit grown = 0;
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            if (pixel(x + dx, ty + dy)) grown = 1;
        value[j] = pixel(x, ty);
        value[16 + j] = grown;
      end
      return value;
    endfunction
  endclass

  // Pixels of one stripe

  class feature_rect;
    int x0, x1, y0, y1;
    bit value;
  endclass

  class stripe_pattern;
    tile_layout layout;
    int x_offset;
    int y_offset;
    feature_rect rects[$];
    int noise_percent[$];
    int noise_from[$];
    int noise_to[$];
    longint unsigned noise_seed;
    line_t drawn[int];
    bit inverted;

    function new(tile_layout layout_in, int x_offset_in, int y_offset_in);
      layout = layout_in;
      x_offset = x_offset_in;
      y_offset = y_offset_in;
      noise_seed = 0;
      inverted = 0;
    endfunction

    // Speckles on a share of the beats of lines from_line to to_line - 1
    function void add_noise(int percent, int from_line, int to_line);
      noise_percent.push_back(percent);
      noise_from.push_back(from_line);
      noise_to.push_back(to_line);
    endfunction

    // Pixels drawn one by one; off the line or the stripe they are dropped
    function void draw(int x, int y);
      if (x < 0 || x >= PIXELS || y < 0) return;
      if (!drawn.exists(y)) drawn[y] = '0;
      drawn[y][x] = 1;
    endfunction

    function void add_rect(int x0, int x1, int y0, int y1, bit value);
      feature_rect r = new();
      r.x0 = x0;
      r.x1 = x1;
      r.y0 = y0;
      r.y1 = y1;
      r.value = value;
      rects.push_back(r);
    endfunction

    function bit base_pixel(int x, int y);
      if (layout == null) return 0;
      return layout.pixel(x + 8*x_offset, y + y_offset);
    endfunction

    // True when the pattern is all at value over the rectangle grown by margin
    function bit region_is(int x0, int x1, int y0, int y1, int margin, bit value);
      for (int y = y0 - margin; y <= y1 + margin; y++)
        for (int x = x0 - margin; x <= x1 + margin; x++) begin
          if (x < 0 || x >= PIXELS) return 0;
          if (base_pixel(x, y) != value) return 0;
        end
      foreach (rects[i]) begin
        feature_rect r = rects[i];
        if (r.x0 <= x1 + margin + 8 && r.x1 >= x0 - margin - 8 && r.y0 <= y1 + margin + 2 && r.y1 >= y0 - margin - 2)
          return 0;
      end
      return 1;
    endfunction

    function line_t line(int y);
      line_t pixels = '0;
      if (layout != null) begin
        logic [127:0] source = layout.row[(y + y_offset) & 63];
        logic [127:0] turned = source;
        if (x_offset != 0) turned = (source >> (8*x_offset)) | (source << (128 - 8*x_offset));
        for (int k = 0; k < PIXELS / 128; k++) pixels[128*k +: 128] = turned;
      end
      foreach (rects[i]) begin
        feature_rect r = rects[i];
        if (y >= r.y0 && y <= r.y1)
          for (int x = r.x0; x <= r.x1; x++) pixels[x] = r.value;
      end
      foreach (noise_percent[n])
        if (y >= noise_from[n] && y < noise_to[n]) begin
          prng speckle = new(noise_seed * 7919 + longint'(y));
          for (int c = 0; c < BEATS; c++)
            if (speckle.below(100) < noise_percent[n]) begin
              int x = 8*c + speckle.below(7);
              pixels[x] = 1;
              if (speckle.below(2) == 0) pixels[x + 1] = 1;
            end
        end
      if (drawn.exists(y)) pixels = pixels | drawn[y];
      if (inverted) pixels = ~pixels;
      return pixels;
    endfunction
  endclass

  // Rasterizer bus of one head

  typedef enum int {ITEM_IDLE, ITEM_LINE, ITEM_BYTES, ITEM_BEAT, ITEM_UNTIL, ITEM_SIGNAL} item_kind_e;

  class stim_item;
    item_kind_e kind;
    int count;
    int until_edge;
    bit after_end;
    stripe_pattern pattern;
    int y;
    bit line_flag;
    bit stripe_start;
    int end_beat;
    int gap_percent;
    int gap_max;
    logic [7:0] bytes[$];
    beat_t raw;
    int signal_value;

    function new(item_kind_e kind_in);
      kind = kind_in;
      count = 0;
      until_edge = 0;
      after_end = 0;
      pattern = null;
      y = 0;
      line_flag = 1;
      stripe_start = 0;
      end_beat = -1;
      gap_percent = 0;
      gap_max = 1;
      raw = '0;
      signal_value = 0;
    endfunction
  endclass

  class head_driver;
    int head;
    prng rng;
    stim_item items[$];
    stim_item current;
    int position;
    int gap_left;
    line_t pixels;
    int signal;
    int lines_sent;
    int beat_position;
    bit junk_idle;
    int late_untils;
    int last_end_edge;

    function new(int head_in, longint unsigned seed);
      head = head_in;
      rng = new(seed + 64'd1000003 * longint'(head_in + 1));
      current = null;
      position = 0;
      gap_left = 0;
      pixels = '0;
      signal = 0;
      lines_sent = 0;
      beat_position = 0;
      junk_idle = 1;
      late_untils = 0;
      last_end_edge = 0;
    endfunction

    function bit idle();
      return current == null && items.size() == 0;
    endfunction

    function void clear();
      items.delete();
      current = null;
    endfunction

    function beat_t idle_beat();
      beat_t b = '0;
      if (junk_idle) begin
        int unsigned noise = rng.next();
        b.pixels = noise[7:0];
        b.line = noise[8];
        b.stripe = noise[9];
        b.packet = noise[10];
      end
      return b;
    endfunction

    function beat_t next_beat(int edge_in);
      beat_t b;
      forever begin
        if (current == null) begin
          if (items.size() == 0) return idle_beat();
          current = items.pop_front();
          position = 0;
          gap_left = 0;
          if (current.kind == ITEM_LINE) pixels = current.pattern.line(current.y);
        end
        case (current.kind)
          ITEM_IDLE: begin
            if (position < current.count) begin
              position++;
              return idle_beat();
            end
            current = null;
          end
          ITEM_UNTIL: begin
            int target = current.after_end ? last_end_edge + current.count : current.until_edge;
            if (edge_in < target) begin
              position++;
              return idle_beat();
            end
            if (edge_in > target && position == 0) late_untils++;
            current = null;
          end
          ITEM_SIGNAL: begin
            signal = current.signal_value;
            current = null;
          end
          ITEM_BEAT: begin
            b = current.raw;
            current = null;
            return b;
          end
          ITEM_LINE: begin
            if (gap_left > 0) begin
              gap_left--;
              return idle_beat();
            end
            b = idle_beat();
            b.valid = 1;
            b.packet = 0;
            b.pixels = pixels[8*position +: 8];
            b.line = position == 0 && current.line_flag;
            b.stripe = (position == 0 && current.stripe_start) || position == current.end_beat;
            if (b.stripe && !b.line) last_end_edge = edge_in;
            position++;
            beat_position = position;
            if (position >= current.count) begin
              current = null;
              lines_sent++;
            end else if (current.gap_percent > 0 && rng.below(100) < current.gap_percent) begin
              gap_left = 1 + rng.below(current.gap_max);
            end
            return b;
          end
          ITEM_BYTES: begin
            if (gap_left > 0) begin
              gap_left--;
              return idle_beat();
            end
            b = idle_beat();
            b.valid = 1;
            b.packet = 1;
            b.pixels = current.bytes[position];
            position++;
            if (position >= current.bytes.size()) current = null;
            else if (current.gap_percent > 0 && rng.below(100) < current.gap_percent)
              gap_left = 1 + rng.below(current.gap_max);
            return b;
          end
          default: current = null;
        endcase
      end
    endfunction

    // Queue builders

    function void idle_for(int cycles);
      stim_item item = new(ITEM_IDLE);
      item.count = cycles;
      items.push_back(item);
    endfunction

    function void hold_until(int edge_in);
      stim_item item = new(ITEM_UNTIL);
      item.until_edge = edge_in;
      items.push_back(item);
    endfunction

    // Hold the bus until the given number of edges after the last end marker
    function void after_end(int edges);
      stim_item item = new(ITEM_UNTIL);
      item.after_end = 1;
      item.count = edges;
      items.push_back(item);
    endfunction

    function void signal_at(int value);
      stim_item item = new(ITEM_SIGNAL);
      item.signal_value = value;
      items.push_back(item);
    endfunction

    function void raw_beat(beat_t b);
      stim_item item = new(ITEM_BEAT);
      item.raw = b;
      items.push_back(item);
    endfunction

    function void packet(byte_queue_t bytes, int gap_percent = 0, int gap_max = 3);
      stim_item item = new(ITEM_BYTES);
      item.bytes = bytes;
      item.gap_percent = gap_percent;
      item.gap_max = gap_max;
      items.push_back(item);
    endfunction

    function void line(stripe_pattern pattern, int y, bit stripe_start, bit stripe_end,
                       int gap_percent = 0, int gap_max = 3, int beats = BEATS, int end_beat = -1);
      stim_item item = new(ITEM_LINE);
      item.pattern = pattern;
      item.y = y;
      item.stripe_start = stripe_start;
      item.count = beats;
      item.end_beat = stripe_end ? (end_beat >= 0 ? end_beat : beats - 1) : -1;
      item.gap_percent = gap_percent;
      item.gap_max = gap_max;
      items.push_back(item);
    endfunction

    function void stripe(stripe_pattern pattern, int lines, int gap_percent = 0, int gap_max = 3);
      for (int y = 0; y < lines; y++) line(pattern, y, y == 0, y == lines - 1, gap_percent, gap_max);
    endfunction

    function void rules(logic [26:0] setting[CHECKERS]);
      for (int k = 0; k < CHECKERS; k++) packet(rule_packet(k, setting[k], 5'(rng.next())), rng.below(2) * 30);
    endfunction

    function void offset(int x_offset, int y_offset);
      packet(offset_packet(x_offset, y_offset, 6'(rng.next())));
    endfunction
  endclass

  // East link readiness

  class ready_control;
    prng rng;
    int low_percent;
    int burst_max;
    int burst_left;
    int stall_from[$];
    int stall_to[$];

    function new(longint unsigned seed);
      rng = new(seed ^ 64'h5bd1e995);
      low_percent = 0;
      burst_max = 1;
      burst_left = 0;
    endfunction

    function void stall(int from_edge, int to_edge);
      stall_from.push_back(from_edge);
      stall_to.push_back(to_edge);
    endfunction

    function bit next(int edge_in);
      foreach (stall_from[i])
        if (edge_in >= stall_from[i] && edge_in < stall_to[i]) return 0;
      if (burst_left > 0) begin
        burst_left--;
        return 0;
      end
      if (low_percent > 0 && rng.below(100) < low_percent) begin
        burst_left = rng.below(burst_max);
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
