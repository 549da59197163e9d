// Shifts a random pattern through every scan chain and checks its arrival

module scan_shift_check #(
  parameter int  CHAINS    = 4,
  parameter int  PATTERN   = 128,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          inversion [CHAINS];
  bit          listed [CHAINS];
  int unsigned longest;
  int unsigned cycles;
  bit          failed [CHAINS];
  int unsigned failures;
  bit [CHAINS-1:0]   sent [$];
  logic [CHAINS-1:0] received [$];

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Chain table
  initial begin : run
    string path;
    string text;
    int    file;
    int    chain;
    int    flops;
    int    inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%d %d %d", chain, flops, inverted) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "bad line in %s: %s", path, text);
      end
      length[chain] = flops;
      inversion[chain] = inverted[0];
      listed[chain] = 1'b1;
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c] || length[c] == 0) begin
        $fatal(1, "chain %0d has no length in %s", c, path);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + PATTERN;

    // Shift
    // Inputs change and outputs are sampled at the falling edge, so the bit sent in cycle k must be at the output of
    // a chain of n flops in cycle k + n.
    scan_in = '0;
    failures = 0;
    for (int unsigned k = 1; k <= cycles; k++) begin
      bit [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = 1'($urandom_range(1));
      end
      @(negedge clk);
      received.push_back(scan_out);
      scan_in = bits;
      sent.push_back(bits);
      for (int c = 0; c < CHAINS; c++) begin
        if (k > length[c] && k <= length[c] + PATTERN) begin
          logic expected;
          expected = sent[k - 1 - length[c]][c] ^ inversion[c];
          if (scan_out[c] !== expected && !failed[c]) begin
            $error("chain %0d: scan_out is %b in cycle %0d, %0d cycles after bit %b went in", c, scan_out[c], k,
                   length[c], expected ^ inversion[c]);
            failed[c] = 1'b1;
            failures++;
          end
        end
      end
    end

    // The length that a failing chain shows, if its output is the pattern at another delay
    for (int c = 0; c < CHAINS; c++) begin
      if (failed[c]) begin
        int found;
        found = 0;
        for (int unsigned delay = 1; delay + PATTERN <= cycles && found == 0; delay++) begin
          bit same;
          same = 1'b1;
          for (int unsigned k = delay + 1; k <= delay + PATTERN; k++) begin
            same &= (received[k - 1][c] === (sent[k - 1 - delay][c] ^ inversion[c]));
          end
          found = same ? delay : 0;
        end
        if (found != 0) begin
          $display("chain %0d: the pattern arrives after %0d cycles, not %0d", c, found, length[c]);
        end else begin
          $display("chain %0d: the pattern does not arrive within %0d cycles", c, cycles - PATTERN);
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops%s, %0d bits arrived in order", c, length[c], inversion[c] ? " (inverting)" : "",
               PATTERN);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles of %0.1f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
