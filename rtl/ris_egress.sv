module ris_egress (
  input  logic        chip_clk,
  input  logic        chip_rst_n,

  input  logic        result_valid,
  input  logic        result_start,
  input  logic [95:0] result_data,

  output logic        out_valid,
  output logic        out_start,
  output logic [95:0] out_data
);

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data  <= 96'd0;
    end else begin
      out_valid <= result_valid;
      out_start <= result_valid & result_start;
      out_data  <= result_valid ? result_data : 96'd0;
    end
  end

endmodule
