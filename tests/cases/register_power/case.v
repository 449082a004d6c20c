module case_top (clock);
  input clock;
  wire leaf;
  wire gated;
  sky130_fd_sc_hd__clkbuf_4 leaf_buffer (.A(clock), .X(leaf));
  sky130_fd_sc_hd__dfrtp_1 \u_unit.count[0]$_DFFE_PN0P_  (.CLK(leaf), .D(n0), .Q(q0), .RESET_B(r));
  sky130_fd_sc_hd__dfrtp_1 \u_unit.count[1]$_DFFE_PN0P_  (.CLK(leaf), .D(n1), .Q(q1), .RESET_B(r));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.u_gate.u_gate  (.CLK(leaf), .GATE(e), .SCE(t), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 \u_unit.data[0]$_DFF_P_  (.CLK(gated), .D(n2), .Q(q2));
endmodule
