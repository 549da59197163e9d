// Record merger
//
// Each lane's records cross the block through two relay registers into an
// 8-entry buffer, and every pop sends a credit back through two more, so a
// lane never sends into a full buffer. One record a cycle is taken round-robin
// from the four buffers and the counter dumps, given its head field, and
// written into the defect FIFO.

module pic_record_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       rec_valid,
  input  logic [3:0][31:0] rec_data,
  output logic [3:0]       rec_credit,

  input  logic             dump_valid,
  input  logic [31:0]      dump_record,
  output logic             dump_take,

  input  logic             fifo_room,
  output logic             merge_valid,
  output logic [31:0]      merge_data,
  output logic [3:0]       written
);

  // Lanes leave the head field at 0, so it is not stored
  logic [3:0]       relay1_valid;
  logic [3:0][29:0] relay1_data;
  logic [3:0]       relay2_valid;
  logic [3:0][29:0] relay2_data;
  logic [3:0]       credit_relay;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_ready;
  logic [3:0][29:0] lane_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay1_valid <= 4'd0;
      relay2_valid <= 4'd0;
      credit_relay <= 4'd0;
      rec_credit <= 4'd0;
    end else begin
      relay1_valid <= rec_valid;
      relay2_valid <= relay1_valid;
      credit_relay <= lane_pop;
      rec_credit <= credit_relay;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    logic             relay1_clk;
    logic             relay2_clk;
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [7:0][29:0] entry;
    logic [7:0]       entry_clk;

    // Relays
    pic_clock_gate relay1_gate (
      .clk         (clk),
      .enable      (rec_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (relay1_clk)
    );

    pic_clock_gate relay2_gate (
      .clk         (clk),
      .enable      (relay1_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (relay2_clk)
    );

    always_ff @(posedge relay1_clk) begin
      relay1_data[l] <= {rec_data[l][31:28], rec_data[l][25:0]};
    end

    always_ff @(posedge relay2_clk) begin
      relay2_data[l] <= relay1_data[l];
    end

    // Buffer
    for (genvar i = 0; i < 8; i++) begin : slot
      pic_clock_gate gate (
        .clk         (clk),
        .enable      (relay2_valid[l] & (write_pointer[2:0] == 3'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      logic [29:0] stored;

      always_ff @(posedge entry_clk[i]) begin
        stored <= relay2_data[l];
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
      end else begin
        if (relay2_valid[l]) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (lane_pop[l]) begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
    end

    assign lane_ready[l] = write_pointer != read_pointer;
    assign lane_head[l] = entry[read_pointer[2:0]];
  end

  // Round robin over the lanes and the dumps
  logic [4:0] last;
  logic [4:0] source_ready;
  logic [4:0] after_last;
  logic [4:0] later_ready;
  logic [4:0] candidates;
  logic [4:0] grant;
  logic       take;

  // The lowest ready source above the last one taken, else the lowest of all
  assign source_ready = {dump_valid, lane_ready};
  assign after_last = ~(last | (last - 5'd1));
  assign later_ready = source_ready & after_last;
  assign candidates = (later_ready != 5'd0) ? later_ready : source_ready;
  assign grant = candidates & (~candidates + 5'd1);

  assign take = (grant != 5'd0) & fifo_room;
  assign dump_take = take & grant[4];
  assign lane_pop = {4{take}} & grant[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 5'b10000;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take;
      if (take) begin
        last <= grant;
      end
    end
  end

  // Head field from the lane index
  logic merge_clk;

  pic_clock_gate merge_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  logic [31:0] picked;

  always_comb begin
    picked = grant[4] ? dump_record : 32'd0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        picked = picked | {lane_head[l][29:26], 2'(l), lane_head[l][25:0]};
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_data <= picked;
  end

  for (genvar h = 0; h < 4; h++) begin : count
    assign written[h] = merge_valid & (merge_data[27:26] == 2'(h));
  end

endmodule
