// Encoder and record queue
//
// The mask stage clears a checker's flags where a lower-numbered checker of the
// same polarity flags, gates every class by the line's check and ranks the
// classes that have flags. The record stage writes at most one waiting status
// record and then the beat's defect records, in ascending class, into a
// 16-entry queue. Status records wait in registers for a free entry, and while
// one waits every new defect record is lost and counted. A defect record enters
// only if it leaves an entry free, so a status record always finds room.

module pic_encoder #(
  parameter int RULE_CHECKERS = 4,
  localparam int PAIRS = RULE_CHECKERS * (RULE_CHECKERS - 1) / 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mask_clk,

  input  logic                          slot_valid,
  input  logic                          slot_end,
  input  logic                          slot_end_after,
  input  logic                          slot_end_short,
  input  logic [8:0]                    slot_beat,
  input  logic [15:0]                   slot_line,
  input  logic                          slot_check,
  input  logic                          slot_first,

  input  logic [RULE_CHECKERS-1:0][7:0] rule_flags,
  input  logic [PAIRS-1:0]              rule_same,
  input  logic                          compare_on,
  input  logic [7:0]                    missing,
  input  logic [7:0]                    extra,
  input  logic [7:0]                    spare,

  input  logic                          credit,
  output logic                          rec_valid,
  output logic [31:0]                   rec_data
);

  localparam int SOURCES = RULE_CHECKERS + 3;
  localparam int DEPTH = 16;

  function automatic logic [3:0] class_code(int source);
    if (source < RULE_CHECKERS) begin
      return 4'(source);
    end
    return 4'(source - RULE_CHECKERS + 8);
  endfunction

  function automatic logic [2:0] saturated_increment(logic [2:0] value);
    return (value == 3'd7) ? value : value + 3'd1;
  endfunction

  // Masking and ranking
  logic [RULE_CHECKERS-1:0][7:0] covered;
  logic [SOURCES-1:0][7:0]       source_flags;
  logic [SOURCES-1:0]            source_present;
  logic [SOURCES-1:0][2:0]       source_rank;
  logic [3:0]                    source_total;

  always_comb begin
    for (int k = 0; k < RULE_CHECKERS; k++) begin
      covered[k] = '0;
      for (int j = 0; j < k; j++) begin
        covered[k] = covered[k] | (rule_flags[j] & {8{rule_same[k * (k - 1) / 2 + j]}});
      end
      source_flags[k] = rule_flags[k] & ~covered[k] & {8{slot_check}};
    end
    source_flags[RULE_CHECKERS] = missing & {8{slot_check}};
    source_flags[RULE_CHECKERS + 1] = extra & {8{slot_check}};
    source_flags[RULE_CHECKERS + 2] = spare & {8{slot_check}};
    source_total = '0;
    for (int s = 0; s < SOURCES; s++) begin
      source_present[s] = |source_flags[s];
      source_rank[s] = source_total[2:0];
      source_total = source_total + {3'd0, source_present[s]};
    end
  end

  // Mask stage registers
  logic [SOURCES-1:0][7:0] record_flags;
  logic [SOURCES-1:0]      record_present;
  logic [SOURCES-1:0][2:0] record_rank;
  logic [3:0]              record_total;
  logic [8:0]              record_beat;
  logic [15:0]             record_line;
  logic                    record_mark;
  logic                    record_first;
  logic                    record_check;
  logic                    record_on;
  logic                    record_valid;
  logic                    record_end;
  logic                    record_end_after;
  logic                    record_end_short;

  always_ff @(posedge mask_clk) begin
    record_flags <= source_flags;
    record_present <= source_present;
    record_rank <= source_rank;
    record_total <= source_total;
    record_beat <= slot_beat;
    record_line <= slot_line;
    record_mark <= (slot_beat == 9'd0) & (slot_line[8:0] == 9'd0) & (slot_line[15:9] != 7'd0);
    record_first <= slot_first;
    record_check <= slot_check;
    record_on <= compare_on;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_end <= 1'b0;
    end else begin
      record_valid <= slot_valid;
      record_end <= slot_end;
    end
  end

  always_ff @(posedge clk) begin
    record_end_after <= slot_end_after;
    record_end_short <= slot_end_short;
  end

  // Status state
  //
  // Losses of a cycle are added to the count in the next one, and lost_held
  // tells at once that a lost-records record waits.
  logic [15:0] lost_count;
  logic [3:0]  lost_pending;
  logic        lost_held;
  logic        end_waiting;
  logic [2:0]  end_stripes;
  logic [15:0] end_number;
  logic        end_compared;
  logic        end_checked;
  logic        mark_waiting;
  logic [6:0]  mark_block;
  logic [15:0] stripe_number;
  logic        stripe_compared;
  logic        stripe_checked;

  // Queue state
  logic [29:0]            entries [DEPTH];
  logic [3:0]             write_index;
  logic [3:0]             read_index;
  logic [4:0]             queue_count;
  logic [3:0]             credits;

  // Stripe flags
  logic end_before;
  logic end_after;
  logic open_compared;
  logic open_checked;
  logic through_compared;
  logic through_checked;
  logic new_compared;
  logic new_checked;

  assign end_before = record_end & ~record_end_after;
  assign end_after = record_end & record_end_after;
  assign open_compared = stripe_compared | end_before | (record_valid & record_first);
  assign open_checked = stripe_checked | end_before | (record_valid & record_first);
  assign through_compared = open_compared & (~record_valid | record_on);
  assign through_checked = open_checked & (~record_valid | record_check);
  assign new_compared = (end_after ? through_compared : stripe_compared) & ~record_end_short;
  assign new_checked = (end_after ? through_checked : stripe_checked) & ~record_end_short;

  // Events before the beat's records
  logic        before_end_waiting;
  logic [2:0]  before_end_stripes;
  logic [15:0] before_end_number;
  logic        before_end_compared;
  logic        before_end_checked;
  logic        before_mark_waiting;
  logic [6:0]  before_mark_block;
  logic [4:0]  lost_low;
  logic [11:0] lost_high;
  logic [15:0] lost_total;

  always_comb begin
    before_end_waiting = end_waiting | end_before;
    before_end_stripes = end_stripes;
    before_end_number = end_number;
    before_end_compared = end_compared;
    before_end_checked = end_checked;
    if (end_before) begin
      before_end_stripes = end_waiting ? saturated_increment(end_stripes) : 3'd1;
      before_end_number = stripe_number;
      before_end_compared = new_compared & (end_compared | ~end_waiting);
      before_end_checked = new_checked & (end_checked | ~end_waiting);
    end
    before_mark_waiting = (mark_waiting & ~end_before) | (record_valid & record_mark);
    before_mark_block = (record_valid & record_mark) ? record_line[15:9] : mark_block;
  end

  // Saturating lost count, with the upper bits incremented beside the lower sum
  assign lost_low = {1'b0, lost_count[3:0]} + {1'b0, lost_pending};
  assign lost_high = lost_low[4] ? lost_count[15:4] + 12'd1 : lost_count[15:4];
  assign lost_total = (lost_low[4] & (&lost_count[15:4])) ? 16'hffff : {lost_high, lost_low[3:0]};

  // Status record taken this cycle
  logic        room;
  logic        take_lost;
  logic        take_end;
  logic        take_mark;
  logic        take;
  logic        blocked;
  logic [29:0] status_record;

  assign room = queue_count != 5'(DEPTH);
  assign take_lost = lost_held & room;
  assign take_end = before_end_waiting & ~lost_held & room;
  assign take_mark = before_mark_waiting & ~lost_held & ~before_end_waiting & room;
  assign take = take_lost | take_end | take_mark;
  assign blocked = (lost_held & ~take_lost) | (before_end_waiting & ~take_end) | (before_mark_waiting & ~take_mark);

  always_comb begin
    if (take_lost) begin
      status_record = {4'hf, 2'd2, 8'd0, lost_total};
    end else if (take_end) begin
      status_record = {4'hf, 2'd0, before_end_compared, before_end_checked, 3'd0, before_end_stripes, before_end_number};
    end else begin
      status_record = {4'hf, 2'd1, 17'd0, before_mark_block};
    end
  end

  // Defect records that enter
  //
  // Accepted records are the first ones in rank order, so their number is the
  // smaller of the beat's total and the room. Both choices of the status take
  // are prepared from registers and picked late, because take is itself late.
  logic [3:0]              room_plain;
  logic [3:0]              room_taken;
  logic [3:0]              enter_plain;
  logic [3:0]              enter_taken;
  logic                    enter_allowed;
  logic [3:0]              entered;
  logic [3:0]              written;
  logic [3:0]              lost_now;
  logic [SOURCES-1:0]      accepted;
  logic [SOURCES-1:0][3:0] slot;

  assign room_plain = queue_count[4] ? 4'd0 : ~queue_count[3:0];
  assign room_taken = (room_plain == 4'd0) ? 4'd0 : room_plain - 4'd1;
  assign enter_plain = (record_total < room_plain) ? record_total : room_plain;
  assign enter_taken = (record_total < room_taken) ? record_total : room_taken;
  assign enter_allowed = record_valid & ~blocked;
  assign entered = enter_allowed ? (take ? enter_taken : enter_plain) : 4'd0;
  assign written = enter_allowed ? (take ? enter_taken + 4'd1 : enter_plain) : {3'd0, take};
  assign lost_now = (record_valid ? record_total : 4'd0) - entered;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      accepted[s] = enter_allowed & record_present[s] & ({1'b0, record_rank[s]} < (take ? room_taken : room_plain));
      slot[s] = take ? write_index + {1'b0, record_rank[s]} + 4'd1 : write_index + {1'b0, record_rank[s]};
    end
  end

  // Entry writes
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][29:0] entry_data;
  logic [DEPTH-1:0]       entry_clk;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic       status_here;
      logic [3:0] picked_class;
      logic [7:0] picked_flags;
      logic       hit;
      status_here = take & (write_index == 4'(e));
      picked_class = '0;
      picked_flags = '0;
      entry_write[e] = status_here;
      for (int s = 0; s < SOURCES; s++) begin
        hit = accepted[s] & (slot[s] == 4'(e));
        entry_write[e] = entry_write[e] | hit;
        picked_class = picked_class | ({4{hit}} & class_code(s));
        picked_flags = picked_flags | ({8{hit}} & record_flags[s]);
      end
      entry_data[e] = status_here ? status_record : {picked_class, record_line[8:0], record_beat, picked_flags};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    pic_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [29:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_data[e];
    end

    assign entries[e] = stored;
  end

  // Status state update
  logic end_left_waiting;
  logic pop;

  assign end_left_waiting = before_end_waiting & ~take_end;
  assign pop = (queue_count != 5'd0) & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
      lost_pending <= '0;
      lost_held <= 1'b0;
      end_waiting <= 1'b0;
      end_stripes <= '0;
      end_number <= '0;
      end_compared <= 1'b0;
      end_checked <= 1'b0;
      mark_waiting <= 1'b0;
      mark_block <= '0;
      stripe_number <= '0;
      stripe_compared <= 1'b1;
      stripe_checked <= 1'b1;
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
      credits <= 4'd8;
      rec_valid <= 1'b0;
    end else begin
      lost_count <= take_lost ? 16'd0 : lost_total;
      lost_pending <= lost_now;
      lost_held <= (lost_held & ~take_lost) | (lost_now != 4'd0);
      end_waiting <= end_left_waiting | end_after;
      end_stripes <= before_end_stripes;
      end_number <= before_end_number;
      end_compared <= before_end_compared;
      end_checked <= before_end_checked;
      if (end_after) begin
        end_stripes <= end_left_waiting ? saturated_increment(before_end_stripes) : 3'd1;
        end_number <= stripe_number;
        end_compared <= new_compared & (before_end_compared | ~end_left_waiting);
        end_checked <= new_checked & (before_end_checked | ~end_left_waiting);
      end
      mark_waiting <= before_mark_waiting & ~take_mark & ~end_after;
      mark_block <= before_mark_block;
      stripe_number <= stripe_number + {15'd0, record_end};
      stripe_compared <= end_after | through_compared;
      stripe_checked <= end_after | through_checked;
      write_index <= write_index + written;
      read_index <= read_index + {3'd0, pop};
      queue_count <= queue_count - {4'd0, pop} + {1'b0, written};
      credits <= credits - {3'd0, pop} + {3'd0, credit};
      rec_valid <= pop;
    end
  end

  // Record output
  logic [29:0] head;
  logic        output_clk;

  assign head = entries[read_index];

  pic_clock_gate output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= {head[29:26], 2'b00, head[25:0]};
  end

endmodule
