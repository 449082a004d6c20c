module constant_case(clk, rst_n, a, shifted, held, ready, echo);
  input clk;
  input rst_n;
  input [1:0] a;
  output [3:0] shifted;
  output held;
  output ready;
  output echo;
  wire zero;
  wire one;
  wire held_next;

  sky130_fd_sc_hd__conb_1 tie (
    .HI(one),
    .LO(zero)
  );

  // bits 1 and 0 of a shifted word are always zero
  sky130_fd_sc_hd__dfxtp_1 \shifted[0]$_DFF_P_  (
    .CLK(clk),
    .D(zero),
    .Q(shifted[0])
  );
  sky130_fd_sc_hd__dfxtp_1 \shifted[1]$_DFF_P_  (
    .CLK(clk),
    .D(zero),
    .Q(shifted[1])
  );
  sky130_fd_sc_hd__dfxtp_1 \shifted[2]$_DFF_P_  (
    .CLK(clk),
    .D(a[0]),
    .Q(shifted[2])
  );
  sky130_fd_sc_hd__dfxtp_1 \shifted[3]$_DFF_P_  (
    .CLK(clk),
    .D(a[1]),
    .Q(shifted[3])
  );

  // held keeps its reset value, ready leaves it at the first edge
  sky130_fd_sc_hd__and2_1 hold (
    .A(held),
    .B(a[0]),
    .X(held_next)
  );
  sky130_fd_sc_hd__dfrtp_1 \held$_DFF_PN0_  (
    .CLK(clk),
    .D(held_next),
    .Q(held),
    .RESET_B(rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \ready$_DFF_PN0_  (
    .CLK(clk),
    .D(one),
    .Q(ready),
    .RESET_B(rst_n)
  );

  // echo copies a constant register one cycle later
  sky130_fd_sc_hd__dfxtp_1 \echo$_DFF_P_  (
    .CLK(clk),
    .D(shifted[0]),
    .Q(echo)
  );
endmodule
