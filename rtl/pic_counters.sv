// Head counters and counter dumps
//
// Each head has five wrapping 16-bit counters. The heads' event strobes pass
// one relay register, and a dump copies the head's counters as they stand in
// the same cycle, so the copy holds every event of the beats before the dump.
// The copies leave as status records, all five of one head before the next
// head's. A dump that arrives while its head's copy is still being sent is
// not taken.

module pic_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      line_event,
  input  logic [3:0]      stripe_end_event,
  input  logic [3:0][1:0] framing_errors,
  input  logic [3:0]      packet_error,
  input  logic [3:0]      dump,
  input  logic [3:0]      written,

  output logic            dump_valid,
  output logic [31:0]     dump_record,
  input  logic            dump_take
);

  // Relay
  logic [3:0]      line_relay;
  logic [3:0]      stripe_end_relay;
  logic [3:0][1:0] framing_relay;
  logic [3:0]      packet_relay;
  logic [3:0]      dump_relay;
  logic [3:0]      written_relay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_relay <= 4'd0;
      stripe_end_relay <= 4'd0;
      framing_relay <= 8'd0;
      packet_relay <= 4'd0;
      dump_relay <= 4'd0;
      written_relay <= 4'd0;
    end else begin
      line_relay <= line_event;
      stripe_end_relay <= stripe_end_event;
      framing_relay <= framing_errors;
      packet_relay <= packet_error;
      dump_relay <= dump;
      written_relay <= written;
    end
  end

  // Counters and copies
  logic [3:0][4:0][15:0] counter;
  logic [3:0][4:0][15:0] copy;
  logic [3:0]            pending;
  logic [3:0]            copy_load;
  logic [3:0]            copy_clk;

  assign copy_load = dump_relay & ~pending;

  for (genvar h = 0; h < 4; h++) begin : head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[h] <= '0;
      end else begin
        counter[h][0] <= counter[h][0] + {15'd0, line_relay[h]};
        counter[h][1] <= counter[h][1] + {15'd0, stripe_end_relay[h]};
        counter[h][2] <= counter[h][2] + {14'd0, framing_relay[h]};
        counter[h][3] <= counter[h][3] + {15'd0, packet_relay[h]};
        counter[h][4] <= counter[h][4] + {15'd0, written_relay[h]};
      end
    end

    pic_clock_gate copy_gate (
      .clk         (clk),
      .enable      (copy_load[h]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[h])
    );

    logic [4:0][15:0] stored;

    always_ff @(posedge copy_clk[h]) begin
      stored <= counter[h];
    end

    assign copy[h] = stored;
  end

  // Dump records
  logic [1:0]  dump_head;
  logic [2:0]  dump_index;
  logic        dump_last;
  logic [15:0] dump_value;

  always_comb begin
    case (dump_index)
      3'd0: dump_value = copy[dump_head][0];
      3'd1: dump_value = copy[dump_head][1];
      3'd2: dump_value = copy[dump_head][2];
      3'd3: dump_value = copy[dump_head][3];
      default: dump_value = copy[dump_head][4];
    endcase
  end

  assign dump_valid = pending[dump_head];
  assign dump_record = {4'hF, dump_head, 2'd3, 1'b0, dump_index, 4'd0, dump_value};
  assign dump_last = dump_index == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      dump_head <= 2'd0;
      dump_index <= 3'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (copy_load[h]) begin
          pending[h] <= 1'b1;
        end else if (dump_take & dump_last & (dump_head == 2'(h))) begin
          pending[h] <= 1'b0;
        end
      end
      if (dump_take) begin
        dump_index <= dump_last ? 3'd0 : dump_index + 3'd1;
        if (dump_last) begin
          dump_head <= dump_head + 2'd1;
        end
      end else if (~pending[dump_head]) begin
        dump_head <= dump_head + 2'd1;
      end
    end
  end

endmodule
