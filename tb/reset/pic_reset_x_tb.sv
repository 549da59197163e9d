// Four-state reset check of the top: no control output is unknown once reset has acted
//
// The design starts with every register and SRAM word unknown. rst_n is held low for the minimum of 8 cycles with
// the clock running and every input known, and the ports are watched while the block idles, takes packets, a tile
// upload and stripes with defects under backpressure, and goes through a second reset in mid-line.

module pic_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 9.0909;
  localparam int  HEADS = 4;
  localparam int  BEATS = 512;
  localparam int  RESET_CYCLES = 8;
  localparam int  REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  rast_pixels [HEADS];
  logic        rast_valid [HEADS];
  logic        rast_line [HEADS];
  logic        rast_stripe [HEADS];
  logic        rast_packet [HEADS];
  logic [7:0]  fmt_pixels [HEADS];
  logic        fmt_valid [HEADS];
  logic        fmt_line [HEADS];
  logic        fmt_stripe [HEADS];
  logic        fmt_packet [HEADS];
  logic [31:0] defect_data;
  logic        defect_valid;
  logic        defect_ready = 1'b1;
  logic [23:0] scan_out;

  pic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rast0_pixels (rast_pixels[0]),
    .rast0_valid  (rast_valid[0]),
    .rast0_line   (rast_line[0]),
    .rast0_stripe (rast_stripe[0]),
    .rast0_packet (rast_packet[0]),
    .rast1_pixels (rast_pixels[1]),
    .rast1_valid  (rast_valid[1]),
    .rast1_line   (rast_line[1]),
    .rast1_stripe (rast_stripe[1]),
    .rast1_packet (rast_packet[1]),
    .rast2_pixels (rast_pixels[2]),
    .rast2_valid  (rast_valid[2]),
    .rast2_line   (rast_line[2]),
    .rast2_stripe (rast_stripe[2]),
    .rast2_packet (rast_packet[2]),
    .rast3_pixels (rast_pixels[3]),
    .rast3_valid  (rast_valid[3]),
    .rast3_line   (rast_line[3]),
    .rast3_stripe (rast_stripe[3]),
    .rast3_packet (rast_packet[3]),
    .fmt0_pixels  (fmt_pixels[0]),
    .fmt0_valid   (fmt_valid[0]),
    .fmt0_line    (fmt_line[0]),
    .fmt0_stripe  (fmt_stripe[0]),
    .fmt0_packet  (fmt_packet[0]),
    .fmt1_pixels  (fmt_pixels[1]),
    .fmt1_valid   (fmt_valid[1]),
    .fmt1_line    (fmt_line[1]),
    .fmt1_stripe  (fmt_stripe[1]),
    .fmt1_packet  (fmt_packet[1]),
    .fmt2_pixels  (fmt_pixels[2]),
    .fmt2_valid   (fmt_valid[2]),
    .fmt2_line    (fmt_line[2]),
    .fmt2_stripe  (fmt_stripe[2]),
    .fmt2_packet  (fmt_packet[2]),
    .fmt3_pixels  (fmt_pixels[3]),
    .fmt3_valid   (fmt_valid[3]),
    .fmt3_line    (fmt_line[3]),
    .fmt3_stripe  (fmt_stripe[3]),
    .fmt3_packet  (fmt_packet[3]),
    .defect_data  (defect_data),
    .defect_valid (defect_valid),
    .defect_ready (defect_ready),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Edge count and reset windows
  int unsigned edges = 0;
  int unsigned reset_first = 0;
  int unsigned reset_last = 0;
  int unsigned check_from = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // rst_n is first sampled low at edge a and first sampled high again at edge a + RESET_CYCLES
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_first = edges + 1;
    reset_last = reset_first + RESET_CYCLES + 1;
    if (check_from == 0) begin
      check_from = reset_first + 2;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Port checks
  // Outputs are sampled at the falling edge, after the rising edge numbered edges. From edge a + 2 until b + 2 the
  // valids must be 0; from edge a + 2 of the first reset on, every control output must be known in every cycle.
  int unsigned checked = 0;
  int unsigned unknowns = 0;
  int unsigned records = 0;
  int unsigned beats_passed = 0;
  int unsigned scan_unknown = 0;
  int unsigned classes [16];
  int unsigned kinds [4];
  bit          passed_once [HEADS];
  logic [63:0] signature = 64'hCBF29CE484222325;

  // Every record and passed beat, with its edge, goes into a signature that must not depend on the start state
  function automatic logic [63:0] fold(logic [63:0] value);
    return (signature ^ value) * 64'h100000001B3;
  endfunction

  task automatic report(string text);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("edge %0d: %s", edges, text);
    end
  endtask

  always @(negedge clk) begin
    if (check_from != 0 && edges >= check_from) begin
      checked++;
      // In the netlist the scan outputs are the last flops of the chains, which hold data and are not reset
      if ($isunknown(scan_out)) begin
        scan_unknown++;
      end
      if ($isunknown(defect_valid)) begin
        report("defect_valid is unknown");
      end else if (defect_valid && $isunknown(defect_data)) begin
        report($sformatf("defect_data is %h with defect_valid high", defect_data));
      end
      if (edges >= reset_first + 2 && edges <= reset_last && defect_valid !== 1'b0) begin
        report("defect_valid is not 0 in reset");
      end
      for (int h = 0; h < HEADS; h++) begin
        if ($isunknown(fmt_valid[h])) begin
          report($sformatf("fmt%0d_valid is unknown", h));
        end
        if (edges >= reset_first + 2 && edges <= reset_last && fmt_valid[h] !== 1'b0) begin
          report($sformatf("fmt%0d_valid is not 0 in reset", h));
        end
        // The data outputs hold their last value, so they may stay unknown until the first beat has passed
        if (passed_once[h] && $isunknown({fmt_pixels[h], fmt_line[h], fmt_stripe[h], fmt_packet[h]})) begin
          report($sformatf("fmt%0d data is unknown after a beat has passed", h));
        end
      end
    end
  end

  // Transfers, as the stripe controller and the formatter take them at the rising edge
  always @(posedge clk) begin
    if (check_from != 0 && edges >= check_from) begin
      if (defect_valid === 1'b1 && defect_ready === 1'b1) begin
        records++;
        signature = fold({edges, defect_data});
        if (!$isunknown(defect_data[31:24])) begin
          classes[defect_data[31:28]]++;
          if (defect_data[31:28] == 4'd15) begin
            kinds[defect_data[25:24]]++;
          end
        end
      end
      for (int h = 0; h < HEADS; h++) begin
        if (fmt_valid[h] === 1'b1) begin
          passed_once[h] = 1'b1;
          beats_passed++;
          signature = fold({edges, 16'(h), fmt_pixels[h], 5'd0, fmt_line[h], fmt_stripe[h], fmt_packet[h]});
        end
      end
    end
  end

  // Head buses
  task automatic idle(int h, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rast_valid[h] = 1'b0;
      rast_pixels[h] = 8'd0;
      rast_line[h] = 1'b0;
      rast_stripe[h] = 1'b0;
      rast_packet[h] = 1'b0;
    end
  endtask

  task automatic beat(int h, logic [7:0] pixels, logic line, logic stripe, logic packet);
    @(negedge clk);
    rast_valid[h] = 1'b1;
    rast_pixels[h] = pixels;
    rast_line[h] = line;
    rast_stripe[h] = stripe;
    rast_packet[h] = packet;
  endtask

  task automatic packet(int h, logic [7:0] header, logic [63:0] payload, int bytes);
    beat(h, header, 1'b0, 1'b0, 1'b1);
    for (int i = 0; i < bytes; i++) begin
      beat(h, payload[8*i +: 8], 1'b0, 1'b0, 1'b1);
    end
  endtask

  // A line of wide bars that move from line to line, with a random byte in about one beat of 32 and an idle cycle in
  // about one of 16
  task automatic line(int h, int number, bit first, bit last);
    for (int b = 0; b < BEATS; b++) begin
      logic [7:0] pixels;
      for (int i = 0; i < 8; i++) begin
        pixels[i] = ((8 * b + i + 5 * number + 11 * h) / 24) % 2 == 0;
      end
      if ($urandom_range(31) == 0) begin
        pixels ^= 8'($urandom);
      end
      if ($urandom_range(15) == 0) begin
        idle(h, 1);
      end
      beat(h, pixels, b == 0, (first && b == 0) || (last && b == BEATS - 1), 1'b0);
    end
  endtask

  task automatic stripe(int h, int lines);
    for (int l = 0; l < lines; l++) begin
      line(h, l, l == 0, l == lines - 1);
    end
  endtask

  // Packets
  localparam logic [24:0] ELEMENT_3X3 = 25'h00739C0;

  task automatic set_checker(int h, int k, bit polarity, bit enable);
    packet(h, 8'h10 | 8'(k), 64'({enable, polarity, ELEMENT_3X3}), 4);
  endtask

  task automatic upload_tile(int h);
    packet(h, 8'h30, 64'd0, 0);
    for (int word = 0; word < 512; word++) begin
      logic [15:0] inner;
      logic [15:0] outer;
      inner = 16'($urandom) & 16'($urandom) & 16'($urandom) & 16'($urandom);
      outer = ~(16'($urandom) & 16'($urandom) & 16'($urandom) & 16'($urandom)) | inner;
      packet(h, 8'h40, 64'({outer, inner, 16'(word)}), 6);
    end
    packet(h, 8'h50, 64'd0, 0);
  endtask

  task automatic head_program(int h);
    idle(h, 400 + 37 * h);
    set_checker(h, 0, 1'b0, 1'b1);
    set_checker(h, 1, 1'b1, 1'b1);
    packet(h, 8'h20, 64'({6'(h + 3), 4'd0, 4'(h + 1)}), 2);
    packet(h, 8'h60, 64'd0, 0);
    idle(h, 100);
    stripe(h, 2);
    idle(h, 100);
    if (h == 0 || h == 3) begin
      upload_tile(h);
    end
    stripe(h, 10);
    packet(h, 8'h60, 64'd0, 0);
    stripe(h, 10);
    idle(h, 2500);
  endtask

  // Backpressure: ready in about three cycles of four, and now and then low for 800 cycles, which fills the queues
  initial begin
    forever begin
      @(negedge clk);
      defect_ready = ($urandom_range(3) != 0);
      if ($urandom_range(4095) == 0) begin
        defect_ready = 1'b0;
        repeat (800) @(negedge clk);
      end
    end
  end

  initial begin : run
    for (int h = 0; h < HEADS; h++) begin
      rast_valid[h] = 1'b0;
      rast_pixels[h] = 8'd0;
      rast_line[h] = 1'b0;
      rast_stripe[h] = 1'b0;
      rast_packet[h] = 1'b0;
    end

    // Power-up reset
    repeat (3) @(negedge clk);
    pulse_reset();

    // Traffic on all heads
    for (int h = 0; h < HEADS; h++) begin
      fork
        automatic int head = h;
        head_program(head);
      join_none
    end
    wait fork;

    // A reset in mid-line, then a short stripe and a dump
    fork
      for (int h = 0; h < HEADS; h++) begin
        fork
          automatic int head = h;
          begin
            stripe(head, 3);
            idle(head, 50);
          end
        join_none
      end
      begin
        repeat (700) @(negedge clk);
        pulse_reset();
      end
    join
    wait fork;
    for (int h = 0; h < HEADS; h++) begin
      fork
        automatic int head = h;
        begin
          idle(head, 20);
          stripe(head, 2);
          packet(head, 8'h60, 64'd0, 0);
          idle(head, 600);
        end
      join_none
    end
    wait fork;

    for (int c = 0; c < 15; c++) begin
      if (classes[c] > 0) begin
        $display("class %0d: %0d records", c, classes[c]);
      end
    end
    $display("status: %0d stripe ends, %0d line marks, %0d lost-record counts, %0d counters", kinds[0], kinds[1],
             kinds[2], kinds[3]);
    $display("scan_out unknown in %0d cycles, which is allowed", scan_unknown);
    if (unknowns > 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown or wrong values at the ports in %0d cycles", unknowns, checked);
    end
    if (records == 0 || beats_passed == 0) begin
      $fatal(1, "RESET X FAIL: no traffic seen (%0d records, %0d beats)", records, beats_passed);
    end
    $display("SIGNATURE %h", signature);
    $display("RESET X PASS: %0d cycles checked, %0d beats passed, %0d records taken", checked, beats_passed, records);
    $finish;
  end

endmodule
