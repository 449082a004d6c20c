module ris_reset_buffer (
  input  logic rst_n,
  output logic rst_out_n
);

  sky130_fd_sc_hd__buf_8 u_buffer (
    .A(rst_n),
    .X(rst_out_n)
  );

endmodule
