`timescale 1ns/1ps

module xprop_tb;

  logic        chip_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        chip_rst_n = 1'b0;
  logic        hrst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [95:0] in_data = '0;
  logic        out_valid;
  logic        out_start;
  logic [95:0] out_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  int checks = 0;
  int unknown = 0;
  bit hold_chip_reset;
  bit scan_chains;

  daruma_ris dut (
    .chip_clk     (chip_clk),
    .chip_rst_n   (chip_rst_n),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_data     (out_data),
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'h000),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  always #6.25 chip_clk = ~chip_clk;
  always #10 hclk = ~hclk;

  // control outputs
  always @(posedge chip_clk) begin
    if (chip_rst_n && hrst_n) begin
      checks++;
      if ($isunknown({out_valid, out_start, out_data})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown chip-side output at %0t: valid %b start %b", $time, out_valid, out_start);
      end
    end
  end

  always @(posedge hclk) begin
    if (chip_rst_n && hrst_n) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq, ahb_hrdata}) || (!scan_chains && $isunknown(scan_out))) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown bus-side output at %0t: hreadyout %b hresp %b irq %b", $time, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  initial begin
    // a bad input for the check itself: the chip side is never reset
    hold_chip_reset = $test$plusargs("no_chip_reset");
    // In a netlist scan_out is the last flop of each chain, which has no
    // reset, so it is left out there.
    scan_chains = $test$plusargs("scan_chains");
    if (hold_chip_reset)
      force dut.chip_rst_n = 1'b1;
    #61;
    hrst_n = 1'b1;
    #1;
    chip_rst_n = 1'b1;
    #20000;
    if (checks == 0) begin
      $display("XPROP FAIL: nothing was checked");
      $fatal(1);
    end
    if (unknown != 0) begin
      $display("XPROP FAIL: %0d of %0d samples had an unknown output", unknown, checks);
      $fatal(1);
    end
    $display("XPROP PASS: %0d samples, no unknown output", checks);
    $finish;
  end

endmodule
