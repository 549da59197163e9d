// Lane settings
//
// Configuration writes go to the staged copy of one checker, and the arm strobe
// at a stripe's first live beat copies every staged checker to the armed copy.
// Each pipeline stage that reads settings has its own active copy, loaded from
// the copy of the stage before it when the stripe's first centre beat enters,
// so back-to-back stripes never mix their settings inside the pipeline. The
// mask stage keeps only which pairs of checkers share a polarity.

module pic_lane_settings #(
  parameter int RULE_CHECKERS = 4,
  localparam int PAIRS = RULE_CHECKERS * (RULE_CHECKERS - 1) / 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           write,
  input  logic [3:0]                     address,
  input  logic [26:0]                    data,
  input  logic                           arm,

  input  logic                           capture,
  input  logic                           load_erosion,
  input  logic                           load_flag,
  input  logic                           load_mask,

  output logic [RULE_CHECKERS-1:0][24:0] erosion_element,
  output logic [RULE_CHECKERS-1:0]       erosion_polarity,
  output logic [RULE_CHECKERS-1:0][24:0] flag_element,
  output logic [RULE_CHECKERS-1:0]       flag_active,
  output logic [PAIRS-1:0]               mask_same
);

  typedef struct packed {
    logic        active;
    logic        polarity;
    logic [24:0] element;
  } rule_t;

  rule_t                     written;
  rule_t [RULE_CHECKERS-1:0] staged_next;
  rule_t [RULE_CHECKERS-1:0] staged;
  rule_t [RULE_CHECKERS-1:0] armed;
  rule_t [RULE_CHECKERS-1:0] starting;
  rule_t [RULE_CHECKERS-1:0] erosion;
  rule_t [RULE_CHECKERS-1:0] flag;

  // An enabled checker with an empty element flags nothing, so it is kept as
  // inactive and masks no other checker.
  assign written.active = data[26] & (|data[24:0]);
  assign written.polarity = data[25];
  assign written.element = data[24:0];

  // Staged copy, with a write in the arm cycle taken along
  always_comb begin
    for (int k = 0; k < RULE_CHECKERS; k++) begin
      staged_next[k] = (write && address == 4'(k)) ? written : staged[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      armed <= '0;
      starting <= '0;
      erosion <= '0;
      flag <= '0;
      mask_same <= '0;
    end else begin
      staged <= staged_next;
      if (arm) begin
        armed <= staged_next;
      end
      // The stripe's first centre line can reach the lane together with the
      // next stripe's arm (a 4-line stripe followed at once by another), so the
      // armed copy is taken as that line's beat 0 arrives, before the arm acts.
      if (capture) begin
        starting <= armed;
      end
      if (load_erosion) begin
        erosion <= starting;
      end
      if (load_flag) begin
        flag <= erosion;
      end
      if (load_mask) begin
        for (int k = 1; k < RULE_CHECKERS; k++) begin
          for (int j = 0; j < k; j++) begin
            mask_same[k * (k - 1) / 2 + j] <= flag[k].polarity ~^ flag[j].polarity;
          end
        end
      end
    end
  end

  // Active copies
  always_comb begin
    for (int k = 0; k < RULE_CHECKERS; k++) begin
      erosion_element[k] = erosion[k].element;
      erosion_polarity[k] = erosion[k].polarity;
      flag_element[k] = flag[k].element;
      flag_active[k] = flag[k].active;
    end
  end

endmodule
