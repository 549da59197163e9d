// Input register, relay and output register of one head's bus
//
// The input stage has two copies at the north pins. One feeds the head's logic
// in channel N, the other crosses the lane band once to the relay and to the
// deframer copy in channel S, so that neither net spans both channels.

module pic_pass_through (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] rast_pixels,
  input  logic       rast_valid,
  input  logic       rast_line,
  input  logic       rast_stripe,
  input  logic       rast_packet,

  output logic [7:0] beat_pixels,
  output logic       beat_valid,
  output logic       beat_line,
  output logic       beat_stripe,
  output logic       beat_packet,

  output logic [7:0] south_pixels,
  output logic       south_valid,
  output logic       south_line,
  output logic       south_stripe,
  output logic       south_packet,

  output logic [7:0] fmt_pixels,
  output logic       fmt_valid,
  output logic       fmt_line,
  output logic       fmt_stripe,
  output logic       fmt_packet
);

  logic       relay_valid;
  logic [7:0] relay_pixels;
  logic       relay_line;
  logic       relay_stripe;
  logic       relay_packet;
  logic       data_clk;
  logic       relay_clk;

  // The data stages hold during reset, so the outputs keep their last value.
  // Each channel has a gate of its own.
  pic_clock_gate data_gate (
    .clk         (clk),
    .enable      (rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  pic_clock_gate relay_gate (
    .clk         (clk),
    .enable      (rst_n),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      south_valid <= 1'b0;
      relay_valid <= 1'b0;
      fmt_valid <= 1'b0;
    end else begin
      beat_valid <= rast_valid;
      south_valid <= rast_valid;
      relay_valid <= south_valid;
      fmt_valid <= relay_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    beat_pixels <= rast_pixels;
    beat_line <= rast_line;
    beat_stripe <= rast_stripe;
    beat_packet <= rast_packet;
    south_pixels <= rast_pixels;
    south_line <= rast_line;
    south_stripe <= rast_stripe;
    south_packet <= rast_packet;
  end

  always_ff @(posedge relay_clk) begin
    relay_pixels <= south_pixels;
    relay_line <= south_line;
    relay_stripe <= south_stripe;
    relay_packet <= south_packet;
    fmt_pixels <= relay_pixels;
    fmt_line <= relay_line;
    fmt_stripe <= relay_stripe;
    fmt_packet <= relay_packet;
  end

endmodule
