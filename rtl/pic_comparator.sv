// Comparator
//
// The reference bits of a window beat reach the lane three cycles after the
// beat, while its centre beat reaches this stage only after the next window
// beat, so the bits wait in a short queue. Every taken beat pushes one entry
// and every centre beat or drop token pops one, in order.

module pic_comparator (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       beat_taken,
  input  logic       reference_on,
  input  logic [7:0] reference_inner,
  input  logic [7:0] reference_outer,

  input  logic       consume,
  input  logic [7:0] centre,

  output logic       on,
  output logic [7:0] missing,
  output logic [7:0] extra
);

  typedef struct packed {
    logic       on;
    logic [7:0] inner;
    logic [7:0] outer;
  } band_t;

  logic [2:0]      taken_delay;
  logic [1:0]      write_index;
  logic [1:0]      read_index;
  band_t [3:0]     queue;
  band_t           head;

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_delay <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      taken_delay <= {taken_delay[1:0], beat_taken};
      if (taken_delay[2]) begin
        write_index <= write_index + 2'd1;
      end
      if (consume) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_delay[2]) begin
      queue[write_index] <= {reference_on, reference_inner, reference_outer};
    end
  end

  // Band test
  assign head = queue[read_index];
  assign on = head.on;
  assign missing = {8{head.on}} & head.inner & ~centre;
  assign extra = {8{head.on}} & centre & ~head.outer;

endmodule
