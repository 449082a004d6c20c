module ris_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_dout0;
  logic        write_clk;
  logic        read_clk;

  // each port is clocked only in the cycles that select it
  ris_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_en),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  ris_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_en),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_en),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (unused_dout0),
    .clk1  (read_clk),
    .csb1  (~read_en),
    .addr1 (read_addr),
    .dout1 (read_data)
  );

endmodule
