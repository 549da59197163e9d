// Record scoreboard of the east link against the reference model
package pic_check_pkg;
  import pic_model_pkg::*;

  typedef enum int {MATCH_DONE, MATCH_WAIT, MATCH_FAILED} match_result_e;

  class head_board;
    int head;
    bit lossy;
    logic [31:0] received[$];
    int received_edge[$];
    int transfers;
    int kept;
    int lost_reported;
    int lost_skipped;
    int optional_skipped;
    bit lost_saturated;
    int mark_value;
    int last_transfer_edge;
    int counter_records;
    int by_class[16];
    int ends_counted;
    int ends_merged;
    int most_merged;
    int last_end_number;

    function new(int head_in);
      head = head_in;
      lossy = 0;
      transfers = 0;
      kept = 0;
      lost_reported = 0;
      lost_skipped = 0;
      optional_skipped = 0;
      lost_saturated = 0;
      mark_value = 0;
      last_transfer_edge = -1000000;
      counter_records = 0;
      foreach (by_class[i]) by_class[i] = 0;
      ends_counted = 0;
      ends_merged = 0;
      most_merged = 0;
      last_end_number = -1;
    endfunction

    function void restart();
      received.delete();
      received_edge.delete();
      transfers = 0;
      lost_reported = 0;
      lost_skipped = 0;
      optional_skipped = 0;
      lost_saturated = 0;
      mark_value = 0;
      ends_counted = 0;
      ends_merged = 0;
      last_end_number = -1;
    endfunction
  endclass

  class record_board;
    pic_model model;
    head_board board[HEADS];
    string failures[$];
    int failure_count;
    int edge_number;

    function new(pic_model model_in);
      model = model_in;
      foreach (board[h]) board[h] = new(h);
      failure_count = 0;
      edge_number = 0;
    endfunction

    function void fail(string text);
      failure_count++;
      failures.push_back($sformatf("edge %0d: %s", edge_number, text));
    endfunction

    function string describe(logic [31:0] value);
      if (value[31:28] == 4'hf) begin
        case (value[25:24])
          2'd0: return $sformatf("%08h (head %0d stripe end %0d, count %0d, comparator %0d, checked %0d)",
                                 value, value[27:26], value[15:0], value[18:16], value[23], value[22]);
          2'd1: return $sformatf("%08h (head %0d line mark %0d)", value, value[27:26], value[6:0]);
          2'd2: return $sformatf("%08h (head %0d lost %0d)", value, value[27:26], value[15:0]);
          default: return $sformatf("%08h (head %0d counter %0d = %0d)", value, value[27:26], value[23:20], value[15:0]);
        endcase
      end
      return $sformatf("%08h (head %0d class %0d line %0d beat %0d pixels %02h)",
                       value, value[27:26], value[31:28], value[25:17], value[16:8], value[7:0]);
    endfunction

    // A record taken off the link at this edge
    function void receive(int edge_in, logic [31:0] value);
      head_board b = board[value[27:26]];
      edge_number = edge_in;
      b.transfers++;
      b.last_transfer_edge = edge_in;
      b.by_class[value[31:28]]++;
      if (value[31:28] == 4'hf && value[25:24] == 2'd3) begin
        b.counter_records++;
        check_counter(b, model.head[b.head].dumps, value);
        return;
      end
      b.received.push_back(value);
      b.received_edge.push_back(edge_in);
    endfunction

    function void step(int edge_in);
      edge_number = edge_in;
      for (int h = 0; h < HEADS; h++) match_pending(board[h], model.head[h].records);
    endfunction

    function void match_pending(head_board b, ref expected_record list[$]);
      while (b.received.size() > 0) begin
        match_result_e result = match_one(b, list, b.received[0], b.received_edge[0]);
        if (result == MATCH_WAIT) break;
        void'(b.received.pop_front());
        void'(b.received_edge.pop_front());
      end
    endfunction

    // Lossy matching follows the rules for a held link: defect
    // records may be skipped as lost, line marks may be replaced or cleared,
    // and stripe ends may be merged. Status records are never skipped.
    function match_result_e match_one(head_board b, ref expected_record list[$], logic [31:0] r, int taken_edge);
      bit is_status = r[31:28] == 4'hf;
      int kind = r[25:24];
      int merged = 0;
      bit comp_zero = 0;
      bit comp_open = 0;
      bit checked_zero = 0;
      bit checked_open = 0;
      int found = -1;

      if (is_status && kind == 2) begin
        if (!b.lossy) begin
          fail($sformatf("head %0d: lost-records record %s taken at edge %0d with the link kept free",
                         b.head, describe(r), taken_edge));
          return MATCH_FAILED;
        end
        if (r[23:16] != 0 || r[15:0] == 0)
          fail($sformatf("head %0d: malformed lost-records record %s", b.head, describe(r)));
        if (r[15:0] == 16'hffff) b.lost_saturated = 1;
        b.lost_reported += r[15:0];
        return MATCH_DONE;
      end

      for (int i = 0; i < list.size(); i++) begin
        expected_record e = list[i];
        if (!is_status) begin
          if (e.kind == KIND_DEFECT && ((r ^ e.value) & e.care) == 0) begin
            found = i;
            break;
          end
          if (e.optional) continue;
          if (b.lossy && e.kind == KIND_DEFECT) continue;
        end else if (kind == 0) begin
          if (e.kind == KIND_END && !e.optional) begin
            merged++;
            if (e.care[23] && !e.value[23]) comp_zero = 1;
            if (!e.care[23]) comp_open = 1;
            if (e.care[22] && !e.value[22]) checked_zero = 1;
            if (!e.care[22]) checked_open = 1;
            if (e.stripe_number == r[15:0]) begin
              found = i;
              break;
            end
            if (b.lossy) continue;
            // two ends made within a few cycles may merge while the first waits
            if (i + 1 < list.size() && list[i + 1].kind == KIND_END && list[i + 1].made_edge - e.made_edge <= 16)
              continue;
          end else begin
            if (e.optional) continue;
            if (b.lossy) continue;
          end
        end else if (kind == 1) begin
          if (e.kind == KIND_MARK && e.value == r) begin
            found = i;
            break;
          end
          if (e.optional) continue;
          if (b.lossy && e.kind != KIND_END) continue;
        end
        // resynchronise: a record a little further on means the ones before it were never sent
        for (int j = i + 1; j < list.size() && j < i + 256; j++)
          if (((r ^ list[j].value) & list[j].care) == 0) begin
            fail($sformatf("head %0d: took %s at edge %0d before %s, made at edge %0d", b.head, describe(r),
                           taken_edge, describe(e.value), e.made_edge));
            for (int k = 0; k <= j; k++) void'(list.pop_front());
            return MATCH_FAILED;
          end
        fail($sformatf("head %0d: took %s at edge %0d, expected %s", b.head, describe(r), taken_edge,
                       describe(e.value)));
        return MATCH_FAILED;
      end
      if (found < 0) return MATCH_WAIT;

      // Checks on the matched record
      if (is_status && kind == 0) begin
        int count = merged > 7 ? 7 : merged;
        bit comp_bad = comp_zero ? r[23] : (!comp_open && !r[23]);
        bit checked_bad = checked_zero ? r[22] : (!checked_open && !r[22]);
        if (r[18:16] != count || comp_bad || checked_bad || r[21:19] != 0)
          fail($sformatf("head %0d: stripe end %s taken at edge %0d, expected count %0d comparator %s checked %s",
                         b.head, describe(r), taken_edge, count,
                         comp_zero ? "0" : (comp_open ? "any" : "1"),
                         checked_zero ? "0" : (checked_open ? "any" : "1")));
        // the stripe numbers of successive ends step by the count, below saturation
        if (r[18:16] != 7 && ((int'(r[15:0]) - b.last_end_number - int'(r[18:16])) & 16'hffff) != 0)
          fail($sformatf("head %0d: stripe end %s follows stripe %0d", b.head, describe(r), b.last_end_number));
        if (r[18:16] == 7 && ((int'(r[15:0]) - b.last_end_number) & 16'hffff) < 7)
          fail($sformatf("head %0d: saturated stripe end %s follows stripe %0d", b.head, describe(r),
                         b.last_end_number));
        b.last_end_number = r[15:0];
        b.ends_counted += r[18:16];
        b.ends_merged += merged;
        if (merged > b.most_merged) b.most_merged = merged;
        b.mark_value = 0;
      end else if (is_status && kind == 1) begin
        b.mark_value = r[6:0];
      end else if (!is_status) begin
        int full_line = 512 * b.mark_value + r[25:17];
        if (full_line != list[found].centre_line)
          fail($sformatf("head %0d: record %s rebuilt to line %0d, made for line %0d", b.head, describe(r),
                         full_line, list[found].centre_line));
      end

      for (int i = 0; i < found; i++)
        if (list[i].kind == KIND_DEFECT) begin
          if (list[i].optional) b.optional_skipped++;
          else b.lost_skipped++;
        end
      for (int i = 0; i <= found; i++) void'(list.pop_front());
      b.kept++;
      if (!is_status && b.lost_reported > b.lost_skipped + b.optional_skipped)
        fail($sformatf("head %0d: %0d records reported lost before %s, only %0d missing", b.head,
                       b.lost_reported, describe(r), b.lost_skipped + b.optional_skipped));
      // a defect record is kept only once every loss before it has been reported
      if (!is_status && !b.lost_saturated && b.lost_reported < b.lost_skipped)
        fail($sformatf("head %0d: %s kept after %0d records were lost, %0d reported", b.head, describe(r),
                       b.lost_skipped, b.lost_reported));
      return MATCH_DONE;
    endfunction

    function void check_counter(head_board b, ref expected_dump dumps[$], logic [31:0] r);
      expected_dump d;
      int index = r[23:20];
      int value = r[15:0];
      bit good;
      if (dumps.size() == 0) begin
        fail($sformatf("head %0d: counter record %s without a dump", b.head, describe(r)));
        return;
      end
      d = dumps[0];
      if (index != d.next_index || r[19:16] != 0) begin
        fail($sformatf("head %0d: counter record %s, expected index %0d", b.head, describe(r), d.next_index));
        return;
      end
      case (index)
        1: good = in_window(value, d.stripes_low, d.value[1]);
        4: good = in_window(value, d.fifo_low, d.fifo_high);
        default: good = value == d.value[index];
      endcase
      if (!good)
        fail($sformatf("head %0d: dump at edge %0d gave %s, expected %0d%s", b.head, d.edge_number, describe(r),
                       index == 4 ? d.fifo_low : d.value[index],
                       index == 4 ? $sformatf(" to %0d", d.fifo_high) :
                       (index == 1 ? $sformatf(" down to %0d", d.stripes_low) : "")));
      d.next_index++;
      if (d.next_index == COUNTERS) void'(dumps.pop_front());
    endfunction

    function bit in_window(int value, int low, int high);
      int span = (high - low) & 16'hffff;
      return ((value - low) & 16'hffff) <= span;
    endfunction

    // Bounds of the FIFO write count for the dumps made at this edge
    function void set_dump_bounds();
      for (int h = 0; h < HEADS; h++) begin
        head_board b = board[h];
        int pending_records = model.head[h].records.size();
        int pending_counters = 0;
        foreach (model.head[h].dumps[i]) begin
          expected_dump d = model.head[h].dumps[i];
          if (d.bounds_set) pending_counters += COUNTERS - d.next_index;
        end
        foreach (model.head[h].dumps[i]) begin
          expected_dump d = model.head[h].dumps[i];
          if (d.bounds_set) continue;
          d.bounds_set = 1;
          d.fifo_low = b.transfers & 16'hffff;
          if (pending_records == 0 && pending_counters == 0 && !d.flush_running && b.received.size() == 0 && !b.lossy)
            d.fifo_high = d.fifo_low;
          else
            d.fifo_high = (d.fifo_low + pending_records + pending_counters + (d.flush_running ? 3072 : 0) +
                           (b.lossy ? 300 : 8)) & 16'hffff;
          pending_counters += COUNTERS;
        end
      end
    endfunction

    // A reset cuts the epoch: what was taken must fit what was made
    function void close_epoch(int edge_in);
      edge_number = edge_in;
      for (int h = 0; h < HEADS; h++) begin
        head_board b = board[h];
        match_pending(b, model.closed_records[h]);
        if (b.received.size() > 0)
          fail($sformatf("head %0d: %0d records before the reset fit nothing made, first %s", h,
                         b.received.size(), describe(b.received[0])));
        b.restart();
      end
    endfunction

    function void finish(int edge_in);
      edge_number = edge_in;
      step(edge_in);
      for (int h = 0; h < HEADS; h++) begin
        head_board b = board[h];
        head_state state = model.head[h];
        if (b.received.size() > 0)
          fail($sformatf("head %0d: %0d records taken that were never made, first %s at edge %0d", h,
                         b.received.size(), describe(b.received[0]), b.received_edge[0]));
        foreach (state.records[i]) begin
          expected_record e = state.records[i];
          if (e.optional) begin
            if (e.kind == KIND_DEFECT) b.optional_skipped++;
            continue;
          end
          if (b.lossy && e.kind == KIND_DEFECT) begin
            b.lost_skipped++;
            continue;
          end
          fail($sformatf("head %0d: never took %s, made at edge %0d", h, describe(e.value), e.made_edge));
          break;
        end
        // every stripe ended is in exactly one stripe-end record
        if (b.ends_merged != state.ends_made)
          fail($sformatf("head %0d: stripe-end records cover %0d stripes, %0d ended", h, b.ends_merged,
                         state.ends_made));
        if (b.most_merged <= 7 && b.ends_counted != b.ends_merged)
          fail($sformatf("head %0d: stripe counts add up to %0d, %0d stripes ended", h, b.ends_counted,
                         b.ends_merged));
        // optional records may have been made and lost, or never made
        if (b.lossy && (b.lost_reported > b.lost_skipped + b.optional_skipped ||
                        (!b.lost_saturated && b.lost_reported < b.lost_skipped)))
          fail($sformatf("head %0d: %0d records reported lost, %0d made and not taken (%0d more optional)", h,
                         b.lost_reported, b.lost_skipped, b.optional_skipped));
        if (state.dumps.size() > 0)
          fail($sformatf("head %0d: dump made at edge %0d is short of counter %0d", h, state.dumps[0].edge_number,
                         state.dumps[0].next_index));
      end
    endfunction

    function bit settled();
      for (int h = 0; h < HEADS; h++) begin
        if (board[h].received.size() > 0) return 0;
        if (model.head[h].dumps.size() > 0) return 0;
        foreach (model.head[h].records[i])
          if (!model.head[h].records[i].optional && !(board[h].lossy && model.head[h].records[i].kind == KIND_DEFECT))
            return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
