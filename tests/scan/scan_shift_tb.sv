`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD_NS = 50.0;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  daruma_ris dut (
    .chip_clk(clock),
    .chip_rst_n(1'b1),
    .in_valid(1'b0),
    .in_start(1'b0),
    .in_data(96'd0),
    .out_valid(),
    .out_start(),
    .out_data(),
    .hclk(clock),
    .hrst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one pseudo-random stream for each chain
  function automatic logic pattern_bit(int chain, int cycle);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 16'h1357);
    for (int step = 0; step <= cycle % 977; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0] ^ logic'(cycle / 977);
  endfunction

  int longest;
  int cycles;
  int errors [8];
  int checked [8];
  int failed_chains;

  initial begin
    longest = 0;
    foreach (SCAN_LATENCY[chain]) begin
      if (SCAN_LATENCY[chain] > longest) longest = SCAN_LATENCY[chain];
    end
    cycles = longest + 200;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #1;
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #38;
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= SCAN_LATENCY[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, cycle - SCAN_LATENCY[chain]) ^ SCAN_INVERTED[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern_bit(chain, cycle - SCAN_LATENCY[chain]) ^ SCAN_INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, SCAN_LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 200) failed_chains++;
    end
    $display("%0d passed, %0d failed", 8 - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $error("scan shift: %0d chains failed", failed_chains);
    end
    $finish;
  end
endmodule
