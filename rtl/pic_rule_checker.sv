// Rule checker
//
// One checker opens the window with its 5x5 element, or closes it at polarity 1
// by opening the complement. The first stage erodes the 12 x 5 positions that
// the opening of the eight centre pixels can reach, and the second dilates them
// back onto the centre pixels and flags the set pixels that the opening removed.
// Pixels outside the line or the stripe read as set after the complement.

module pic_rule_checker (
  input  logic             erosion_clk,
  input  logic             flag_clk,

  input  logic [8:0][15:0] window_pixels,
  input  logic [8:0]       window_inside,
  input  logic             window_left_outside,
  input  logic             window_right_outside,

  input  logic [24:0]      erosion_element,
  input  logic             erosion_polarity,
  input  logic [24:0]      flag_element,
  input  logic             flag_active,

  output logic [7:0]       flags
);

  logic [15:0]      column_outside;
  logic [8:0][15:0] shape;
  logic [4:0][11:0] eroded_next;
  logic [4:0][11:0] eroded;
  logic [7:0]       centre;
  logic [7:0]       opened;

  // Window after polarity
  assign column_outside = {{4{window_right_outside}}, 8'h00, {4{window_left_outside}}};

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      shape[row] = (window_pixels[row] ^ {16{erosion_polarity}}) | {16{~window_inside[row]}} | column_outside;
    end
  end

  // Erosion
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 12; column++) begin
        eroded_next[row][column] = 1'b1;
        for (int dy = -2; dy <= 2; dy++) begin
          for (int dx = -2; dx <= 2; dx++) begin
            eroded_next[row][column] = eroded_next[row][column] & (shape[row + 2 - dy][column + 2 + dx] | ~erosion_element[5 * (dy + 2) + dx + 2]);
          end
        end
      end
    end
  end

  always_ff @(posedge erosion_clk) begin
    eroded <= eroded_next;
    centre <= shape[4][11:4];
  end

  // Dilation at the centre pixels
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      opened[pixel] = 1'b0;
      for (int dy = -2; dy <= 2; dy++) begin
        for (int dx = -2; dx <= 2; dx++) begin
          opened[pixel] = opened[pixel] | (eroded[2 + dy][2 + pixel - dx] & flag_element[5 * (dy + 2) + dx + 2]);
        end
      end
    end
  end

  always_ff @(posedge flag_clk) begin
    flags <= centre & ~opened & {8{flag_active}};
  end

endmodule
