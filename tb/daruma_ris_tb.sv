module daruma_ris_tb;

  localparam int LATENCY = 524;
  localparam int PERIOD_CHIPS = 512;

  real chip_period_ns = 12.5;
  real hclk_period_ns = 20.0;
  real hclk_phase_ns = 3.1;
  string test_name = "workload";
  string case_names = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  longint watchdog_us = 3000;
  bit run_selected = 1'b0;

  // inputs change this long after the clock edge, so that flip-flops on gated
  // clocks, whose edges come later in the same time step, still see the old values
  localparam real DRIVE_NS = 1.0;

  logic         chip_clk = 1'b0;
  logic         chip_rst_n_drive = 1'b0;
  logic         in_valid_drive = 1'b0;
  logic         in_start_drive = 1'b0;
  logic [95:0]  in_data_drive = '0;
  wire          chip_rst_n;
  wire          in_valid;
  wire          in_start;
  wire  [95:0]  in_data;
  logic         out_valid;
  logic         out_start;
  logic [95:0]  out_data;

  logic         hclk = 1'b0;
  logic         hrst_n_drive = 1'b0;
  logic         ahb_hsel_drive = 1'b0;
  logic [11:0]  ahb_haddr_drive = '0;
  logic [1:0]   ahb_htrans_drive = 2'b00;
  logic         ahb_hwrite_drive = 1'b0;
  logic [2:0]   ahb_hsize_drive = 3'b010;
  logic [2:0]   ahb_hburst_drive = 3'b000;
  logic [3:0]   ahb_hprot_drive = 4'b0011;
  logic [31:0]  ahb_hwdata_drive = '0;
  wire          hrst_n;
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [2:0]   ahb_hburst;
  wire  [3:0]   ahb_hprot;
  wire  [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // another slave's wait state, used to show that a transfer needs hready
  logic         hready_stall_drive = 1'b0;
  wire          hready_stall;

  assign #(DRIVE_NS) chip_rst_n = chip_rst_n_drive;
  assign #(DRIVE_NS) in_valid = in_valid_drive;
  assign #(DRIVE_NS) in_start = in_start_drive;
  assign #(DRIVE_NS) in_data = in_data_drive;
  assign #(DRIVE_NS) hrst_n = hrst_n_drive;
  assign #(DRIVE_NS) ahb_hsel = ahb_hsel_drive;
  assign #(DRIVE_NS) ahb_haddr = ahb_haddr_drive;
  assign #(DRIVE_NS) ahb_htrans = ahb_htrans_drive;
  assign #(DRIVE_NS) ahb_hwrite = ahb_hwrite_drive;
  assign #(DRIVE_NS) ahb_hsize = ahb_hsize_drive;
  assign #(DRIVE_NS) ahb_hburst = ahb_hburst_drive;
  assign #(DRIVE_NS) ahb_hprot = ahb_hprot_drive;
  assign #(DRIVE_NS) ahb_hwdata = ahb_hwdata_drive;
  assign #(DRIVE_NS) hready_stall = hready_stall_drive;
  assign ahb_hready = ahb_hreadyout & ~hready_stall;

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
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "bench_util.svh"
  `include "bench_stream.svh"
  `include "bench_bus.svh"
  `include "bench_case.svh"
  `include "bench_resets.svh"
  `include "bench_runs.svh"
  `include "bench_handshakes.svh"
  `include "bench_settle.svh"
  `include "bench_missed.svh"

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", chip_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    fork
      forever begin
        #(chip_period_ns / 2.0);
        chip_clk = ~chip_clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = ~hclk;
          #(hclk_period_ns / 2.0);
        end
      end
    join_none
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("watchdog: run still going after %0d us, time-out", watchdog_us);
    $display("BENCH FAIL: watchdog after %0d us (%0d errors, %0d checks)", watchdog_us, errors, checks);
    $finish;
  end

  // directed runs named together (+test=bus,second_change) take turns, each from its own reset
  string directed_names[$];
  int    directed_turn = 0;
  int    named_runs = 0;

  function automatic int directed_position(string name);
    foreach (directed_names[k])
      if (directed_names[k] == name)
        return k;
    return -1;
  endfunction

  task automatic end_turn();
    directed_turn++;
    if (directed_turn == directed_names.size())
      finish_run();
  endtask

  // run selection
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_names));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    $display("run %s case '%s' seed %0d chip_clk %.3f ns hclk %.3f ns", test_name, case_names, seed, chip_period_ns,
             hclk_period_ns);

    first = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        if (test_name.substr(first, k - 1) inside {"bus", "reset_chip", "reset_bus", "reset_min", "second_change",
                                                   "reset_code", "reset_report", "abort_count", "missed_count",
                                                   "dropped_reports", "settle_mask", "reset_settle",
                                                   "missed_interrupt"})
          directed_names.push_back(test_name.substr(first, k - 1));
        named_runs++;
        first = k + 1;
      end

    run_selected = 1'b1;
  end

  // one process for each run, to keep each one's code apart
  initial begin
    wait (run_selected);
    if (directed_names.size() == 0) begin
      if (test_name == "reports")
        run_cases(case_names == "" ? "workload" : case_names, 1'b1, 1'b0);
      else
        run_cases(test_name, 1'b0, test_name == "workload");
      finish_run();
    end else if (directed_names.size() != named_runs) begin
      fail($sformatf("%s mixes directed runs and cases", test_name));
      finish_run();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("bus");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_bus();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_chip");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_chip();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_bus");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_bus();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_min");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_min();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("second_change");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_second_change();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_code");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_code();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_report");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_report();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("abort_count");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_abort_count();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("missed_count");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_missed_count();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("settle_mask");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_settle_mask();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("reset_settle");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_reset_settle();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("dropped_reports");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_dropped_reports();
      end_turn();
    end
  end

  initial begin
    int position;
    wait (run_selected);
    position = directed_position("missed_interrupt");
    if (position >= 0) begin
      wait (directed_turn == position);
      run_missed_interrupt();
      end_turn();
    end
  end

endmodule
