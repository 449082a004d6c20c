module power_case (chip_clk,
    load,
    data,
    out);
 input chip_clk;
 input load;
 input data;
 output out;

 sky130_fd_sc_hd__clkbuf_16 clkbuf_leaf_0_chip_clk (.A(chip_clk),
    .X(clknet_leaf_0_chip_clk));
 sky130_fd_sc_hd__inv_1 _1_ (.A(load),
    .Y(_0_));
 sky130_fd_sc_hd__a22o_1 _2_ (.A1(_0_),
    .A2(out),
    .B1(load),
    .B2(net1),
    .X(_3_));
 sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(data),
    .X(net1));
 sky130_fd_sc_hd__sdfxtp_1 \data_q$_DFFE_PP_  (.D(_3_),
    .Q(out),
    .SCD(out),
    .SCE(load),
    .CLK(clknet_leaf_0_chip_clk));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
endmodule
