module ris_sram_1024x8 (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       port0_en,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,
  input  logic       port1_en,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

  logic port0_clk;
  logic port1_clk;

  // each port is clocked only in the cycles that select it
  ris_clock_gate u_port0_gate (
    .clk        (clk),
    .enable     (port0_en),
    .test_enable(test_mode),
    .gated_clk  (port0_clk)
  );

  ris_clock_gate u_port1_gate (
    .clk        (clk),
    .enable     (port1_en),
    .test_enable(test_mode),
    .gated_clk  (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (port0_clk),
    .csb0  (~port0_en),
    .web0  (~port0_write),
    .wmask0(1'b1),
    .addr0 (port0_addr),
    .din0  (port0_wdata),
    .dout0 (port0_rdata),
    .clk1  (port1_clk),
    .csb1  (~port1_en),
    .addr1 (port1_addr),
    .dout1 (port1_rdata)
  );

endmodule
