  localparam logic [31:0] IRQ_ON_DET = 32'h0000_0004;
  localparam logic [31:0] IRQ_ON_MISSED = 32'h0000_0010;
  localparam logic [31:0] IRQ_MISSED = 32'h0000_0010;
  localparam logic [31:0] IRQ_ALL = 32'h0000_001f;

  realtime irq_fall = 0;

  always @(negedge irq)
    irq_fall = $realtime;

  // hclk edge L of a unit queued by queue_aligned, after its queueing time
  realtime missed_load_delay = 0;
  int missed_tag = 4000;
  int missed_seq = 0;

  function automatic bit same_time(realtime a, realtime b);
    return a > b - 0.0005 && a < b + 0.0005;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // bus_ops back to back, the data phase of the first ending at the hclk edge first_end
  task automatic bus_run_ending(realtime first_end, string what);
    wait_until(first_end - 2.5 * hclk_period_ns);
    bus_run();
    check(same_time($realtime, first_end + real'(bus_ops.size() - 1) * hclk_period_ns),
          $sformatf("%s: transfers ended at %.3f ns, due at %.3f ns", what, $realtime,
                    first_end + real'(bus_ops.size() - 1) * hclk_period_ns));
  endtask

  task automatic timed_access(bit write, logic [11:0] addr, logic [31:0] wdata, realtime data_end, string what,
                              output logic [31:0] rdata);
    bus_ops.delete();
    bus_ops.push_back(bus_op(write, addr, wdata));
    bus_run_ending(data_end, what);
    rdata = bus_ops[0].rdata;
    check(bus_ops[0].done && !bus_ops[0].error, $sformatf("%s: access to %h gave ERROR", what, addr));
  endtask

  task automatic read_missed_state(string what, output logic [31:0] status, output int missed,
                                   output logic [31:0] irq_cfg);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, IRQ_STATUS_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_MISSED_ADDR));
    bus_ops.push_back(bus_op(1'b0, IRQ_CFG_ADDR));
    bus_run();
    status = bus_ops[0].rdata;
    missed = int'(bus_ops[1].rdata);
    irq_cfg = bus_ops[2].rdata;
    check(status[31:5] == 0, $sformatf("%s: IRQ_STATUS %h", what, status));
    check(irq === (status[4:0] != 0), $sformatf("%s: irq %b with IRQ_STATUS %h", what, irq, status));
  endtask

  task automatic expect_missed_state(logic [31:0] status_value, int missed_value, string what);
    logic [31:0] status;
    logic [31:0] irq_cfg;
    int missed;
    read_missed_state(what, status, missed, irq_cfg);
    check(status == status_value, $sformatf("%s: IRQ_STATUS %h, expected %h", what, status, status_value));
    check(missed == missed_value, $sformatf("%s: REP_MISSED %0d, expected %0d", what, missed, missed_value));
  endtask

  // a report left unread, so that the next one replaces it unseen
  task automatic queue_pending(string what);
    reg_write(IRQ_STATUS_ADDR, 32'hf);
    queue_unit(missed_tag);
    wait_unit_fed();
    wait_arrival_flag(what);
    missed_tag++;
    missed_seq++;
  endtask

  task automatic queue_event(output realtime queued, output realtime load_edge);
    irq_rise = 0;
    irq_fall = 0;
    queue_aligned(missed_tag, queued);
    load_edge = queued + missed_load_delay;
  endtask

  // waits until the report of the unit has arrived and its chips are out
  task automatic finish_event(realtime load_edge, string what);
    wait_until(load_edge + 4.0 * hclk_period_ns);
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    check_period_count(missed_tag, PERIOD_CHIPS, what);
    missed_tag++;
    missed_seq++;
  endtask

  task automatic run_missed_interrupt();
    logic [31:0] status;
    logic [31:0] irq_cfg;
    logic [31:0] data;
    logic [31:0] base_cfg;
    logic [31:0] written_cfg;
    int missed;
    int earlier;
    int first_missed;
    int first_every;
    int first_step;
    int last_step;
    int slot;
    int reset_step;
    int bus_reset_steps[5] = '{0, 1, 2, 3, 40};
    bit old_on;
    bit new_on;
    bit expected;
    realtime queued;
    realtime load_edge;
    realtime reset_fall;
    string what;

    phase_repeat = phase_repeat_edges();
    if (phase_repeat > PHASE_REPEAT_LIMIT) begin
      fail($sformatf("the clocks repeat their phase only every %0d chip_clk edges", phase_repeat));
      return;
    end
    unit_gap = REPORT_DELAY + 64;
    missed_seq = 0;
    base_cfg = IRQ_EVERY_REPORT;
    recover_irq_cfg = base_cfg;
    reset_both(10);
    write_config(CTRL_PASS, base_cfg);
    commit("pass-through configuration");

    // ON_MISSED field
    reg_expect(IRQ_CFG_ADDR, '1, base_cfg, "IRQ_CFG before ON_MISSED");
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
    reg_expect(IRQ_CFG_ADDR, '1, base_cfg | IRQ_ON_MISSED, "IRQ_CFG with ON_MISSED written 1");
    reg_write(IRQ_CFG_ADDR, base_cfg);
    reg_expect(IRQ_CFG_ADDR, '1, base_cfg, "IRQ_CFG with ON_MISSED written 0");
    reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
    expect_missed_state(0, 0, "before any report");

    // edge L from the rise of irq at L + 3, with no report pending
    what = "first report";
    queue_event(queued, load_edge);
    wait_unit_fed();
    for (int k = 0; k < unit_gap + 100 && irq_rise < queued; k++)
      @(chip_tick);
    check(irq_rise > queued, "irq did not rise with the first report");
    missed_load_delay = irq_rise - queued - 3.0 * hclk_period_ns;
    load_edge = queued + missed_load_delay;
    finish_event(load_edge, what);
    expect_missed_state(32'h8, 0, what);
    reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
    $display("missed interrupt: edge L %.1f ns after an aligned unit is queued", missed_load_delay);

    // replaced unseen with ON_MISSED 0: counted, no interrupt
    what = "report replaced unseen with ON_MISSED 0";
    queue_event(queued, load_edge);
    finish_event(load_edge, what);
    check(same_time(irq_rise, load_edge + 3.0 * hclk_period_ns),
          $sformatf("%s: irq rose %.1f ns after edge L", what, irq_rise - load_edge));
    expect_missed_state(32'h8, 1, what);
    reg_write(IRQ_STATUS_ADDR, IRQ_ALL);

    // with ON_MISSED 1, MISSED two cycles ahead of EVERY, seen in reads every cycle
    what = "report replaced unseen with ON_MISSED 1";
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
    queue_event(queued, load_edge);
    bus_ops.delete();
    for (int k = 0; k < 10; k++)
      bus_ops.push_back(bus_op(1'b0, IRQ_STATUS_ADDR));
    bus_run_ending(load_edge - 2.0 * hclk_period_ns, what);
    first_missed = -1;
    first_every = -1;
    foreach (bus_ops[k]) begin
      if (first_missed < 0 && bus_ops[k].rdata[4])
        first_missed = k;
      if (first_every < 0 && bus_ops[k].rdata[3])
        first_every = k;
      if (k > 0)
        check((bus_ops[k - 1].rdata & ~bus_ops[k].rdata) == 0,
              $sformatf("%s: IRQ_STATUS %h then %h", what, bus_ops[k - 1].rdata, bus_ops[k].rdata));
    end
    check(first_missed > 0 && first_every == first_missed + 2,
          $sformatf("%s: MISSED first read in poll %0d, EVERY in poll %0d", what, first_missed, first_every));
    check(same_time(irq_rise, load_edge + hclk_period_ns),
          $sformatf("%s: irq rose %.1f ns after edge L, expected at L + 1", what, irq_rise - load_edge));
    finish_event(load_edge, what);
    expect_missed_state(32'h18, 2, what);

    // irq stays high while either bit is set
    reg_write(IRQ_STATUS_ADDR, IRQ_MISSED);
    bus_cycles(1);
    expect_missed_state(32'h8, 2, "MISSED cleared, EVERY left");

    // a report read before the next one arrives is not missed
    what = "report read before the next one";
    reg_read(REP_SEQ_ADDR, data);
    check(int'(data[15:0]) == missed_seq, $sformatf("%s: REP_SEQ %0d, expected %0d", what, data[15:0], missed_seq));
    reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
    bus_cycles(1);
    check(irq == 1'b0, "irq high with IRQ_STATUS clear");
    queue_event(queued, load_edge);
    finish_event(load_edge, what);
    expect_missed_state(32'h8, 2, what);
    reg_write(IRQ_STATUS_ADDR, IRQ_ALL);

    // with DET and EVERY, each bit cleared alone
    what = "MISSED with DET and EVERY";
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_DET | IRQ_ON_MISSED);
    commit("interrupt on detections");
    queue_event(queued, load_edge);
    finish_event(load_edge, what);
    expect_missed_state(32'h1c, 3, what);
    reg_write(IRQ_STATUS_ADDR, 32'h8);
    expect_missed_state(32'h14, 3, {what, ", EVERY cleared"});
    reg_write(IRQ_STATUS_ADDR, 32'h0);
    expect_missed_state(32'h14, 3, {what, ", 0 written"});
    reg_write(IRQ_STATUS_ADDR, 32'h4);
    expect_missed_state(32'h10, 3, {what, ", DET cleared"});
    reg_write(IRQ_STATUS_ADDR, IRQ_MISSED);
    bus_cycles(1);
    expect_missed_state(32'h0, 3, {what, ", MISSED cleared"});
    queue_event(queued, load_edge);
    finish_event(load_edge, what);
    expect_missed_state(32'h1c, 4, what);
    reg_write(IRQ_STATUS_ADDR, IRQ_MISSED);
    expect_missed_state(32'h0c, 4, {what, ", MISSED cleared first"});
    reg_write(IRQ_STATUS_ADDR, 32'h0c);
    bus_cycles(1);
    expect_missed_state(32'h0, 4, {what, ", all cleared"});
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
    commit("interrupt on every report");

    // W1C of MISSED with its data phase ending at L + step, MISSED set before
    for (int step = -1; step <= 3; step++) begin
      what = $sformatf("MISSED cleared at L + %0d", step);
      read_missed_state(what, status, missed, irq_cfg);
      if (!status[4]) begin
        queue_event(queued, load_edge);
        finish_event(load_edge, {what, ", setting MISSED"});
        reg_write(IRQ_STATUS_ADDR, 32'hf);
        read_missed_state(what, status, missed, irq_cfg);
      end
      check(status == IRQ_MISSED, $sformatf("%s: IRQ_STATUS %h before", what, status));
      earlier = missed;
      queue_event(queued, load_edge);
      timed_access(1'b1, IRQ_STATUS_ADDR, IRQ_MISSED, load_edge + real'(step) * hclk_period_ns, what, data);
      finish_event(load_edge, what);
      expected = step <= 1;
      read_missed_state(what, status, missed, irq_cfg);
      check(status[4] == expected, $sformatf("%s: IRQ_STATUS %h, MISSED %0b expected", what, status, expected));
      check(missed == earlier + 1, $sformatf("%s: REP_MISSED %0d, was %0d", what, missed, earlier));
      if (step == 1)
        check(irq_fall == 0, $sformatf("%s: irq fell %.1f ns after edge L", what, irq_fall - load_edge));
      if (step <= 0 || step == 2) begin
        check(same_time(irq_fall, load_edge + real'(step) * hclk_period_ns),
              $sformatf("%s: irq fell %.1f ns after edge L", what, irq_fall - load_edge));
        check(same_time(irq_rise, load_edge + (step == 2 ? 3.0 : 1.0) * hclk_period_ns),
              $sformatf("%s: irq rose %.1f ns after edge L", what, irq_rise - load_edge));
      end
      reg_write(IRQ_STATUS_ADDR, 32'hf);
    end

    // IRQ_CFG written with its data phase ending at L + step, the event judged at L + 1
    for (int change = 0; change < 2; change++) begin
      old_on = change == 1;
      new_on = !old_on;
      for (int step = -1; step <= 2; step++) begin
        what = $sformatf("ON_MISSED %0b written %0b at L + %0d", old_on, new_on, step);
        reg_write(IRQ_CFG_ADDR, base_cfg | (old_on ? IRQ_ON_MISSED : 32'h0));
        reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
        read_missed_state(what, status, missed, irq_cfg);
        check(status == 0, $sformatf("%s: IRQ_STATUS %h before", what, status));
        earlier = missed;
        written_cfg = base_cfg | (new_on ? IRQ_ON_MISSED : 32'h0);
        queue_event(queued, load_edge);
        timed_access(1'b1, IRQ_CFG_ADDR, written_cfg, load_edge + real'(step) * hclk_period_ns, what, data);
        finish_event(load_edge, what);
        expected = step <= 0 ? new_on : old_on;
        read_missed_state(what, status, missed, irq_cfg);
        check(status == (expected ? 32'h18 : 32'h8), $sformatf("%s: IRQ_STATUS %h, MISSED %0b expected", what, status,
                                                               expected));
        check(missed == earlier + 1, $sformatf("%s: REP_MISSED %0d, was %0d", what, missed, earlier));
        check(irq_cfg == written_cfg, $sformatf("%s: IRQ_CFG %h", what, irq_cfg));
        if (expected)
          check(same_time(irq_rise, load_edge + hclk_period_ns),
                $sformatf("%s: irq rose %.1f ns after edge L", what, irq_rise - load_edge));
      end
    end
    check(status[4] && !irq_cfg[4], "ON_MISSED written 0 after the event did not keep MISSED");

    // REP_SEQ read with its data phase ending at L + step. One whose address
    // phase is the cycle from L to L + 1 still takes the pending report. Until
    // L + 3 the new report need not be pending yet, so a read can also return
    // the front report again.
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
    for (int step = -1; step <= 5; step++) begin
      what = $sformatf("REP_SEQ read at L + %0d", step);
      queue_pending(what);
      reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
      read_missed_state(what, status, missed, irq_cfg);
      earlier = missed;
      queue_event(queued, load_edge);
      timed_access(1'b0, REP_SEQ_ADDR, '0, load_edge + real'(step) * hclk_period_ns, what, data);
      finish_event(load_edge, what);
      expected = step >= 3;
      if (step <= 2)
        check(int'(data[15:0]) == missed_seq - 1, $sformatf("%s: REP_SEQ %0d, pending report %0d expected", what,
                                                            data[15:0], missed_seq - 1));
      else if (step <= 4)
        check(int'(data[15:0]) == missed_seq - 2 || int'(data[15:0]) == missed_seq,
              $sformatf("%s: REP_SEQ %0d, front report %0d or new report %0d expected", what, data[15:0],
                        missed_seq - 2, missed_seq));
      else
        check(int'(data[15:0]) == missed_seq, $sformatf("%s: REP_SEQ %0d, new report %0d expected", what, data[15:0],
                                                        missed_seq));
      read_missed_state(what, status, missed, irq_cfg);
      check(missed == earlier + int'(expected), $sformatf("%s: REP_MISSED %0d, was %0d", what, missed, earlier));
      check(status[4] == expected, $sformatf("%s: IRQ_STATUS %h, MISSED %0b expected", what, status, expected));
      reg_expect(REP_SEQ_ADDR, 32'hffff, missed_seq, {what, ", newest report"});
      $display("%s: REP_SEQ %0d with pending report %0d, REP_MISSED %0d, IRQ_STATUS %h", what, data[15:0],
               missed_seq - 1, missed, status);
    end

    // hrst_n from L to long after the event, ON_MISSED and MISSED cleared
    foreach (bus_reset_steps[pick]) begin
      reset_step = bus_reset_steps[pick];
      what = $sformatf("hrst_n %0d hclk cycles after L", reset_step);
      reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
      queue_pending(what);
      reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
      queue_event(queued, load_edge);
      wait_until(load_edge + real'(reset_step) * hclk_period_ns
                 + real'(random_range(500, int'(hclk_period_ns * 1000.0) - 500)) / 1000.0);
      pulse_reset(BUS_RESET, what);
      if (reset_step >= 2)
        check(same_time(irq_rise, load_edge + hclk_period_ns),
              $sformatf("%s: irq rose %.1f ns after edge L, expected at L + 1", what, irq_rise - load_edge));
      read_missed_state(what, status, missed, irq_cfg);
      check(status == 0 && missed == 0 && irq_cfg == 0,
            $sformatf("%s: IRQ_STATUS %h, REP_MISSED %0d, IRQ_CFG %h", what, status, missed, irq_cfg));
      recover(BUS_RESET, what);
      wait_released(2 * PERIOD_CHIPS + LATENCY);
      check_period_count(missed_tag, PERIOD_CHIPS, what);
      missed_tag++;
      missed_seq++;
      reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
    end

    // ON_MISSED left at its reset value: counted, no interrupt
    what = "report replaced unseen after hrst_n";
    queue_pending(what);
    queue_event(queued, load_edge);
    finish_event(load_edge, what);
    expect_missed_state(32'h8, 1, what);

    // chip_rst_n from two hclk cycles before L to four after, over a pending report
    reg_write(IRQ_CFG_ADDR, base_cfg | IRQ_ON_MISSED);
    first_step = -cycles_up(2.0 * hclk_period_ns, chip_period_ns);
    last_step = cycles_up(4.0 * hclk_period_ns, chip_period_ns);
    for (int step = first_step; step <= last_step; step++) begin
      what = $sformatf("chip_rst_n %0d chip_clk cycles from L over a pending report", step);
      queue_pending(what);
      reg_write(IRQ_STATUS_ADDR, IRQ_ALL);
      read_missed_state(what, status, missed, irq_cfg);
      earlier = missed;
      queue_event(queued, load_edge);
      wait_until(load_edge + real'(step) * chip_period_ns
                 + real'(random_range(300, int'(chip_period_ns * 1000.0) - 300)) / 1000.0);
      pulse_reset(CHIP_RESET, what);
      reset_fall = chip_reset_fall;
      slot = int'($floor((reset_fall - load_edge) / hclk_period_ns));
      recover(CHIP_RESET, what);
      read_missed_state(what, status, missed, irq_cfg);
      expected = slot >= 0;
      check(missed == earlier + int'(expected), $sformatf("%s: reset in hclk cycle %0d after L, REP_MISSED %0d, was %0d",
                                                         what, slot, missed, earlier));
      check(status[4] == expected, $sformatf("%s: reset in hclk cycle %0d after L, IRQ_STATUS %h", what, slot, status));
      check(irq_cfg == (base_cfg | IRQ_ON_MISSED), $sformatf("%s: IRQ_CFG %h", what, irq_cfg));
      $display("%s: hclk cycle %0d after L (%.1f ns), REP_MISSED %0d, IRQ_STATUS %h", what, slot, reset_fall - load_edge,
               missed, status);
      missed_tag++;
      missed_seq = 0;
    end
    recover_irq_cfg = '0;
  endtask
