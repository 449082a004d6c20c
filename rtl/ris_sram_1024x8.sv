module ris_sram_1024x8 (
  input  logic       clk,
  input  logic       port0_en,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,
  input  logic       port1_en,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (clk),
    .csb0  (~port0_en),
    .web0  (~port0_write),
    .wmask0(1'b1),
    .addr0 (port0_addr),
    .din0  (port0_wdata),
    .dout0 (port0_rdata),
    .clk1  (clk),
    .csb1  (~port1_en),
    .addr1 (port1_addr),
    .dout1 (port1_rdata)
  );

endmodule
