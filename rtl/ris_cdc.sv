module ris_cdc (
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 hrst_port_n,
  input  logic                 chip_clk,
  input  logic                 chip_rst_n,
  input  logic                 chip_rst_port_n,
  input  logic                 test_mode,

  input  logic                 config_go,
  input  logic                 settle_go,
  input  ris_pkg::ris_config_t bus_config,
  output logic                 config_busy,
  input  logic                 code_req_h,
  input  logic                 code_write_h,
  input  logic [9:0]           code_addr_h,
  input  logic [7:0]           code_wdata_h,
  output logic                 code_done_h,
  output logic                 code_error_h,
  output logic [7:0]           code_rdata_h,
  output logic                 chip_ready_h,
  output logic                 configured_h,
  output logic [1:0]           set_busy_h,
  output logic                 chip_set_h,
  output logic                 settling_h,
  output logic                 report_new_h,
  output ris_pkg::ris_report_t report_h,

  output ris_pkg::ris_config_t chip_config,
  output logic                 configured,
  output logic                 restart_take,
  input  logic                 settling,
  output logic                 code_req,
  output logic                 code_write,
  output logic [9:0]           code_addr,
  output logic [7:0]           code_wdata,
  input  logic                 code_ack,
  input  logic [7:0]           code_rdata,
  input  logic [1:0]           set_busy,
  input  logic                 report_valid,
  input  ris_pkg::ris_report_t report,
  output logic                 report_busy
);

  logic chip_reset_h_n;
  logic bus_reset_c_n;
  logic link_rst_h_n;
  logic link_rst_c_n;

  // reset bridges
  // These take the reset ports ahead of the root buffers, and everything
  // else here takes the buffered resets.
  ris_reset_sync u_chip_reset_sync (
    .clk      (hclk),
    .rst_n    (chip_rst_port_n),
    .test_mode(test_mode),
    .rst_out_n(chip_reset_h_n)
  );

  ris_reset_sync u_bus_reset_sync (
    .clk      (chip_clk),
    .rst_n    (hrst_port_n),
    .test_mode(test_mode),
    .rst_out_n(bus_reset_c_n)
  );

  // The sending toggles are cleared by either reset, so that no toggle left
  // over from one side is taken as a new request by the other. Most
  // receiving synchronizers are reset by their own domain only, see below.
  assign link_rst_h_n = hrst_n & chip_reset_h_n;
  assign link_rst_c_n = chip_rst_n & bus_reset_c_n;

  assign chip_ready_h = chip_reset_h_n;

  // ready samples
  // One edge behind the reset synchronizer, so each falls before a toggle
  // that the other reset clears can pass a ris_sync.
  logic chip_ready_q;
  logic bus_ready_c;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      chip_ready_q <= 1'b0;
    end else begin
      chip_ready_q <= chip_ready_h;
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bus_ready_c <= 1'b0;
    end else begin
      bus_ready_c <= bus_reset_c_n;
    end
  end

  // The bus side starts a configuration transfer only once the chip side
  // takes requests again, because after hrst_n bus_ready_c rises up to four
  // chip_clk edges after the release and would drop an earlier request.
  logic bus_ready_h;

  ris_sync u_bus_ready_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (bus_ready_c),
    .q    (bus_ready_h)
  );

  // configuration, bus side
  logic                 config_resend;
  logic                 config_pending;
  logic                 config_req;
  logic                 config_ack_h;
  logic                 config_in_flight;
  logic                 config_start;
  ris_pkg::ris_config_t config_held;
  logic                 settle_pending;
  logic                 settle_held;
  logic                 held_clk;

  assign config_in_flight = config_req ^ config_ack_h;
  assign config_start = (config_pending | config_go) & chip_ready_h & bus_ready_h & ~config_in_flight;
  assign config_busy = config_resend | config_pending | config_in_flight;

  // The resend after hrst_n becomes pending only on the first edge after
  // it, because a transfer started during hrst_n would change config_held
  // while the chip side may still be taking it. Pending is held while the
  // chip side is in reset, which gives the resend after chip_rst_n.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      config_resend  <= 1'b1;
      config_pending <= 1'b0;
      settle_pending <= 1'b0;
    end else begin
      config_resend  <= 1'b0;
      config_pending <= (config_resend | config_pending | config_go | ~chip_ready_h) & ~config_start;
      settle_pending <= (settle_pending | settle_go) & ~config_start;
    end
  end

  // A settle request waits for the next transfer and is held with its
  // configuration, so the chip side takes both or neither.
  ris_clock_gate u_held_gate (
    .clk        (hclk),
    .enable     (config_start),
    .test_enable(test_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    config_held <= bus_config;
    settle_held <= settle_pending | settle_go;
  end

  always_ff @(posedge hclk or negedge link_rst_h_n) begin
    if (!link_rst_h_n) begin
      config_req <= 1'b0;
    end else if (config_start) begin
      config_req <= ~config_req;
    end
  end

  // configuration, chip side
  logic config_req_c;
  logic config_seen;
  logic config_arrive;
  logic config_taken;
  logic config_taken_delay;
  logic config_ack;
  logic config_clk;

  // kept through hrst_n, as the code request below
  ris_sync u_config_req_sync (
    .clk  (chip_clk),
    .rst_n(chip_rst_n),
    .d    (config_req),
    .q    (config_req_c)
  );

  assign config_arrive = (config_req_c ^ config_seen) & bus_ready_c;
  assign restart_take  = config_arrive & settle_held;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      config_seen <= 1'b0;
    end else begin
      config_seen <= config_req_c;
    end
  end

  // The acknowledge leaves two cycles after the arrival, with the set_busy
  // sample that already holds a period started just before it.
  always_ff @(posedge chip_clk or negedge link_rst_c_n) begin
    if (!link_rst_c_n) begin
      config_taken       <= 1'b0;
      config_taken_delay <= 1'b0;
      config_ack         <= 1'b0;
    end else begin
      if (config_arrive) begin
        config_taken <= ~config_taken;
      end
      config_taken_delay <= config_taken;
      config_ack         <= config_taken_delay;
    end
  end

  ris_clock_gate u_config_gate (
    .clk        (chip_clk),
    .enable     (config_arrive),
    .test_enable(test_mode),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      chip_config <= ris_pkg::CONFIG_RESET;
      configured  <= 1'b0;
    end else begin
      chip_config <= config_held;
      configured  <= 1'b1;
    end
  end

  // config_ack_h is one hclk stage behind the synchronizer, so BUSY
  // never clears before STATUS.SET_BUSY has taken the same sample.
  logic config_ack_sync_h;

  ris_sync u_config_ack_sync (
    .clk  (hclk),
    .rst_n(link_rst_h_n),
    .d    (config_ack),
    .q    (config_ack_sync_h)
  );

  always_ff @(posedge hclk or negedge link_rst_h_n) begin
    if (!link_rst_h_n) begin
      config_ack_h <= 1'b0;
    end else begin
      config_ack_h <= config_ack_sync_h;
    end
  end

  // set the chip side holds, taken with its acknowledge
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      chip_set_h <= ris_pkg::CONFIG_RESET.active_set;
    end else if (config_ack_sync_h != config_ack_h) begin
      chip_set_h <= config_held.active_set;
    end
  end

  // code access, bus side
  logic       code_busy;
  logic       code_open;
  logic       code_start;
  logic       code_req_toggle;
  logic       code_ack_h;
  logic       code_ack_seen;
  logic       code_finish;
  logic       code_write_held;
  logic [9:0] code_addr_held;
  logic [7:0] code_wdata_held;
  logic [7:0] code_rdata_held;

  assign code_start = code_req_h & chip_ready_h & ~code_busy;
  assign code_open = code_busy & ~code_done_h & ~code_error_h;
  assign code_finish = code_open & (code_ack_h ^ code_ack_seen);

  // The busy flag and the acknowledge side are kept through chip_rst_n, so
  // that only chip_ready_h changes between edges. A waiting access ends with
  // code_error_h one or two edges later, before the acknowledge that the
  // cleared toggle fakes can arrive.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      code_busy    <= 1'b0;
      code_done_h  <= 1'b0;
      code_error_h <= 1'b0;
      code_rdata_h <= 8'd0;
    end else begin
      code_busy    <= code_req_h | code_open;
      code_done_h  <= code_finish;
      code_error_h <= (code_req_h | code_open) & ~chip_ready_h;
      if (code_finish) begin
        code_rdata_h <= code_rdata_held;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (code_start) begin
      code_write_held <= code_write_h;
      code_addr_held  <= code_addr_h;
      code_wdata_held <= code_wdata_h;
    end
  end

  always_ff @(posedge hclk or negedge link_rst_h_n) begin
    if (!link_rst_h_n) begin
      code_req_toggle <= 1'b0;
    end else if (code_start) begin
      code_req_toggle <= ~code_req_toggle;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      code_ack_seen <= 1'b0;
    end else begin
      code_ack_seen <= code_ack_h;
    end
  end

  // code access, chip side
  logic code_req_c;
  logic code_req_seen;
  logic code_arrive;
  logic code_wait;
  logic code_ack_toggle;

  // The request side is kept through hrst_n, so that code_req and the code
  // bank's request registers change only on chip_clk edges. The toggle that
  // hrst_n clears arrives when bus_ready_c is already low.
  ris_sync u_code_req_sync (
    .clk  (chip_clk),
    .rst_n(chip_rst_n),
    .d    (code_req_toggle),
    .q    (code_req_c)
  );

  assign code_arrive = (code_req_c ^ code_req_seen) & bus_ready_c;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      code_req_seen <= 1'b0;
      code_req      <= 1'b0;
    end else begin
      code_req_seen <= code_req_c;
      code_req      <= code_arrive;
    end
  end

  // An acknowledge that arrives after a reset has cleared code_wait belongs
  // to an abandoned access and is ignored.
  always_ff @(posedge chip_clk or negedge link_rst_c_n) begin
    if (!link_rst_c_n) begin
      code_wait       <= 1'b0;
      code_ack_toggle <= 1'b0;
    end else begin
      if (code_arrive) begin
        code_wait <= 1'b1;
      end else if (code_ack) begin
        code_wait <= 1'b0;
      end
      if (code_ack && code_wait) begin
        code_ack_toggle <= ~code_ack_toggle;
      end
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      code_write <= 1'b0;
      code_addr  <= 10'd0;
      code_wdata <= 8'd0;
    end else if (code_arrive) begin
      code_write <= code_write_held;
      code_addr  <= code_addr_held;
      code_wdata <= code_wdata_held;
    end
  end

  always_ff @(posedge chip_clk) begin
    if (code_ack && code_wait) begin
      code_rdata_held <= code_rdata;
    end
  end

  ris_sync u_code_ack_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (code_ack_toggle),
    .q    (code_ack_h)
  );

  // report, chip side
  logic report_req;
  logic report_ack_c;
  logic report_req_h;
  logic report_seen;

  assign report_busy = report_req ^ report_ack_c;

  // hrst_n clears the request on a chip_clk edge, because the detector
  // latches reports under report_busy.
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      report_req <= 1'b0;
    end else if (!bus_ready_c) begin
      report_req <= 1'b0;
    end else if (report_valid && !report_busy) begin
      report_req <= ~report_req;
    end
  end

  ris_sync u_report_ack_sync (
    .clk  (chip_clk),
    .rst_n(chip_rst_n),
    .d    (report_seen),
    .q    (report_ack_c)
  );

  // report, bus side
  // The correlator holds the report until report_busy falls, so it is read
  // here directly and copied by the register file under report_new_h.
  // Kept through chip_rst_n. The toggle that chip_rst_n clears arrives when
  // chip_ready_q is already low.
  ris_sync u_report_req_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (report_req),
    .q    (report_req_h)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      report_seen <= 1'b0;
    end else begin
      report_seen <= report_req_h;
    end
  end

  assign report_new_h = (report_req_h ^ report_seen) & chip_ready_q;
  assign report_h = report;

  // status levels
  // These follow the chip side only, so hrst_n alone does not hide a set
  // that the correlators still read.
  logic [1:0] set_busy_chip;
  logic       settling_chip;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      set_busy_chip <= 2'b00;
      settling_chip <= 1'b0;
    end else begin
      set_busy_chip <= set_busy;
      settling_chip <= settling;
    end
  end

  ris_sync u_set_busy0_sync (
    .clk  (hclk),
    .rst_n(chip_reset_h_n),
    .d    (set_busy_chip[0]),
    .q    (set_busy_h[0])
  );

  ris_sync u_set_busy1_sync (
    .clk  (hclk),
    .rst_n(chip_reset_h_n),
    .d    (set_busy_chip[1]),
    .q    (set_busy_h[1])
  );

  ris_sync u_configured_sync (
    .clk  (hclk),
    .rst_n(chip_reset_h_n),
    .d    (configured),
    .q    (configured_h)
  );

  ris_sync u_settling_sync (
    .clk  (hclk),
    .rst_n(chip_reset_h_n),
    .d    (settling_chip),
    .q    (settling_h)
  );

  // held data
  /* verilator lint_off SYNCASYNCNET */
  config_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
    $past(config_in_flight) && config_in_flight |-> $stable(config_held));
  settle_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
    $past(config_in_flight) && config_in_flight |-> $stable(settle_held));
  code_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
    $past(code_busy) && code_busy |-> $stable({code_write_held, code_addr_held, code_wdata_held}));
  report_held_stable: assert property (@(posedge chip_clk) disable iff (!link_rst_c_n)
    $past(report_busy) && report_busy |-> $stable(report));

  // code window
  code_outside_commit: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
    code_start |-> !config_busy);

  // settle request
  settle_with_go: assert property (@(posedge hclk) disable iff (!hrst_n)
    settle_go |-> config_go);
  /* verilator lint_on SYNCASYNCNET */

endmodule
