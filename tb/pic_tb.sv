// Self-checking top-level testbench of the pattern-integrity checker
module pic_tb;
  import pic_model_pkg::*;
  import pic_check_pkg::*;
  import pic_stim_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLAN = 0;
  localparam int SWAP = 1;
  localparam int WIDTHS = 2;
  localparam int SPACES = 3;
  localparam int MIXED = 4;
  localparam int LEVEL = 5;
  localparam int OFF = 6;
  localparam int RESET_LENGTH = 8;
  localparam int FAILURE_LIMIT = 40;

  // Ports

  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] rast_pixels[HEADS];
  logic rast_valid[HEADS];
  logic rast_line[HEADS];
  logic rast_stripe[HEADS];
  logic rast_packet[HEADS];
  logic [7:0] fmt_pixels[HEADS];
  logic fmt_valid[HEADS];
  logic fmt_line[HEADS];
  logic fmt_stripe[HEADS];
  logic fmt_packet[HEADS];
  logic [31:0] defect_data;
  logic defect_valid;
  logic defect_ready = 1;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  pic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast0_pixels(rast_pixels[0]),
    .rast0_valid(rast_valid[0]),
    .rast0_line(rast_line[0]),
    .rast0_stripe(rast_stripe[0]),
    .rast0_packet(rast_packet[0]),
    .rast1_pixels(rast_pixels[1]),
    .rast1_valid(rast_valid[1]),
    .rast1_line(rast_line[1]),
    .rast1_stripe(rast_stripe[1]),
    .rast1_packet(rast_packet[1]),
    .rast2_pixels(rast_pixels[2]),
    .rast2_valid(rast_valid[2]),
    .rast2_line(rast_line[2]),
    .rast2_stripe(rast_stripe[2]),
    .rast2_packet(rast_packet[2]),
    .rast3_pixels(rast_pixels[3]),
    .rast3_valid(rast_valid[3]),
    .rast3_line(rast_line[3]),
    .rast3_stripe(rast_stripe[3]),
    .rast3_packet(rast_packet[3]),
    .fmt0_pixels(fmt_pixels[0]),
    .fmt0_valid(fmt_valid[0]),
    .fmt0_line(fmt_line[0]),
    .fmt0_stripe(fmt_stripe[0]),
    .fmt0_packet(fmt_packet[0]),
    .fmt1_pixels(fmt_pixels[1]),
    .fmt1_valid(fmt_valid[1]),
    .fmt1_line(fmt_line[1]),
    .fmt1_stripe(fmt_stripe[1]),
    .fmt1_packet(fmt_packet[1]),
    .fmt2_pixels(fmt_pixels[2]),
    .fmt2_valid(fmt_valid[2]),
    .fmt2_line(fmt_line[2]),
    .fmt2_stripe(fmt_stripe[2]),
    .fmt2_packet(fmt_packet[2]),
    .fmt3_pixels(fmt_pixels[3]),
    .fmt3_valid(fmt_valid[3]),
    .fmt3_line(fmt_line[3]),
    .fmt3_stripe(fmt_stripe[3]),
    .fmt3_packet(fmt_packet[3]),
    .defect_data(defect_data),
    .defect_valid(defect_valid),
    .defect_ready(defect_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state

  pic_model model;
  record_board board;
  head_driver driver[HEADS];
  ready_control ready;
  prng rng;
  tile_layout layout[2];

  string test_name = "workload";
  int seed = 1;
  real period_ns = 9.0909;
  bit model_only = 0;
  int edge_number = 0;
  int reset_from[$];
  int reset_to[$];
  int failures = 0;
  int max_edges = 1200000;
  int max_latency = 0;
  int pending_edge[HEADS][$];
  logic [10:0] pending_data[HEADS][$];
  bit link_checked_before = 0;
  bit link_valid_before = 0;
  bit link_ready_before = 0;
  logic [31:0] link_data_before = '0;
  bit finished = 0;

  // Failures

  function automatic void note_failure(string text);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("BENCH FAIL: %s", text);
  endfunction

  function automatic void collect();
    while (board.failures.size() > 0) note_failure(board.failures.pop_front());
    while (model.problems.size() > 0) note_failure({"stimulus: ", model.problems.pop_front()});
  endfunction

  // Reset windows: rst_n low at the edges from reset_from up to reset_to

  function automatic bit reset_level(int edge_in);
    foreach (reset_from[i])
      if (edge_in >= reset_from[i] && edge_in < reset_to[i]) return 0;
    return 1;
  endfunction

  function automatic void reset_at(int first_low, int length);
    reset_from.push_back(first_low);
    reset_to.push_back(first_low + length);
  endfunction

  // One edge: sample the outputs, drive the inputs, advance the model, check

  task automatic edge_step();
    beat_t beats[HEADS];
    logic [10:0] fmt_sample[HEADS];
    bit fmt_valid_sample[HEADS];
    bit link_valid;
    logic [31:0] link_data;
    bit link_checked;

    edge_number++;
    for (int h = 0; h < HEADS; h++) begin
      fmt_valid_sample[h] = fmt_valid[h];
      fmt_sample[h] = {fmt_pixels[h], fmt_line[h], fmt_stripe[h], fmt_packet[h]};
    end
    link_valid = defect_valid;
    link_data = defect_data;

    rst_n = reset_level(edge_number);
    for (int h = 0; h < HEADS; h++) begin
      beats[h] = driver[h].next_beat(edge_number);
      rast_valid[h] = beats[h].valid;
      rast_pixels[h] = beats[h].pixels;
      rast_line[h] = beats[h].line;
      rast_stripe[h] = beats[h].stripe;
      rast_packet[h] = beats[h].packet;
    end
    defect_ready = ready.next(edge_number);

    link_checked = !model_only && model.started && edge_number - 1 >= model.first_reset_edge;
    if (link_checked && link_valid && defect_ready) board.receive(edge_number, link_data);

    model.clock(edge_number, rst_n, beats);
    if (model.epoch_closed) board.close_epoch(edge_number);
    board.set_dump_bounds();
    board.step(edge_number);

    if (link_checked) begin
      if (model.link_idle_required && link_valid)
        note_failure($sformatf("edge %0d: defect_valid high while the block is in reset", edge_number));
      if (link_checked_before && link_valid_before && !link_ready_before && !model.link_idle_required) begin
        if (!link_valid)
          note_failure($sformatf("edge %0d: defect_valid fell before record %08h was taken", edge_number,
                                 link_data_before));
        else if (link_data != link_data_before)
          note_failure($sformatf("edge %0d: defect_data changed from %08h to %08h while held", edge_number,
                                 link_data_before, link_data));
      end
    end
    link_checked_before = link_checked;
    link_valid_before = link_valid;
    link_ready_before = defect_ready;
    link_data_before = link_data;

    if (!model_only) check_pass_through(beats, fmt_valid_sample, fmt_sample);

    collect();
    if (edge_number > max_edges) begin
      note_failure($sformatf("edge %0d: watchdog, the run did not finish", edge_number));
      report();
    end
  endtask

  function automatic void check_pass_through(beat_t beats[HEADS], bit fmt_valid_sample[HEADS],
                                             logic [10:0] fmt_sample[HEADS]);
    for (int h = 0; h < HEADS; h++) begin
      if (model.fmt_check) begin
        if (fmt_valid_sample[h] != model.fmt_valid[h])
          note_failure($sformatf("edge %0d: fmt%0d_valid is %0d, expected %0d", edge_number, h,
                                 fmt_valid_sample[h], model.fmt_valid[h]));
        else if (model.fmt_data_known[h] && fmt_sample[h] != model.fmt_data[h])
          note_failure($sformatf("edge %0d: fmt%0d pixels/line/stripe/packet %02h/%0d/%0d/%0d, expected %02h/%0d/%0d/%0d",
                                 edge_number, h, fmt_sample[h][10:3], fmt_sample[h][2], fmt_sample[h][1],
                                 fmt_sample[h][0], model.fmt_data[h][10:3], model.fmt_data[h][2],
                                 model.fmt_data[h][1], model.fmt_data[h][0]));
        if (fmt_valid_sample[h]) begin
          if (pending_edge[h].size() == 0) begin
            note_failure($sformatf("edge %0d: fmt%0d carries a beat that never entered", edge_number, h));
          end else begin
            int entered = pending_edge[h].pop_front();
            logic [10:0] data = pending_data[h].pop_front();
            if (data == fmt_sample[h] && edge_number - entered > max_latency) max_latency = edge_number - entered;
          end
        end
      end
      if (beats[h].valid) begin
        pending_edge[h].push_back(edge_number);
        pending_data[h].push_back({beats[h].pixels, beats[h].line, beats[h].stripe, beats[h].packet});
      end
      if (model.reset_history[0]) begin
        pending_edge[h].delete();
        pending_data[h].delete();
      end
      while (pending_edge[h].size() > 0 && edge_number - pending_edge[h][0] > 8) begin
        note_failure($sformatf("edge %0d: head %0d beat of edge %0d never reached fmt", edge_number, h,
                               pending_edge[h][0]));
        void'(pending_edge[h].pop_front());
        void'(pending_data[h].pop_front());
      end
    end
  endfunction

  // Settings

  // Checker k reports only what no lower checker of its polarity flags, so
  // a box at k never shows behind a larger box below it. The ladders end with
  // the two 5-pixel bars, which flag features short in one direction only.
  function automatic void preset(int which, output logic [26:0] setting[CHECKERS]);
    logic [24:0] box3 = box_element(3, 3);
    logic [24:0] box5 = box_element(5, 5);
    case (which)
      PLAN: begin
        setting[0] = rule_setting(box3, 0, 1);
        setting[1] = rule_setting(box3, 1, 1);
        setting[2] = rule_setting(box5, 0, 1);
        setting[3] = rule_setting(box5, 1, 1);
        setting[4] = rule_setting(box_element(4, 4), 0, 0);
      end
      SWAP: begin
        setting[0] = rule_setting(box3, 1, 1);
        setting[1] = rule_setting(box3, 0, 1);
        setting[2] = rule_setting(box5, 1, 1);
        setting[3] = rule_setting(box5, 0, 1);
        setting[4] = rule_setting(box_element(4, 2), 1, 1);
      end
      WIDTHS, SPACES: begin
        for (int k = 0; k < 3; k++) setting[k] = rule_setting(box_element(k + 2, k + 2), which == SPACES, 1);
        setting[3] = rule_setting(box_element(5, 1), which == SPACES, 1);
        setting[4] = rule_setting(box_element(1, 5), which == SPACES, 1);
      end
      MIXED: begin
        setting[0] = rule_setting(box3, 0, 0);
        setting[1] = rule_setting(25'd0, 1, 1);
        setting[2] = rule_setting(box_element(1, 5), 0, 1);
        setting[3] = rule_setting(cross_element(), 1, 1);
        setting[4] = rule_setting(box3, 0, 1);
      end
      LEVEL: begin
        setting[0] = rule_setting(box_element(5, 1), 0, 1);
        setting[1] = rule_setting(box3, 1, 1);
        setting[2] = rule_setting(box3, 1, 1);
        setting[3] = rule_setting(box_element(4, 2), 0, 0);
        setting[4] = rule_setting(box_element(1, 4), 1, 1);
      end
      default: begin
        for (int k = 0; k < CHECKERS; k++) setting[k] = '0;
      end
    endcase
  endfunction

  function automatic void send_preset(int h, int which);
    logic [26:0] setting[CHECKERS];
    preset(which, setting);
    driver[h].rules(setting);
  endfunction

  // Patterns

  // Narrow bars, spaces, strips and slots of 1 to 4 pixels, and features at
  // the line ends and the first and last lines that no checker may flag
  function automatic stripe_pattern feature_pattern(int lines);
    stripe_pattern p = new(null, 0, 0);
    int base = 64 + rng.below(320);
    for (int w = 1; w <= 4; w++) begin
      int x = base + 96*w;
      p.add_rect(x, x + w - 1, 2, 8, 1);
      x = base + 600 + 96*w;
      p.add_rect(x - 12, x + w + 11, 1, 9, 1);
      p.add_rect(x, x + w - 1, 1, 9, 0);
      x = base + 1200 + 96*w;
      p.add_rect(x, x + 23, 4, 4 + w - 1, 1);
      x = base + 1800 + 96*w;
      p.add_rect(x, x + 23, 0, lines - 1, 1);
      p.add_rect(x, x + 23, 5, 5 + w - 1, 0);
    end
    p.add_rect(0, 1, 0, lines - 1, 1);
    p.add_rect(4070, 4093, 0, lines - 1, 1);
    p.add_rect(3000, 3100, 0, 1, 1);
    p.add_rect(3200, 3300, lines - 8, lines - 3, 1);
    p.add_rect(3400, 3500, 2, lines - 1, 1);
    return p;
  endfunction

  // Small defects scattered over lines first to last
  function automatic void scatter(stripe_pattern p, int count, int first, int last);
    for (int n = 0; n < count; n++)
      for (int attempt = 0; attempt < 80; attempt++) begin
        int w = rng.range(1, 3);
        int h = rng.range(1, 4);
        int x = rng.range(16, PIXELS - 32);
        int y;
        if (last - first + 1 < h) h = last - first + 1;
        y = rng.range(first, last - h + 1);
        if (p.layout == null) begin
          if (rng.below(2) == 0) begin
            if (p.region_is(x, x + w - 1, y, y + h - 1, 6, 0)) begin
              p.add_rect(x, x + w - 1, y, y + h - 1, 1);
              break;
            end
          end else if (p.region_is(x - 10, x + w + 9, y - 2, y + h + 1, 6, 0)) begin
            p.add_rect(x - 10, x + w + 9, y - 2, y + h + 1, 1);
            p.add_rect(x, x + w - 1, y - 2, y + h + 1, 0);
            break;
          end
        end else if (rng.below(2) == 0) begin
          if (p.region_is(x, x + w - 1, y, y + h - 1, 2, 0)) begin
            p.add_rect(x, x + w - 1, y, y + h - 1, 1);
            break;
          end
        end else begin
          w = rng.range(1, 2);
          if (p.region_is(x, x + w - 1, y, y + h - 1, 1, 1)) begin
            p.add_rect(x, x + w - 1, y, y + h - 1, 0);
            break;
          end
        end
      end
  endfunction

  function automatic stripe_pattern scatter_pattern(int lines, int count);
    stripe_pattern p = new(null, 0, 0);
    scatter(p, count, 0, lines - 1);
    return p;
  endfunction

  function automatic stripe_pattern tile_pattern(int pair, int x_offset, int y_offset, int lines, int count);
    stripe_pattern p = new(layout[pair], x_offset, y_offset);
    scatter(p, count, 0, lines - 1);
    return p;
  endfunction

  // Copies of an element in rows of copies 5 lines apart, overhanging the
  // line ends and the stripe's first and last lines. A third are exact, and
  // the opening keeps them whole since they erode at one point only. The
  // others lack one position, so they erode nowhere and are flagged whole.
  // The missing position and the pixel alignment to the beat run through
  // every pair, so that each erosion term of each window position is the
  // only one to fail somewhere. Features are drawn as the checker sees them
  // and inverted for polarity 1.
  function automatic stripe_pattern element_pattern(int lines, logic [24:0] element, bit polarity);
    stripe_pattern p = new(null, 0, 0);
    int points[$];
    int pairs[$];
    int exact = 0;
    for (int i = 0; i < 25; i++) if (element[i]) points.push_back(i);
    p.inverted = polarity;
    for (int y = rng.range(-2, -1); y <= lines + 1; y += 5) begin
      int flagged = 0;
      for (int x = rng.range(-2, 5); x <= PIXELS + 1; x += rng.range(36, 84)) begin
        int missing = -1;
        int alignment;
        if (flagged >= 36 || rng.below(3) == 0) begin
          alignment = exact % 8;
          exact++;
        end else begin
          if (pairs.size() == 0) begin
            for (int n = 0; n < 8 * points.size(); n++) pairs.push_back(n);
            pairs.shuffle();
          end
          alignment = pairs[0] % 8;
          missing = points[pairs[0] / 8];
          void'(pairs.pop_front());
          flagged++;
        end
        x += (alignment - x) & 7;
        foreach (points[i])
          if (points[i] != missing) p.draw(x + points[i] % 5 - 2, y + points[i] / 5 - 2);
      end
    end
    return p;
  endfunction

  // Checker k of head h gets an element at polarity 0 and, in another run,
  // one at polarity 1 that holds every position that the first lacks
  function automatic logic [24:0] head_element(int h, int k, bit polarity);
    prng source = new(longint'(seed) * 7907 + longint'(10 * h + k));
    logic [24:0] element = random_element(source, 35, 65);
    logic [24:0] shared = random_element(source, 30, 50);
    while ($countones(element) > 23) element = random_element(source, 35, 65);
    return polarity ? ~element | (element & shared) : element;
  endfunction

  // Stripes of element copies with one checker enabled in each
  task automatic element_stripes(bit polarity);
    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < CHECKERS; k++) begin
        logic [26:0] setting[CHECKERS];
        int index = (k + h) % CHECKERS;
        logic [24:0] element = head_element(h, index, polarity);
        foreach (setting[j]) setting[j] = rule_setting(random_element(rng), rng.below(2), 0);
        setting[index] = rule_setting(element, polarity, 1);
        driver[h].rules(setting);
        driver[h].stripe(element_pattern(12, element, polarity), 12);
      end
  endtask

  function automatic stripe_pattern noise_pattern(int percent, int from_line);
    stripe_pattern p = new(null, 0, 0);
    p.add_noise(percent, from_line, 1 << 30);
    p.noise_seed = rng.next();
    return p;
  endfunction

  // Tile upload split between the heads of a pair: the even head writes the
  // words below split, the odd head the rest
  function automatic void upload_tile(int pair, tile_layout source, int split, int gap_percent);
    for (int k = 0; k < 2; k++) begin
      int h = 2*pair + k;
      int first = k == 0 ? 0 : split;
      int last = k == 0 ? split : TILE_WORDS;
      if (first == last) continue;
      driver[h].packet(single_packet(8'h30));
      for (int w = first; w < last; w++)
        driver[h].packet(write_packet(w, source.word(w), 7'(rng.next())), gap_percent);
      driver[h].packet(single_packet(8'h50));
    end
  endfunction

  function automatic beat_t make_beat(logic [7:0] pixels, bit line, bit stripe, bit packet);
    beat_t b;
    b.valid = 1;
    b.pixels = pixels;
    b.line = line;
    b.stripe = stripe;
    b.packet = packet;
    return b;
  endfunction

  // Waiting

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(int target);
    while (edge_number < target) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    foreach (driver[h]) if (!driver[h].idle()) return 0;
    return 1;
  endfunction

  task automatic wait_idle();
    while (!drivers_idle()) @(posedge clk);
  endtask

  task automatic drain();
    int quiet = 0;
    int start;
    wait_idle();
    start = edge_number;
    while (edge_number - start < 20000) begin
      @(posedge clk);
      quiet = defect_valid ? 0 : quiet + 1;
      if (quiet > 300 && model.flush_idle() && (model_only || board.settled())) break;
    end
    wait_edges(200);
    if (!model_only) board.finish(edge_number);
    collect();
  endtask

  // Tests

  // Sustained traffic: all heads stream back-to-back lines against a loaded tile
  task automatic test_workload();
    int lengths[3] = '{11, 9, 13};
    int x_offset[HEADS] = '{0, 1, 5, 14};
    int y_offset[HEADS] = '{0, 17, 40, 63};
    int start;
    ready.low_percent = 2;
    ready.burst_max = 4;
    foreach (driver[h]) driver[h].junk_idle = 0;
    upload_tile(0, layout[0], 256, 0);
    upload_tile(1, layout[1], 256, 0);
    for (int h = 0; h < HEADS; h++) begin
      send_preset(h, h % 2 == 0 ? PLAN : SWAP);
      driver[h].offset(x_offset[h], y_offset[h]);
    end
    wait_idle();
    start = edge_number + 10;
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(start);
      for (int s = 0; s < 3; s++) begin
        int lines = lengths[(s + h) % 3];
        driver[h].stripe(tile_pattern(h / 2, x_offset[h], y_offset[h], lines, lines / 2), lines);
      end
    end
    wait_idle();
  endtask

  // Every class on every head at both polarities, and edge features. The
  // rule stripes run before any tile is ready, since a ready tile compares
  // every stripe.
  task automatic test_classes();
    int order[5] = '{PLAN, SWAP, WIDTHS, SPACES, MIXED};
    ready.low_percent = 5;
    ready.burst_max = 6;
    for (int h = 0; h < HEADS; h++)
      for (int s = 0; s < 5; s++) begin
        send_preset(h, order[(s + h) % 5]);
        driver[h].stripe(feature_pattern(12), 12, h % 2 == 1 ? 4 : 0);
      end

    element_stripes(0);
    wait_idle();
    upload_tile(0, layout[0], 256, 10);
    upload_tile(1, layout[1], 256, 10);
    for (int h = 0; h < HEADS; h++) begin
      send_preset(h, h % 2 == 0 ? PLAN : SWAP);
      driver[h].offset(3*h + 1, 11*h);
    end
    wait_idle();
    for (int h = 0; h < HEADS; h++) driver[h].stripe(tile_pattern(h / 2, 3*h + 1, 11*h, 12, 6), 12, h % 2 == 1 ? 4 : 0);
    wait_idle();
  endtask

  // Back-to-back stripes with settings changed between and within them
  task automatic test_stripes();
    head_driver d;
    stripe_pattern p;
    ready.low_percent = 5;
    ready.burst_max = 6;

    // head 0: 13 lines, then 4 and 10 at once, each set up during the one before
    d = driver[0];
    send_preset(0, PLAN);
    p = scatter_pattern(13, 12);
    scatter(p, 3, 9, 12);
    for (int y = 0; y < 13; y++) begin
      d.line(p, y, y == 0, y == 12);
      if (y == 5) send_preset(0, SWAP);
    end
    p = scatter_pattern(4, 6);
    for (int y = 0; y < 4; y++) begin
      d.line(p, y, y == 0, y == 3);
      if (y == 1) send_preset(0, WIDTHS);
    end
    p = scatter_pattern(10, 8);
    scatter(p, 3, 0, 2);
    d.stripe(p, 10);

    // head 1: next stripes 511 and 512 cycles after an end marker, then a
    // short stripe and a 6-line one at once while the flush runs
    d = driver[1];
    send_preset(1, SWAP);
    d.stripe(scatter_pattern(11, 10), 11);
    send_preset(1, SPACES);
    d.after_end(511);
    d.stripe(scatter_pattern(9, 8), 9);
    send_preset(1, PLAN);
    d.after_end(512);
    d.stripe(scatter_pattern(9, 8), 9);
    d.stripe(scatter_pattern(3, 3), 3);
    d.stripe(scatter_pattern(6, 6), 6);

    // head 2: 5, 7, 15 and 9 lines at once, settings changed twice within one
    d = driver[2];
    send_preset(2, WIDTHS);
    d.stripe(scatter_pattern(5, 5), 5);
    p = scatter_pattern(7, 7);
    for (int y = 0; y < 7; y++) begin
      d.line(p, y, y == 0, y == 6);
      if (y == 2) send_preset(2, SPACES);
      if (y == 4) send_preset(2, LEVEL);
    end
    d.stripe(scatter_pattern(15, 12), 15);
    send_preset(2, PLAN);
    d.stripe(scatter_pattern(9, 8), 9);

    // head 3: a stripe followed by idle, then 4, 4 and 5 lines at once
    d = driver[3];
    send_preset(3, PLAN);
    p = scatter_pattern(7, 6);
    scatter(p, 2, 5, 6);
    d.stripe(p, 7, 3);
    d.idle_for(3000);
    p = scatter_pattern(4, 4);
    for (int y = 0; y < 4; y++) begin
      d.line(p, y, y == 0, y == 3);
      if (y == 2) send_preset(3, SWAP);
    end
    p = scatter_pattern(4, 4);
    for (int y = 0; y < 4; y++) begin
      d.line(p, y, y == 0, y == 3);
      if (y == 1) send_preset(3, SPACES);
    end
    d.stripe(scatter_pattern(5, 5), 5);

    for (int h = 0; h < HEADS; h++) handover(h);

    // polarity 1 stripes follow each other, so that the lines before each
    // stripe hold a set background
    element_stripes(1);
    wait_idle();
  endtask

  // Stripe B follows A at once, with settings staged during A. A's closing
  // beat 511 is still opened with A's settings, and B's first record, at
  // beat 0, comes after A's stripe end.
  function automatic void handover(int h);
    logic [26:0] first[CHECKERS];
    logic [26:0] second[CHECKERS];
    stripe_pattern a = new(null, 0, 0);
    stripe_pattern b = new(null, 0, 0);
    int last = 8 + h;
    foreach (first[k]) begin
      first[k] = rule_setting(box_element(3, 3), 0, 0);
      second[k] = first[k];
    end
    case (h)
      0: begin
        // a legal 5-pixel line, flagged at 4089 and 4093 if opened with a 3x3 dilation
        first[0] = rule_setting(box_element(5, 5), 0, 1);
        second[0] = rule_setting(box_element(3, 3), 0, 1);
        a.add_rect(4089, 4093, last - 6, last, 1);
        b.add_rect(3, 4, 0, 1, 1);
      end
      1: begin
        // a bump on a 3-pixel line that a 5x5 dilation would cover
        first[1] = rule_setting(box_element(3, 3), 0, 1);
        second[1] = rule_setting(box_element(5, 5), 0, 1);
        a.add_rect(4088, 4090, last - 6, last, 1);
        a.add_rect(4091, 4091, last, last, 1);
        b.add_rect(3, 3, 0, 1, 1);
      end
      2: begin
        // a legal 5-pixel space at polarity 1
        first[3] = rule_setting(box_element(5, 5), 1, 1);
        second[3] = rule_setting(box_element(3, 3), 1, 1);
        a.add_rect(0, PIXELS - 1, 0, last, 1);
        a.add_rect(4090, 4094, last - 6, last, 0);
        b.add_rect(0, PIXELS - 1, 0, 5, 1);
        b.add_rect(3, 3, 0, 0, 0);
      end
      default: begin
        // a checker that B disables still flags A's closing beat
        first[2] = rule_setting(box_element(5, 5), 0, 1);
        second[4] = rule_setting(box_element(2, 2), 0, 1);
        a.add_rect(4092, 4093, last - 1, last, 1);
        b.add_rect(3, 3, 0, 1, 1);
      end
    endcase
    driver[h].rules(first);
    for (int y = 0; y <= last; y++) begin
      driver[h].line(a, y, y == 0, y == last);
      if (y == 3) driver[h].rules(second);
    end
    driver[h].stripe(b, 6);
  endfunction

  // Records lost and merged while the east link is held back
  task automatic test_flood();
    int start;
    model.dense_allowed = 1;
    foreach (board.board[h]) board.board[h].lossy = 1;
    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
    wait_idle();
    start = edge_number + 20;
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(start);
      for (int s = 0; s < 20; s++) begin
        int lines = s == 7 ? 10 : 4;
        // a counter dump waits behind the held link
        if (s == 9) driver[h].packet(single_packet(8'h60));
        driver[h].stripe((s + h) % 2 == 0 ? noise_pattern(70, 0) : scatter_pattern(lines, 2), lines);
      end
    end
    ready.stall(start + 3000, start + 9000);
    ready.stall(start + 13000, start + 37000);
    wait_idle();
  endtask

  // Stripe ends released after a flush, while the next stripe's window lines
  // run. Every opening during the flush ends the stripe before it as a short
  // one, and these ends come out one a cycle once the flush is over, so some
  // arrive with a closing beat 511 and go after its records. The link is open
  // one cycle in six, so that a waiting end gathers up to six of them.
  task automatic test_releases();
    foreach (board.board[h]) board.board[h].lossy = 1;
    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
    wait_idle();
    for (int h = 0; h < HEADS; h++) begin
      stripe_pattern first = scatter_pattern(4, 3);
      stripe_pattern next = scatter_pattern(9, 4);
      int start = edge_number + 20;
      driver[h].hold_until(start);
      driver[h].stripe(first, 4);
      for (int k = 0; k < 2000; k++) driver[h].line(next, 0, 1, 0, 0, 3, 1);
      for (int y = 1; y < 5; y++) driver[h].line(next, y, 0, 0, 0, 3, 1);
      driver[h].idle_for(60 + h);
      for (int y = 5; y < 9; y++) driver[h].line(next, y, 0, y == 8);
      for (int t = start + 4096; t < start + 6800; t += 6) ready.stall(t, t + 5);
      wait_idle();
    end
  endtask

  // Short stripes on every head, ended by an end marker, by an opening after
  // a complete line and by an early end marker, then a stripe checked after
  // them and short stripes during its flush. The counter dumps count a short
  // stripe's framing error, which a stripe of 2 or 3 lines gives as well as
  // one of 1.
  task automatic short_stripes();
    for (int h = 0; h < HEADS; h++) send_preset(h, h % 2 == 0 ? PLAN : SWAP);
    wait_idle();
    for (int h = 0; h < HEADS; h++) begin
      head_driver d = driver[h];
      stripe_pattern p = scatter_pattern(4, 4);

      // 2 lines, 3 lines ended by the next opening, 3 lines ended early
      d.stripe(scatter_pattern(2, 2), 2);
      for (int y = 0; y < 3; y++) d.line(p, y, y == 0, 0);
      for (int y = 0; y < 3; y++) d.line(p, y, y == 0, y == 2, 0, 3, y == 2 ? 101 + 60 * h : BEATS);
      d.stripe(scatter_pattern(1, 1), 1);
      d.stripe(scatter_pattern(3, 3), 3);
      d.idle_for(2400);
      d.packet(single_packet(8'h60));

      // a checked stripe, then short stripes that start during its flush
      d.stripe(scatter_pattern(9, 8), 9);
      d.stripe(scatter_pattern(2, 2), 2);
      for (int y = 0; y < 3; y++) d.line(p, y, y == 0, 0);
      d.stripe(scatter_pattern(6, 5), 6);
      d.idle_for(2400);
      d.packet(single_packet(8'h60));
    end
    wait_idle();
  endtask

  // A stripe whose lines 3 and 4 are cut after one beat, and which the next
  // stripe follows at once, so that its flush lines start together with the
  // next stripe's lines. Its last centre line, line 5, is the eighth line
  // after the cut. One checker with a T-shaped element is on. Line 5 holds a
  // pixel at x = 3 that the element covers only with the T's bar on line 3
  // (x = 1 to 5) and its stem down through lines 4 and 5, so no pixel may be
  // flagged there whether the line is checked or not, and the stripe before
  // holds that pixel where line 4's beat 0 would find an older line. The
  // block runs twice, a line apart, so that line 3 falls on each line-buffer
  // SRAM once. With last_flagged set, line 5 also holds an isolated pixel at
  // x = 800, which must not be reported either. That form is not among the
  // sign-off runs, since the RTL checks line 5 and reports the pixel.
  task automatic cut_before_flush(bit last_flagged);
    logic [26:0] setting[CHECKERS];
    logic [24:0] tee = '0;
    for (int dx = -2; dx <= 2; dx++) tee[dx + 2] = 1;
    for (int dy = -1; dy <= 2; dy++) tee[5 * (dy + 2) + 2] = 1;
    foreach (setting[k]) setting[k] = rule_setting(tee, 0, k == 0);
    for (int h = 0; h < HEADS; h++) driver[h].rules(setting);
    wait_idle();
    for (int h = 0; h < HEADS; h++) begin
      head_driver d = driver[h];
      stripe_pattern earlier = new(null, 0, 0);
      stripe_pattern cut = new(null, 0, 0);
      stripe_pattern later = new(null, 0, 0);
      earlier.draw(3, 2);
      cut.add_rect(1, 5, 3, 3, 1);
      cut.add_rect(3, 3, 4, 5, 1);
      if (last_flagged) cut.draw(800, 5);
      for (int pass = 0; pass < 2; pass++) begin
        d.stripe(earlier, 6);
        d.idle_for(2200);
        for (int y = 0; y < 6; y++) d.line(cut, y, y == 0, y == 5, 0, 3, y == 3 || y == 4 ? 1 : BEATS);
        d.stripe(later, 6);
        d.idle_for(2200);
        if (pass == 0) d.stripe(later, 1);
      end
    end
    wait_idle();
  endtask

  // A stripe that follows another at once and cuts its first four lines to
  // one beat, so that its fifth line, its first centre line, starts while the
  // flush of the stripe before runs. Its checks resume at its line 12, where
  // the records must still carry their centre lines. Not among the sign-off
  // runs: the lane numbers these lines on from the stripe before (run R09).
  task automatic test_hidden_start();
    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
    wait_idle();
    for (int h = 0; h < HEADS; h++) begin
      stripe_pattern earlier = scatter_pattern(6, 4);
      stripe_pattern later = scatter_pattern(16, 0);
      scatter(later, 12, 10, 15);
      driver[h].stripe(earlier, 6);
      for (int y = 0; y < 4; y++) driver[h].line(later, y, y == 0, 0, 0, 3, 1);
      for (int y = 4; y < 16; y++) driver[h].line(later, y, 0, y == 15);
    end
    wait_idle();
  endtask

  // One stripe of 1,540 lines: line marks place every record
  task automatic test_long();
    stripe_pattern quiet;
    stripe_pattern busy;
    stripe_pattern flood;
    int start;
    model.dense_allowed = 1;
    board.board[1].lossy = 1;
    board.board[2].lossy = 1;
    board.board[3].lossy = 1;
    for (int h = 0; h < HEADS; h++) send_preset(h, h == 3 ? SWAP : PLAN);
    quiet = new(null, 0, 0);
    scatter(quiet, 14, 0, 499);
    scatter(quiet, 22, 560, 1539);
    scatter(quiet, 2, 1536, 1539);
    busy = noise_pattern(70, 505);
    busy.noise_to[0] = 512;
    busy.add_noise(10, 517, 1 << 30);
    scatter(busy, 6, 0, 500);
    wait_idle();
    start = edge_number + 20;
    driver[0].hold_until(start);
    driver[0].stripe(quiet, 1540);
    // The link is held from just before the noise until after the mark of
    // centre line 512, which waits behind the records lost to the noise.
    // Sparse defects follow as soon as the link is released.
    driver[1].hold_until(start);
    driver[1].stripe(busy, 540);
    driver[3].hold_until(start + 3);
    driver[3].stripe(busy, 540);
    ready.stall(start + 506 * BEATS, start + 520 * BEATS);

    // the lost count saturates while one lost-records record waits
    flood = noise_pattern(90, 600);
    flood.noise_to[0] = 680;
    driver[2].hold_until(start + 5);
    driver[2].stripe(flood, 700);
    ready.stall(start + 600 * BEATS, start + 686 * BEATS);
    wait_idle();
  endtask

  // Tile uploads against streaming heads
  task automatic test_tile();
    int start;
    int address;
    stripe_pattern p;
    tile_layout stepped;
    ready.low_percent = 3;
    ready.burst_max = 4;

    // head 0 uploads while head 1 streams; head 3 uploads while head 2 streams
    start = edge_number + 10;
    driver[0].hold_until(start);
    upload_tile(0, layout[0], TILE_WORDS, 20);
    send_preset(1, PLAN);
    driver[1].offset(3, 60);
    driver[1].hold_until(start + 40);
    driver[1].stripe(tile_pattern(0, 3, 60, 10, 4), 10);
    upload_tile(1, layout[1], 0, 15);
    send_preset(2, SWAP);
    driver[2].offset(1, 0);
    driver[2].stripe(tile_pattern(1, 1, 0, 9, 4), 9, 5);
    wait_idle();

    // odd x offsets, back-to-back lines, heads out of step
    send_preset(0, PLAN);
    driver[0].offset(1, 5);
    send_preset(1, SWAP);
    driver[1].offset(3, 60);
    send_preset(2, PLAN);
    driver[2].offset(1, 0);
    send_preset(3, SPACES);
    driver[3].offset(7, 33);
    wait_idle();
    start = edge_number + 60;
    driver[0].hold_until(start);
    driver[0].stripe(tile_pattern(0, 1, 5, 10, 4), 10);
    driver[1].hold_until(start + 200);
    driver[1].stripe(tile_pattern(0, 3, 60, 10, 4), 10);
    driver[2].hold_until(start);
    driver[2].stripe(tile_pattern(1, 1, 0, 10, 4), 10);
    driver[3].hold_until(start + 1);
    driver[3].stripe(tile_pattern(1, 7, 33, 10, 4), 10);
    wait_idle();

    // begins in flight on both heads of pair 0, then a begin and a commit at
    // once on pair 1 in the middle of its stripes
    start = edge_number + 30;
    driver[0].hold_until(start);
    p = tile_pattern(0, 1, 5, 12, 5);
    for (int y = 0; y < 12; y++) begin
      driver[0].line(p, y, y == 0, y == 11);
      if (y == 6) driver[0].packet(single_packet(8'h30));
    end
    driver[1].hold_until(start + 200);
    p = tile_pattern(0, 3, 60, 12, 5);
    for (int y = 0; y < 12; y++) begin
      driver[1].line(p, y, y == 0, y == 11);
      if (y == 8) driver[1].packet(single_packet(8'h30));
    end
    driver[2].hold_until(start);
    p = tile_pattern(1, 1, 0, 12, 5);
    for (int y = 0; y < 12; y++) begin
      driver[2].line(p, y, y == 0, y == 11);
      if (y == 5) begin
        driver[2].packet(single_packet(8'h30));
        driver[2].packet(single_packet(8'h50));
      end
    end
    driver[3].hold_until(start + 1);
    driver[3].stripe(tile_pattern(1, 7, 33, 12, 5), 12);
    wait_idle();

    // both uploads of pair 0 open: a write from each head to one word in one
    // cycle, the odd head's value stays. The two values mark different
    // background pixels as inner, so lines on tile row 9 give one missing
    // record every 128 pixels, at the pixel that the odd head wrote.
    start = edge_number + 20;
    address = 8*9 + 2;
    driver[0].hold_until(start);
    driver[0].packet(write_packet(address, marked_word(0, address, 0), 7'd0));
    driver[1].hold_until(start);
    driver[1].packet(write_packet(address, marked_word(0, address, 1), 7'd0));
    for (int w = 8*9; w < 8*9 + 4; w++)
      if (w != address) driver[0].packet(write_packet(w, layout[0].word(w), 7'(rng.next())), 10);
    driver[0].packet(single_packet(8'h50));
    send_preset(0, PLAN);
    driver[0].offset(1, 5);
    driver[0].idle_for(100);
    driver[0].stripe(tile_pattern(0, 1, 5, 6, 3), 6);
    driver[1].idle_for(900);
    for (int w = 8*9 + 4; w < 8*9 + 8; w++) driver[1].packet(write_packet(w, layout[0].word(w), 7'(rng.next())), 10);
    driver[1].packet(single_packet(8'h50));
    send_preset(1, PLAN);
    driver[1].offset(3, 0);
    wait_idle();

    // the rewritten tile is ready again for both heads
    start = edge_number + 20;
    driver[0].hold_until(start);
    driver[0].stripe(tile_pattern(0, 1, 5, 8, 3), 8);
    driver[1].hold_until(start + 1);
    driver[1].stripe(tile_pattern(0, 3, 0, 12, 3), 12);
    driver[2].hold_until(start);
    driver[2].stripe(tile_pattern(1, 1, 0, 6, 3), 6);
    driver[3].hold_until(start + 1);
    driver[3].stripe(tile_pattern(1, 7, 33, 6, 3), 6);
    wait_idle();

    // Stripes that end where the next one starts, at once or after idle
    // cycles, flush with the tile rows that follow their last line. The
    // tracks of this tile step by 8 pixels between its two halves, so a
    // flush row taken from the wrong half is seen.
    stepped = new();
    foreach (stepped.row[y]) stepped.row[y] = y < 32 ? {8{16'h00ff}} : {8{16'hff00}};
    upload_tile(0, stepped, 128, 0);
    upload_tile(1, stepped, 384, 0);
    for (int h = 0; h < HEADS; h++) begin
      send_preset(h, OFF);
      driver[h].offset(h, 9 * h + 20);
    end
    wait_idle();
    for (int h = 0; h < HEADS; h++) begin
      p = new(stepped, h, 9 * h + 20);
      for (int y = 0; y < 12 + h; y++) driver[h].line(p, y, y == 0, 0);
      for (int y = 0; y < 9; y++) driver[h].line(p, y, y == 0, 0);
      driver[h].idle_for(40 * h + 1);
      driver[h].stripe(p, 6);
    end
    wait_idle();

    // A line cut inside the window lines with the comparator on. Its partial
    // centre line is dropped together with its reference bits, so the beats
    // checked after the suppression, and the next stripe's, compare in step.
    for (int h = 0; h < HEADS; h++) begin
      p = new(stepped, h, 9 * h + 20);
      for (int y = 0; y < 14; y++) driver[h].line(p, y, y == 0, y == 13, 0, 3, y == 5 ? 100 + 50 * h : BEATS);
      driver[h].stripe(p, 6);
    end
    wait_idle();
  endtask

  // A tile word with the inner bit set on its first or second background pixel
  function automatic logic [31:0] marked_word(int pair, int address, int which);
    logic [31:0] value = layout[pair].word(address);
    int seen = 0;
    for (int j = 0; j < 16; j++)
      if (!value[16 + j]) begin
        if (seen == which) begin
          value[j] = 1;
          break;
        end
        seen++;
      end
    return value;
  endfunction

  // Framing and packet errors, counted and dumped
  task automatic test_framing();
    head_driver d;
    stripe_pattern p;
    logic [26:0] setting[CHECKERS];
    byte_queue_t bytes;
    ready.low_percent = 3;
    ready.burst_max = 4;

    // short stripes and cut lines on every head, before head 2 leaves a tile
    // half written
    short_stripes();
    cut_before_flush(0);

    // head 0: a short line and an overlong line
    d = driver[0];
    send_preset(0, PLAN);
    p = scatter_pattern(14, 12);
    for (int y = 0; y < 14; y++) d.line(p, y, y == 0, y == 13, 0, 3, y == 6 ? 300 : BEATS);
    d.packet(single_packet(8'h60));
    p = scatter_pattern(12, 10);
    for (int y = 0; y < 12; y++) d.line(p, y, y == 0, y == 11, 0, 3, y == 5 ? BEATS + 3 : BEATS);
    d.packet(single_packet(8'h60));
    d.idle_for(2400);
    d.packet(single_packet(8'h60));

    // then a line cut in the cycle in which a flush line starts
    d.stripe(scatter_pattern(6, 6), 6);
    d.idle_for(100);
    p = scatter_pattern(8, 8);
    d.line(p, 0, 1, 0, 0, 3, 412);
    for (int y = 1; y < 8; y++) d.line(p, y, 0, y == 7);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));

    // head 1: an early end marker, an implied end, short stripes
    d = driver[1];
    send_preset(1, SWAP);
    p = scatter_pattern(9, 8);
    for (int y = 0; y < 9; y++) d.line(p, y, y == 0, y == 8, 0, 3, y == 8 ? 201 : BEATS);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));
    p = scatter_pattern(6, 6);
    for (int y = 0; y < 6; y++) d.line(p, y, y == 0, 0);
    d.stripe(scatter_pattern(7, 6), 7);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));
    d.stripe(scatter_pattern(2, 2), 2);
    p = scatter_pattern(3, 3);
    for (int y = 0; y < 3; y++) d.line(p, y, y == 0, 0);
    d.stripe(scatter_pattern(5, 4), 5);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));

    // then openings that cut a line, of a long and of a short stripe
    p = scatter_pattern(6, 6);
    for (int y = 0; y < 6; y++) d.line(p, y, y == 0, 0, 0, 3, y == 5 ? 100 : BEATS);
    p = scatter_pattern(2, 2);
    for (int y = 0; y < 2; y++) d.line(p, y, y == 0, 0, 0, 3, y == 1 ? 37 : BEATS);
    d.stripe(scatter_pattern(5, 4), 5);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));

    // head 2: packet errors around settings that must survive them. The
    // payloads of discarded packets hold bytes that would act as headers.
    d = driver[2];
    send_preset(2, WIDTHS);
    d.packet(single_packet(8'h70));
    bytes = '{8'h15, 8'h60, 8'h30, 8'h50, 8'h60};
    d.packet(bytes);
    d.packet(single_packet(8'h60));
    d.packet(single_packet(8'hf3), 50, 4);
    bytes = '{8'h1f, 8'h30, 8'h60, 8'h12, 8'h60};
    d.packet(bytes, 50, 4);
    preset(SPACES, setting);
    bytes = rule_packet(2, setting[2], 5'd0);
    bytes = bytes[0:2];
    d.packet(bytes, 50, 4);
    p = scatter_pattern(8, 8);
    d.line(p, 0, 1, 0);
    for (int y = 1; y < 8; y++) begin
      d.line(p, y, 0, y == 7);
      if (y == 3) begin
        bytes = '{8'h40, 8'h05, 8'h00, 8'h30, 8'h60, 8'h50, 8'h60};
        d.packet(bytes);
        d.packet(single_packet(8'h50));
        d.packet(single_packet(8'h00));
      end
    end
    d.idle_for(2400);
    d.packet(single_packet(8'h60));
    d.idle_for(3000);
    d.packet(single_packet(8'h35));
    d.packet(single_packet(8'h3c));
    d.packet(single_packet(8'h5a));
    d.packet(single_packet(8'h6f));

    // head 3: beats outside any stripe, a 4-line stripe, quiet dumps
    d = driver[3];
    p = scatter_pattern(4, 4);
    d.line(p, 0, 0, 0);
    d.raw_beat(make_beat(8'h0f, 0, 1, 0));
    d.packet(single_packet(8'h60));
    send_preset(3, PLAN);
    d.stripe(p, 4);
    d.line(p, 1, 0, 1);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));
    d.stripe(scatter_pattern(5, 5), 5, 6, 4);
    d.idle_for(2400);
    d.packet(single_packet(8'h60));
    wait_idle();
  endtask

  // Resets in mid-traffic at the minimum length, and the first edges after
  task automatic test_reset();
    int start;
    int first_low;
    stripe_pattern p;
    logic [26:0] setting[CHECKERS];

    // traffic with the link held back: records queue up to the reset
    foreach (board.board[h]) board.board[h].lossy = 1;
    upload_tile(1, layout[1], 256, 0);
    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
    driver[2].offset(5, 30);
    driver[3].offset(2, 9);
    wait_idle();
    start = edge_number + 20;
    first_low = start + 7 * BEATS + 300;
    driver[0].hold_until(start);
    driver[0].stripe(scatter_pattern(12, 12), 12);
    driver[1].hold_until(start);
    driver[1].stripe(scatter_pattern(6, 6), 6);
    driver[1].hold_until(first_low - 25);
    for (int i = 0; i < 5; i++) begin
      driver[1].raw_beat(make_beat(i == 0 ? 8'h12 : 8'(rng.next()), 0, 0, 1));
      driver[1].idle_for(9);
    end
    driver[2].hold_until(start);
    p = tile_pattern(1, 5, 30, 12, 6);
    for (int y = 0; y < 12; y++) begin
      driver[2].line(p, y, y == 0, y == 11);
      if (y == 5) driver[2].hold_until(first_low + 50);
    end
    driver[3].hold_until(first_low - 800 - 6 * BEATS);
    driver[3].stripe(tile_pattern(1, 2, 9, 6, 5), 6);
    ready.stall(start + 2 * BEATS, first_low + 40);
    reset_at(first_low, RESET_LENGTH);

    // the cut: beats during the reset and at its last edge are ignored
    wait_until_edge(first_low + 2);
    foreach (board.board[h]) board.board[h].lossy = 0;
    foreach (driver[h]) driver[h].clear();
    driver[0].hold_until(first_low + 4);
    driver[0].line(p, 0, 1, 0, 0, 3, 4);
    driver[0].hold_until(first_low + RESET_LENGTH + 1);
    driver[0].raw_beat(make_beat(8'hff, 1, 1, 0));
    driver[0].stripe(scatter_pattern(5, 5), 5);
    send_preset(0, PLAN);
    driver[0].stripe(scatter_pattern(8, 8), 8);
    driver[0].packet(single_packet(8'h60));
    driver[1].hold_until(first_low + 5);
    driver[1].raw_beat(make_beat(8'h30, 0, 0, 1));
    driver[1].hold_until(first_low + RESET_LENGTH + 1);
    driver[1].raw_beat(make_beat(8'h30, 1, 1, 1));
    driver[1].packet(single_packet(8'h60));
    driver[1].packet(single_packet(8'h50));
    send_preset(1, SWAP);
    driver[1].stripe(scatter_pattern(6, 6), 6);
    driver[1].packet(single_packet(8'h60));
    driver[2].hold_until(first_low + RESET_LENGTH + 2);
    preset(SPACES, setting);
    driver[2].packet(rule_packet(1, setting[1], 5'd0));
    driver[2].stripe(tile_pattern(1, 0, 0, 7, 6), 7);
    driver[2].packet(single_packet(8'h60));
    driver[3].hold_until(first_low + RESET_LENGTH + 1);
    driver[3].raw_beat(make_beat(8'h00, 0, 1, 0));
    driver[3].line(p, 0, 1, 0);
    driver[3].stripe(tile_pattern(1, 2, 9, 4, 3), 4);
    driver[3].packet(single_packet(8'h60));
    wait_idle();
    wait_edges(2400);

    // a longer reset while a flush runs and the FIFO is full, then stripes
    // and a tile upload from the first edge
    foreach (board.board[h]) board.board[h].lossy = 1;
    model.dense_allowed = 1;
    for (int h = 0; h < HEADS; h++) send_preset(h, WIDTHS);
    wait_idle();
    start = edge_number + 20;
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(start + 97 * h);
      driver[h].stripe(noise_pattern(15, 0), 6);
      driver[h].stripe(scatter_pattern(8, 10), 8);
    end
    first_low = start + 7 * BEATS + 111;
    ready.stall(start + 100, first_low + 3);
    reset_at(first_low, RESET_LENGTH + 12);
    wait_until_edge(first_low + 2);
    foreach (board.board[h]) board.board[h].lossy = 0;
    model.dense_allowed = 0;
    foreach (driver[h]) driver[h].clear();
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(first_low + RESET_LENGTH + 14);
      if (h < 2) driver[h].stripe(scatter_pattern(5, 4), 5);
    end
    upload_tile(1, layout[1], 256, 0);
    for (int h = 0; h < HEADS; h++) send_preset(h, PLAN);
    driver[2].offset(5, 30);
    driver[3].offset(2, 9);
    driver[2].stripe(tile_pattern(1, 5, 30, 6, 4), 6);
    driver[3].stripe(tile_pattern(1, 2, 9, 6, 4), 6);
    wait_idle();

    // a last reset at the minimum length with a dump queued behind a stall
    foreach (board.board[h]) board.board[h].lossy = 1;
    start = edge_number + 10;
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(start);
      if (h < 2) driver[h].stripe(scatter_pattern(5, 6), 5);
      else driver[h].stripe(tile_pattern(1, h == 2 ? 5 : 2, h == 2 ? 30 : 9, 5, 6), 5);
      driver[h].packet(single_packet(8'h60));
    end
    first_low = start + 5 * BEATS + 4;
    ready.stall(start + 1000, first_low + 1);
    reset_at(first_low, RESET_LENGTH);
    wait_until_edge(first_low + 2);
    foreach (board.board[h]) board.board[h].lossy = 0;
    foreach (driver[h]) driver[h].clear();
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(first_low + RESET_LENGTH + 2);
      send_preset(h, SWAP);
      driver[h].stripe(scatter_pattern(6, 5), 6);
      driver[h].packet(single_packet(8'h60));
    end
    wait_idle();

    reset_sweep();
  endtask

  // Resets that land in each cycle from 4 before to 11 after a cut line, and
  // from 2 before to 9 after a stripe end. Each round resets once, and each
  // head places its event its own number of edges before the first low edge.
  // The last stripes check that nothing of the cut traffic outlives a reset.
  task automatic reset_sweep();
    int first_low = edge_number + 5000;
    for (int round = 0; round < 10; round++) begin
      bit cut = round < 4;
      int spacing = round < 3 ? 2720 : (round < 6 ? 1100 : 4160);
      for (int h = 0; h < HEADS; h++) begin
        stripe_pattern p = scatter_pattern(6, 6);
        int offset = cut ? 4 * round + h - 4 : 4 * ((round - 4) % 3) + h - 2;
        if (cut) begin
          // line 5 is cut at beat 100 by the start of line 6
          driver[h].hold_until(first_low - offset - 5 * BEATS - 100);
          for (int y = 0; y < 5; y++) driver[h].line(p, y, y == 0, 0);
          driver[h].line(p, 5, 0, 0, 0, 3, 100);
          driver[h].line(p, 6, 0, 0, 0, 3, 20);
        end else if (round < 7) begin
          // a stripe of 2 lines ends at its end marker
          driver[h].hold_until(first_low - offset - 2 * BEATS + 1);
          driver[h].stripe(p, 2);
        end else begin
          // a stripe of 4 lines ends after its last flush beat
          driver[h].hold_until(first_low - offset - 8 * BEATS + 1);
          driver[h].stripe(p, 4);
        end
      end
      reset_at(first_low, RESET_LENGTH);
      wait_until_edge(first_low + 2);
      foreach (driver[h]) driver[h].clear();
      first_low += RESET_LENGTH + spacing;
    end
    for (int h = 0; h < HEADS; h++) begin
      driver[h].hold_until(first_low - 4000);
      driver[h].stripe(scatter_pattern(6, 6), 6);
      driver[h].packet(single_packet(8'h60));
    end
    wait_idle();
  endtask

  // Random traffic: settings, dumps, tile writes and stripes of any length
  task automatic test_random();
    int x_offset[HEADS];
    int y_offset[HEADS];
    ready.low_percent = 6;
    ready.burst_max = 10;
    upload_tile(0, layout[0], 200 + rng.below(100), rng.below(20));
    upload_tile(1, layout[1], 200 + rng.below(100), rng.below(20));
    for (int h = 0; h < HEADS; h++) begin
      head_driver d = driver[h];
      x_offset[h] = rng.below(16);
      y_offset[h] = rng.below(64);
      send_preset(h, rng.below(4));
      d.offset(x_offset[h], y_offset[h]);
      for (int s = 0; s < 10; s++) begin
        int lines = rng.below(5) == 0 ? rng.range(1, 3) : rng.range(4, 12);
        int gaps = rng.below(3) == 0 ? rng.range(1, 8) : 0;
        int pick = rng.below(6);
        stripe_pattern p = tile_pattern(h / 2, x_offset[h], y_offset[h], lines, lines / 2);
        int packet_line = rng.below(2) == 0 ? rng.below(lines) : -1;
        if (pick == 0 && s > 0) d.after_end(511 + rng.below(2));
        if (pick == 1) d.idle_for(rng.range(1, 600));
        if (pick == 2) d.packet(single_packet(8'h60));
        if (pick == 3) begin
          d.packet(single_packet(8'h30));
          for (int w = 0; w < 4; w++) begin
            int address = rng.below(TILE_WORDS);
            d.packet(write_packet(address, layout[h / 2].word(address), 7'(rng.next())));
          end
          d.packet(single_packet(8'h50));
        end
        for (int y = 0; y < lines; y++) begin
          d.line(p, y, y == 0, y == lines - 1, gaps, 3);
          if (y == packet_line) begin
            x_offset[h] = rng.below(16);
            y_offset[h] = rng.below(64);
            send_preset(h, rng.below(4));
            d.offset(x_offset[h], y_offset[h]);
          end
        end
      end
    end
    wait_idle();
  endtask

  // Summary

  task automatic report();
    if (finished) return;
    finished = 1;
    foreach (board.board[h]) begin
      head_board b = board.board[h];
      head_state state = model.head[h];
      $display("head %0d: %0d records taken (%0d counters), classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, status %0d; lost %0d; %0d stripes ended, at most %0d in one record; %0d lines checked, busiest %0d",
               h, b.transfers, b.counter_records, b.by_class[0], b.by_class[1], b.by_class[2], b.by_class[3],
               b.by_class[4], b.by_class[8], b.by_class[9], b.by_class[15], b.lost_reported, b.ends_merged,
               b.most_merged, state.checked_lines, state.busiest_line);
      if (model_only) begin
        $display("head %0d model: classes 0-4 %0d %0d %0d %0d %0d, missing %0d, extra %0d, status %0d", h,
                 state.made_by_class[0], state.made_by_class[1], state.made_by_class[2], state.made_by_class[3],
                 state.made_by_class[4], state.made_by_class[8], state.made_by_class[9], state.made_by_class[15]);
        foreach (state.dumps[i])
          $display("head %0d dump at edge %0d: lines %0d, stripes %0d (from %0d), framing %0d, packet %0d", h,
                   state.dumps[i].edge_number, state.dumps[i].value[0], state.dumps[i].value[1], state.dumps[i].stripes_low,
                   state.dumps[i].value[2], state.dumps[i].value[3]);
        foreach (state.records[i])
          if (state.records[i].kind == KIND_END)
            $display("head %0d end %s%s", h, board.describe(state.records[i].value),
                     state.records[i].care == '1 ? "" : $sformatf(" care %08h", state.records[i].care));
      end
    end
    foreach (driver[h])
      if (driver[h].late_untils > 0) note_failure($sformatf("stimulus: head %0d missed %0d planned edges", h,
                                                            driver[h].late_untils));
    if (test_name == "workload") begin
      $display("FIGURE pixels_per_cycle %0.2f", model.pixels_per_cycle());
      $display("FIGURE passthrough_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", edge_number);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish(0);
  endtask

  task automatic run_test();
    max_edges = test_name == "long" ? 830000 : 160000;
    wait_until_edge(16);
    case (test_name)
      "workload": test_workload();
      "classes": test_classes();
      "stripes": test_stripes();
      "flood": test_flood();
      "long": test_long();
      "releases": test_releases();
      "suppression_end": cut_before_flush(1);
      "hidden_start": test_hidden_start();
      "tile": test_tile();
      "framing": test_framing();
      "reset": test_reset();
      "random": test_random();
      default: note_failure({"unknown test ", test_name});
    endcase
    drain();
    report();
  endtask

  bit ready_to_run = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("model_only")) model_only = 1;
    foreach (rast_valid[h]) begin
      rast_pixels[h] = '0;
      rast_valid[h] = 0;
      rast_line[h] = 0;
      rast_stripe[h] = 0;
      rast_packet[h] = 0;
    end
    rng = new(longint'(seed) * 64'd2654435761 + 64'd17);
    model = new();
    board = new(model);
    foreach (driver[h]) driver[h] = new(h, longint'(seed) * 64'd40503 + 64'd7);
    ready = new(longint'(seed));
    foreach (layout[p]) begin
      layout[p] = new();
      layout[p].build(rng);
    end
    reset_at(1, 10);
    ready_to_run = 1;
    edge_step();
    forever begin
      @(negedge clk);
      edge_step();
    end
  end

  // Clock
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk = 1;
      #(half);
      clk = 0;
      #(half);
    end
  end

  initial begin
    wait (ready_to_run);
    run_test();
  end

endmodule
