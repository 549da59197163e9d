// East link: registered output with a skid register

module pic_east_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [31:0] record_data,
  output logic        record_ready,

  output logic        defect_valid,
  output logic [31:0] defect_data,
  input  logic        defect_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        take;
  logic        output_free;

  assign record_ready = ~skid_valid;
  assign take = record_valid & ~skid_valid;
  assign output_free = ~defect_valid | defect_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      defect_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & (skid_valid | take)) begin
      defect_data <= skid_valid ? skid_data : record_data;
    end
    if (~output_free & take) begin
      skid_data <= record_data;
    end
  end

endmodule
