  localparam logic [31:0] CTRL_RESET = 32'h0000_ff0f;
  localparam logic [31:0] CTRL_PASS = 32'h0000_ff00;

  // read-write registers: field mask and reset value
  localparam int RW_COUNT = 6;
  localparam logic [11:0] RW_ADDR[RW_COUNT] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
  localparam logic [31:0] RW_MASK[RW_COUNT] = '{32'h0000_ff1f, 32'h0000_7fff, 32'h0000_00ff, 32'h001f_ffff,
                                                 32'h0000_0f1f, 32'h00ff_ff17};
  localparam logic [31:0] RW_RESET[RW_COUNT] = '{32'h0000_ff0f, 32'h0000_1000, 32'h0000_0068, 32'h0000_0100,
                                                  32'h0000_0414, 32'h0000_0000};

  logic [31:0] expected_rw[RW_COUNT];

  function automatic logic [31:0] stored_value(int index, logic [31:0] data);
    logic [31:0] value;
    value = data & RW_MASK[index];
    if (RW_ADDR[index] == FLOOR_MIN_ADDR && value < 16)
      value = 16;
    if (RW_ADDR[index] == ADAPT_ADDR && value[11:8] == 0)
      value[11:8] = 4'd1;
    return value;
  endfunction

  task automatic check_rw_registers(string what);
    for (int k = 0; k < RW_COUNT; k++)
      reg_expect(RW_ADDR[k], RW_MASK[k], expected_rw[k], what);
  endtask

  task automatic check_reset_values(string what);
    for (int k = 0; k < RW_COUNT; k++)
      expected_rw[k] = RW_RESET[k];
    reg_expect(ID_ADDR, '1, ID_VALUE, what);
    check_rw_registers(what);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, '0, what);
    reg_expect(REP_MISSED_ADDR, 32'h0000_ffff, '0, what);
  endtask

  task automatic check_report_clear(string what);
    for (int k = 0; k < REPORT_WORDS; k++)
      reg_expect(REP_SEQ_ADDR + 12'(4 * k), '1, '0, what);
  endtask

  task automatic write_config(logic [31:0] ctrl, logic [31:0] irq_cfg);
    reg_write(CHIP_THR_ADDR, 32'h0000_2345);
    reg_write(RATIO_ADDR, 32'h0000_0055);
    reg_write(FLOOR_MIN_ADDR, 32'h0000_1234);
    reg_write(ADAPT_ADDR, 32'h0000_0307);
    reg_write(IRQ_CFG_ADDR, irq_cfg);
    reg_write(CTRL_ADDR, ctrl);
  endtask

  task automatic code_access(bit write, int address, logic [7:0] value, output logic [7:0] data, output bit error);
    logic [31:0] word;
    bus_access(write, CODE_ADDR + 12'(4 * address), {24'(random32()), value}, word, error);
    data = word[7:0];
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (tries < limit) begin
      reg_read(STATUS_ADDR, status);
      if (status[bit_index] == value)
        break;
      bus_cycles(8);
      tries++;
    end
    check(status[bit_index] == value, $sformatf("%s: STATUS %h, bit %0d not %0b", what, status, bit_index, value));
  endtask

  task automatic wait_new_report(int after, int limit, output int seq);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while (tries < limit) begin
      reg_read(REP_SEQ_ADDR, data);
      if (int'(data[15:0]) > after)
        break;
      wait_ns(200.0);
      tries++;
    end
    seq = int'(data[15:0]);
    check(seq > after, $sformatf("no report after %0d", after));
  endtask

  // continuous periods of random chips
  bit     feeder_on = 1'b0;
  bit     feeder_muted = 1'b0;
  int     feeder_mode = EXACT;
  int     feeder_tag = 0;
  int     feeder_modes[int];
  longint feeder_start[int];

  task automatic feeder();
    while (feeder_on) begin
      if (stream.size() == 0 && !chip_hold) begin
        feeder_modes[feeder_tag] = feeder_mode;
        feeder_start[feeder_tag] = edge_count + 2;
        queue_period(feeder_mode, feeder_tag, 1'b1, PERIOD_CHIPS, 1'b1, feeder_muted);
        feeder_tag++;
      end
      @(chip_tick);
    end
  endtask

  task automatic start_feeder(int mode);
    feeder_mode = mode;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
  endtask

  // waits until chip of the newest fed period is in the ingress register
  task automatic wait_fed_chip(int chip);
    int tag;
    tag = feeder_tag - 1;
    while (tag < 0 || edge_count < feeder_start[tag] + chip) begin
      @(chip_tick);
      tag = feeder_tag - 1;
    end
  endtask

  task automatic wait_periods(int count);
    int target;
    target = feeder_tag + count;
    while (feeder_tag < target)
      @(chip_tick);
  endtask

  function automatic void check_fed_periods(int first, int last, string what);
    for (int tag = first; tag <= last; tag++) begin
      check_period_count(tag, PERIOD_CHIPS, what);
      if (feeder_modes[tag] == CHANGED)
        check(changed_chips.exists(tag), $sformatf("%s: period %0d left unchanged under the reset configuration", what,
                                                   tag));
    end
  endfunction

  task automatic run_bus();
    logic [31:0] data;
    logic [7:0] byte_data;
    logic [7:0] written[int];
    logic [11:0] unmapped[$];
    bit error;
    int seq;
    int address;
    int first;
    int tag;
    longint boundary;
    bit blanking;
    int landed[int];
    bit blanked_before[int];
    int passed;
    int blanked;
    string outcome;

    // reset values while chip_rst_n holds the chip side, first transfer in the first cycle
    chip_reset_assert();
    bus_reset_assert();
    bus_cycles(5);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_1357));
    bus_ops.push_back(bus_op(1'b0, CHIP_THR_ADDR));
    bus_ops.push_back(bus_op(1'b0, ID_ADDR));
    bus_reset_release(1'b1);
    check(bus_ops[0].done && !bus_ops[0].error, "write in the first cycle after hrst_n not completed OKAY");
    check(bus_ops[1].rdata[14:0] == 15'h1357, $sformatf("write in the first cycle after hrst_n not taken: CHIP_THR %h",
                                                        bus_ops[1].rdata));
    check(bus_ops[2].rdata == ID_VALUE, $sformatf("ID reads %h", bus_ops[2].rdata));
    reg_write(CHIP_THR_ADDR, 32'h0000_1000);
    check_reset_values("reset value");
    check_report_clear("report at reset");
    reg_expect(STATUS_ADDR, 32'h7, '0, "STATUS while chip_rst_n holds the chip side");
    reg_expect(COMMIT_ADDR, 32'h2, '0, "CONFIGURED while chip_rst_n holds the chip side");
    check(irq == 1'b0, "irq high after reset");
    code_access(1'b0, 3, 8'h00, byte_data, error);
    check(error, "code read during chip_rst_n completed OKAY");
    code_access(1'b1, 3, 8'h5a, byte_data, error);
    check(error, "code write during chip_rst_n completed OKAY");

    // chip side out of reset
    chip_reset_release();
    wait_status(0, 1'b1, 100, "CHIP_READY after chip_rst_n");
    wait_configured(500, "after chip_rst_n");
    code_access(1'b0, 3, 8'h00, byte_data, error);
    check(!error, "code read after CHIP_READY gave ERROR");

    // read-write registers and their fields
    for (int k = 0; k < RW_COUNT; k++)
      expected_rw[k] = RW_RESET[k];
    for (int k = 0; k < RW_COUNT; k++) begin
      reg_write(RW_ADDR[k], '1);
      expected_rw[k] = stored_value(k, '1);
      check_rw_registers("all ones");
      reg_write(RW_ADDR[k], '0);
      expected_rw[k] = stored_value(k, '0);
      check_rw_registers("all zeros");
      repeat (3) begin
        data = random32();
        reg_write(RW_ADDR[k], data);
        expected_rw[k] = stored_value(k, data);
        check_rw_registers("random value");
      end
    end
    reg_write(FLOOR_MIN_ADDR, 32'd15);
    reg_expect(FLOOR_MIN_ADDR, '1, 32'd16, "FLOOR_MIN below 16");
    reg_write(FLOOR_MIN_ADDR, 32'd17);
    reg_expect(FLOOR_MIN_ADDR, '1, 32'd17, "FLOOR_MIN above 16");
    reg_write(ADAPT_ADDR, 32'h0000_0005);
    reg_expect(ADAPT_ADDR, 32'h0000_0f1f, 32'h0000_0105, "MISS_LIMIT of 0");

    // read-only registers ignore writes
    reg_write(ID_ADDR, random32());
    reg_expect(ID_ADDR, '1, ID_VALUE, "ID after a write");
    reg_write(REP_MISSED_ADDR, '1);
    reg_expect(REP_MISSED_ADDR, 32'h0000_ffff, '0, "REP_MISSED after a write");
    reg_read(STATUS_ADDR, data);
    reg_write(STATUS_ADDR, ~data);
    reg_expect(STATUS_ADDR, 32'h0000_0007, data, "STATUS after a write");
    for (int k = 0; k < REPORT_WORDS; k++)
      reg_write(REP_SEQ_ADDR + 12'(4 * k), random32());
    check_report_clear("report after writes");
    reg_write(IRQ_STATUS_ADDR, '1);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, '0, "IRQ_STATUS after clearing nothing");

    // back-to-back transfers, sizes, and cycles that are no transfer
    for (int k = 0; k < RW_COUNT; k++)
      expected_rw[k] = RW_RESET[k];
    bus_ops.delete();
    for (int k = 0; k < RW_COUNT; k++)
      bus_ops.push_back(bus_op(1'b1, RW_ADDR[k], RW_RESET[k]));
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_0abc));
    bus_ops.push_back(bus_op(1'b0, CHIP_THR_ADDR));
    bus_ops.push_back(bus_op(1'b1, RATIO_ADDR, 32'h0000_0077));
    bus_ops.push_back(bus_op(1'b0, RATIO_ADDR));
    bus_ops.push_back(bus_op(1'b0, ID_ADDR));
    bus_run();
    check(bus_ops[7].rdata[14:0] == 15'h0abc, $sformatf("read right after a write: CHIP_THR %h", bus_ops[7].rdata));
    check(bus_ops[9].rdata[7:0] == 8'h77, $sformatf("read right after a write: RATIO %h", bus_ops[9].rdata));
    check(bus_ops[10].rdata == ID_VALUE, $sformatf("ID in a burst reads %h", bus_ops[10].rdata));
    expected_rw[1] = 32'h0000_0abc;
    expected_rw[2] = 32'h0000_0077;

    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_4321));
    bus_ops[0].size = 3'b000;
    bus_ops.push_back(bus_op(1'b0, CHIP_THR_ADDR));
    bus_ops[1].size = 3'b001;
    bus_run();
    check(bus_ops[1].rdata[14:0] == 15'h4321, $sformatf("byte write did not write the word: CHIP_THR %h",
                                                        bus_ops[1].rdata));
    expected_rw[1] = 32'h0000_4321;

    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_0111));
    bus_ops[0].trans = 2'b00;
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_0222));
    bus_ops[1].trans = 2'b01;
    bus_ops.push_back(bus_op(1'b1, CHIP_THR_ADDR, 32'h0000_0333));
    bus_ops[2].select = 1'b0;
    bus_ops.push_back(bus_op(1'b0, ID_ADDR));
    bus_run();
    check_rw_registers("after IDLE, BUSY and unselected cycles");

    // a transfer shown while hready is low and then withdrawn is never taken
    @(posedge hclk);
    hready_stall_drive <= 1'b1;
    drive_address(bus_op(1'b1, RATIO_ADDR));
    repeat (3) @(posedge hclk);
    drive_idle();
    hready_stall_drive <= 1'b0;
    ahb_hwdata_drive <= 32'h0000_0099;
    @(posedge hclk);
    ahb_hwdata_drive <= '0;
    check_rw_registers("after a transfer withdrawn while hready was low");

    // unmapped addresses read zero and ignore writes
    bus_ops.delete();
    for (int a = 12'h02c; a < 12'h100; a += 4)
      bus_ops.push_back(bus_op(1'b0, 12'(a)));
    for (int a = 12'h150; a < 12'h800; a += 4)
      bus_ops.push_back(bus_op(1'b0, 12'(a)));
    bus_run();
    foreach (bus_ops[k])
      check(!bus_ops[k].error && bus_ops[k].rdata == 0, $sformatf("unmapped %h reads %h (error %0b)", bus_ops[k].addr,
                                                                  bus_ops[k].rdata, bus_ops[k].error));
    bus_ops.delete();
    for (int k = 0; k < 48; k++) begin
      address = random32() % 2 == 0 ? random_range(12'h02c / 4, 12'h0fc / 4) : random_range(12'h150 / 4, 12'h7fc / 4);
      unmapped.push_back(12'(4 * address));
      bus_ops.push_back(bus_op(1'b1, 12'(4 * address), random32()));
    end
    bus_run();
    foreach (bus_ops[k])
      check(!bus_ops[k].error, $sformatf("write to unmapped %h gave ERROR", bus_ops[k].addr));
    check_rw_registers("after writes to unmapped addresses");
    foreach (unmapped[k])
      reg_expect(unmapped[k], '1, '0, "unmapped after a write");
    reg_expect(ID_ADDR, '1, ID_VALUE, "ID after writes to unmapped addresses");

    // code window round trip, the shadow set is set 1
    bus_ops.delete();
    for (int k = 0; k < 40; k++) begin
      address = k < 2 ? k * 511 : random_range(0, 511);
      written[address] = 8'(random32());
      bus_ops.push_back(bus_op(1'b1, CODE_ADDR + 12'(4 * address), {24'(random32()), written[address]}));
    end
    bus_ops.push_back(bus_op(1'b0, ID_ADDR));
    bus_run();
    foreach (bus_ops[k])
      check(!bus_ops[k].error, $sformatf("code write to %h gave ERROR", bus_ops[k].addr));
    check(bus_ops[40].rdata == ID_VALUE, "register read behind code writes");
    bus_ops.delete();
    foreach (written[a]) begin
      bus_ops.push_back(bus_op(1'b0, CODE_ADDR + 12'(4 * a)));
      bus_ops.push_back(bus_op(1'b0, CHIP_THR_ADDR));
    end
    bus_run();
    foreach (written[a]) begin
      for (int k = 0; k < bus_ops.size(); k += 2)
        if (bus_ops[k].addr == CODE_ADDR + 12'(4 * a))
          check(!bus_ops[k].error && bus_ops[k].rdata[7:0] == written[a],
                $sformatf("code word %0d reads %h, written %h", a, bus_ops[k].rdata, written[a]));
    end
    for (int k = 1; k < bus_ops.size(); k += 2)
      check(bus_ops[k].rdata[14:0] == expected_rw[1][14:0], "register read between code reads");

    // commit: BUSY at once, then CONFIGURED
    write_config(CTRL_PASS, 32'h0000_0000);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
    bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
    bus_run();
    check(bus_ops[1].rdata[0] == 1'b1, $sformatf("COMMIT reads %h right after GO, BUSY expected", bus_ops[1].rdata));
    wait_configured(500, "commit");
    reg_write(COMMIT_ADDR, 32'h0);
    reg_expect(COMMIT_ADDR, 32'h3, 32'h2, "COMMIT after a write of 0");

    // traffic under the committed pass-through configuration
    start_feeder(EXACT);
    wait_new_report(0, 200, seq);
    reg_expect(REP_DETECT_ADDR, 32'h03ff_0000, '0, "masked chips with blanking off");
    reg_expect(REP_COUNT_ADDR, 32'h0000_ffff, '0, "aborted periods");
    reg_expect(IRQ_STATUS_ADDR, '1, '0, "IRQ_STATUS with no event enabled");
    check(irq == 1'b0, "irq with no event enabled");

    // a second commit while the first is in flight sends the newest values
    feeder_mode = TIMING_ONLY;
    wait_fed_chip(40);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, CTRL_ADDR, CTRL_RESET));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
    bus_ops.push_back(bus_op(1'b1, CTRL_ADDR, CTRL_PASS));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
    bus_run();
    wait_configured(500, "second commit in flight");
    feeder_mode = EXACT;

    // a code access to a busy shadow set ends with ERROR and changes nothing
    code_access(1'b1, 5, 8'h3c, byte_data, error);
    check(!error, "code write to the idle shadow set 1 gave ERROR");
    reg_write(CTRL_ADDR, CTRL_PASS | 32'h10);
    commit("swap to set 1");
    wait_status(1, 1'b0, 400, "set 0 free after the swap to set 1");
    code_access(1'b1, 5, 8'h96, byte_data, error);
    check(!error, "code write to the idle shadow set 0 gave ERROR");
    code_access(1'b0, 5, 8'h00, byte_data, error);
    check(!error && byte_data == 8'h96, $sformatf("set 0 word 5 reads %h, written 96", byte_data));
    wait_fed_chip(100);
    reg_write(CTRL_ADDR, CTRL_PASS);
    commit("swap back to set 0");
    reg_expect(STATUS_ADDR, 32'h4, 32'h4, "set 1 busy after the swap to set 0");
    code_access(1'b1, 5, 8'hc3, byte_data, error);
    check(error, "code write to the busy shadow set 1 completed OKAY");
    code_access(1'b0, 5, 8'h00, byte_data, error);
    check(error, "code read of the busy shadow set 1 completed OKAY");
    wait_status(2, 1'b0, 400, "set 1 free after the swap to set 0");
    reg_expect(STATUS_ADDR, 32'h2, 32'h2, "active set 0 busy under traffic");
    code_access(1'b0, 5, 8'h00, byte_data, error);
    check(!error && byte_data == 8'h3c, $sformatf("set 1 word 5 reads %h after the refused write, written 3c",
                                                  byte_data));

    // sticky interrupt bits and write-one-to-clear
    reg_write(IRQ_CFG_ADDR, 32'h0001_0004);
    commit("interrupt on every report and on detections");
    wait_new_report(seq, 200, seq);
    wait_new_report(seq, 200, seq);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, 32'h0000_000c, "IRQ_STATUS after reports");
    check(irq == 1'b1, "irq low with IRQ_STATUS set");
    wait_new_report(seq, 200, seq);
    reg_write(IRQ_STATUS_ADDR, 32'h0000_0008);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, 32'h0000_0004, "IRQ_STATUS after clearing EVERY");
    check(irq == 1'b1, "irq low with DET still set");
    reg_write(IRQ_STATUS_ADDR, 32'h0000_0000);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, 32'h0000_0004, "IRQ_STATUS after writing 0");
    reg_write(IRQ_STATUS_ADDR, 32'h0000_0004);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, 32'h0000_0000, "IRQ_STATUS after clearing DET");
    bus_cycles(2);
    check(irq == 1'b0, "irq high with IRQ_STATUS clear");
    reg_write(IRQ_CFG_ADDR, 32'h0000_0000);
    commit("no interrupt");
    wait_new_report(seq, 200, seq);
    wait_new_report(seq, 200, seq);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_001f, 32'h0000_0000, "IRQ_STATUS with events off");
    check(irq == 1'b0, "irq high with events off");

    // a commit near in_start changes whole periods. The two settings either pass
    // every chip or blank every segment, because a ratio of 0 makes each one a detection
    feeder_mode = UNCHANGED_OR_ZERO;
    wait_periods(1);
    first = feeder_tag;
    blanking = 1'b0;
    for (int offset = -14; offset <= 3; offset++) begin
      wait_periods(1);
      tag = feeder_tag - 1;
      boundary = feeder_start[tag] + PERIOD_CHIPS;
      reg_write(CTRL_ADDR, blanking ? CTRL_PASS : 32'h0000_ff03);
      reg_write(RATIO_ADDR, blanking ? 32'h0000_0055 : 32'h0000_0000);
      while (edge_count < boundary + offset - write_lead_cycles())
        @(chip_tick);
      reg_write(COMMIT_ADDR, 32'h1);
      landed[tag + 1] = int'(bus_ops[0].done_edge - boundary);
      blanked_before[tag + 1] = blanking;
      blanking = !blanking;
      wait_configured(500, "commit near in_start");
    end
    feeder_on = 1'b0;
    wait_released(3 * PERIOD_CHIPS + LATENCY);
    check_fed_periods(0, feeder_tag - 1, "bus run traffic");
    for (int t = first; t < feeder_tag; t++) begin
      passed = unchanged_chips.exists(t) ? unchanged_chips[t] : 0;
      blanked = zero_chips.exists(t) ? zero_chips[t] : 0;
      check(passed == PERIOD_CHIPS || blanked == PERIOD_CHIPS,
            $sformatf("period %0d mixes two configurations: %0d chips passed, %0d blanked", t, passed, blanked));
      if (landed.exists(t)) begin
        outcome = blanked == PERIOD_CHIPS ? "blanked" : "passed";
        $display("commit %0d cycles from the in_start of period %0d: %s", landed[t], t, outcome);
        if (landed[t] > 0)
          check((blanked == PERIOD_CHIPS) == blanked_before[t],
                $sformatf("period %0d took a commit written %0d cycles after its in_start", t, landed[t]));
        // E comes at most commit_take_cycles() chip_clk edges after the write
        // ends, and a period must take a commit whose E is two cycles before
        // its in_start. Writes less than 11 cycles ahead stay unchecked as
        // before, the tighter limit up to hclk periods of 50 ns.
        if (landed[t] <= -2 - commit_take_cycles() && landed[t] < -10)
          check((blanked == PERIOD_CHIPS) != blanked_before[t],
                $sformatf("period %0d missed a commit written %0d cycles before its in_start", t, -landed[t]));
      end
    end
  endtask

  task automatic run_reset_chip();
    logic [7:0] byte_data;
    bit error;
    int seq;

    reset_both(10);
    write_config(CTRL_PASS, 32'h0001_0000);
    commit("pass-through configuration");

    // chip_rst_n while period 1 is released and period 2 enters
    start_feeder(EXACT);
    wait_fed_chip(0);
    while (feeder_tag < 3)
      @(chip_tick);
    wait_fed_chip(random_range(100, 400));
    feeder_on = 1'b0;
    wait_ns(real'(random_range(0, 12000)) / 1000.0);
    chip_reset_assert();
    check_period_count(0, PERIOD_CHIPS, "period before chip_rst_n");
    wait_status(0, 1'b0, 20, "CHIP_READY during chip_rst_n");
    reg_expect(COMMIT_ADDR, 32'h2, 32'h0, "CONFIGURED during chip_rst_n");
    code_access(1'b1, 7, 8'h11, byte_data, error);
    check(error, "code write during chip_rst_n completed OKAY");
    code_access(1'b0, 7, 8'h00, byte_data, error);
    check(error, "code read during chip_rst_n completed OKAY");
    reg_expect(CTRL_ADDR, '1, CTRL_PASS, "CTRL kept through chip_rst_n");
    reg_expect(CHIP_THR_ADDR, '1, 32'h0000_2345, "CHIP_THR kept through chip_rst_n");

    // in_start in the first cycle after release is dropped with its period
    queue_period(TIMING_ONLY, 900, 1'b0);
    filler_valid = 1'b1;
    chip_reset_release();
    wait_configured(500, "after chip_rst_n");
    wait_stream_empty(2 * PERIOD_CHIPS);
    filler_valid = 1'b0;

    // the next period runs with the committed configuration
    queue_period(EXACT, 901);
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    check_period_count(901, PERIOD_CHIPS, "first period after chip_rst_n");
    check_period_count(900, 0, "period started in the first cycle after chip_rst_n");
    for (int tag = 1; tag < feeder_tag; tag++)
      check(!released_chips.exists(tag) || released_chips[tag] < PERIOD_CHIPS,
            $sformatf("period %0d cut by chip_rst_n released whole", tag));
    wait_new_report(0, 50, seq);
    check(seq == 1, $sformatf("first report after chip_rst_n has seq %0d", seq));
    reg_expect(REP_COUNT_ADDR, 32'h0000_ffff, '0, "aborted count after chip_rst_n");

    // chip_rst_n while a code access waits for the chip side
    start_feeder(EXACT);
    wait_fed_chip(200);
    fork
      code_access(1'b1, 9, 8'h77, byte_data, error);
      begin
        do
          @(negedge hclk);
        while (ahb_hreadyout);
        feeder_on = 1'b0;
        wait_ns(real'(random_range(0, 9000)) / 1000.0);
        chip_reset_assert();
      end
    join
    check(error, "code write cut by chip_rst_n completed OKAY");
    bus_cycles(3);
    chip_reset_release();
    wait_configured(500, "after chip_rst_n during a code access");
    code_access(1'b1, 10, 8'ha5, byte_data, error);
    check(!error, "code write after chip_rst_n gave ERROR");
    code_access(1'b0, 10, 8'h00, byte_data, error);
    check(!error && byte_data == 8'ha5, $sformatf("code word 10 reads %h, written a5", byte_data));
    reg_expect(ID_ADDR, '1, ID_VALUE, "ID after chip_rst_n");
    queue_period(EXACT, 902);
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    check_period_count(902, PERIOD_CHIPS, "period after chip_rst_n during a code access");
  endtask

  task automatic run_reset_bus();
    logic [31:0] data;
    logic [7:0] byte_data;
    bit error;
    int seq;
    int last_exact;

    reset_both(10);
    write_config(CTRL_PASS | 32'h10, 32'h0001_0004);
    commit("pass-through configuration on set 1");
    start_feeder(EXACT);
    wait_new_report(0, 200, seq);
    reg_expect(IRQ_STATUS_ADDR, 32'h0000_000c, 32'h0000_000c, "IRQ_STATUS before hrst_n");
    wait_status(1, 1'b0, 400, "shadow set 0 free");

    // hrst_n while a code access waits for the chip side
    wait_fed_chip(150);
    feeder_mode = TIMING_ONLY;
    last_exact = feeder_tag - 1;
    fork
      code_access(1'b1, 3, 8'h42, byte_data, error);
      begin
        do
          @(negedge hclk);
        while (ahb_hreadyout);
        wait_ns(real'(random_range(0, 19000)) / 1000.0);
        bus_reset_assert();
      end
    join
    bus_cycles(4);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, CHIP_THR_ADDR));
    bus_ops.push_back(bus_op(1'b0, ID_ADDR));
    bus_ops.push_back(bus_op(1'b1, RATIO_ADDR, 32'h0000_0033));
    bus_ops.push_back(bus_op(1'b0, RATIO_ADDR));
    bus_reset_release(1'b1);
    check(bus_ops[0].done && !bus_ops[0].error && bus_ops[0].rdata == 32'h0000_1000,
          $sformatf("read in the first cycle after hrst_n: CHIP_THR %h", bus_ops[0].rdata));
    check(bus_ops[1].rdata == ID_VALUE, "ID after hrst_n");
    check(bus_ops[3].rdata[7:0] == 8'h33, $sformatf("write after hrst_n not taken: RATIO %h", bus_ops[3].rdata));
    reg_write(RATIO_ADDR, 32'h0000_0068);
    check_reset_values("after hrst_n");
    check(irq == 1'b0, "irq after hrst_n");
    reg_read(REP_SEQ_ADDR, data);
    if (data[15:0] == 0)
      check_report_clear("report after hrst_n");
    else
      check(data[15:0] > seq, $sformatf("REP_SEQ %0d after hrst_n, %0d before", data[15:0], seq));

    // the chip side goes on and takes the reset configuration from the next period
    wait_configured(500, "after hrst_n");
    feeder_mode = CHANGED;
    wait_status(2, 1'b0, 400, "set 1 free after hrst_n");
    code_access(1'b1, 12, 8'h24, byte_data, error);
    check(!error, "code write to set 1 after hrst_n gave ERROR");
    code_access(1'b0, 12, 8'h00, byte_data, error);
    check(!error && byte_data == 8'h24, $sformatf("code word 12 reads %h, written 24", byte_data));

    // hrst_n during a burst of register reads
    wait_fed_chip(300);
    fork
      begin
        bus_ops.delete();
        for (int k = 0; k < REPORT_WORDS; k++)
          bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR + 12'(4 * k)));
        bus_run();
      end
      begin
        bus_cycles(random_range(2, 12));
        wait_ns(real'(random_range(0, 19000)) / 1000.0);
        bus_reset_assert();
      end
    join
    bus_cycles(3);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, CTRL_ADDR, CTRL_PASS));
    bus_ops.push_back(bus_op(1'b0, CTRL_ADDR));
    bus_reset_release(1'b1);
    check(bus_ops[1].rdata == CTRL_PASS, $sformatf("write in the first cycle after hrst_n: CTRL %h", bus_ops[1].rdata));
    reg_write(CTRL_ADDR, CTRL_RESET);
    check_reset_values("after a second hrst_n");
    wait_configured(500, "after a second hrst_n");

    wait_periods(2);
    feeder_on = 1'b0;
    wait_released(3 * PERIOD_CHIPS + LATENCY);
    check_fed_periods(0, feeder_tag - 1, "periods across hrst_n");
    check(last_exact >= 1, "no period released exactly before hrst_n");
  endtask

  task automatic run_reset_min();
    bit first_ok;
    logic [31:0] first_data;
    int commit_cycles;
    int tag;
    int kind;
    int iterations;
    int last_step;
    string what;

    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");

    // length of a commit transfer, in hclk cycles of BUSY
    reg_write(CTRL_ADDR, CTRL_RESET);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
    for (int k = 0; k < 100; k++)
      bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
    bus_run();
    commit_cycles = 0;
    for (int k = 1; k < bus_ops.size(); k++)
      if (bus_ops[k].rdata[0])
        commit_cycles = k;
    check(commit_cycles > 0 && commit_cycles < 100, $sformatf("commit BUSY for %0d cycles", commit_cycles));
    check(!bus_ops[100].rdata[0] && bus_ops[100].rdata[1], "commit not done after 100 cycles");
    $display("commit transfer: BUSY for %0d hclk cycles", commit_cycles);

    tag = 1000;
    iterations = 0;
    for (kind = CHIP_RESET; kind <= BOTH_RESETS; kind++) begin
      // steps count chip_clk cycles for chip_rst_n alone, hclk cycles otherwise
      last_step = kind == CHIP_RESET ? (commit_cycles * 8 + 4) / 5 + 2 : commit_cycles + 1;
      for (int step = -3; step <= last_step; step++) begin
        what = $sformatf("%s reset %s %0d", kind == CHIP_RESET ? "chip" : kind == BUS_RESET ? "bus" : "both",
                         step < 0 ? "random start" : "commit cycle", step);

        // the running period is cut by chip_rst_n and released after hrst_n alone
        if (step >= 0) begin
          reg_write(CTRL_ADDR, CTRL_RESET);
          commit(what);
        end else begin
          reg_write(CTRL_ADDR, CTRL_PASS);
          commit(what);
        end
        queue_period(step >= 0 ? TIMING_ONLY : EXACT, tag);
        tag++;
        if (step >= 0) begin
          chip_cycles(random_range(20, 200));
          reg_write(CTRL_ADDR, CTRL_PASS);
          reg_write(COMMIT_ADDR, 32'h1);
          if (kind == CHIP_RESET) begin
            chip_cycles(step);
            wait_ns(real'(random_range(0, 12400)) / 1000.0);
          end else begin
            bus_cycles(step);
            wait_ns(real'(random_range(0, 19900)) / 1000.0);
          end
        end else begin
          wait_ns(real'(random_range(0, 20_000_000)) / 1000.0);
        end
        min_reset(kind, real'(random_range(0, 30000)) / 1000.0, real'(random_range(0, 30000)) / 1000.0, first_ok,
                  first_data);
        if (kind != CHIP_RESET)
          check(first_ok && first_data == ID_VALUE, $sformatf("%s: first read after hrst_n gave %h", what, first_data));

        // the design comes back
        wait_configured(500, what);
        reg_expect(ID_ADDR, '1, ID_VALUE, what);
        reg_expect(CTRL_ADDR, '1, kind == CHIP_RESET ? CTRL_PASS : CTRL_RESET, what);
        if (kind != CHIP_RESET) begin
          reg_write(CTRL_ADDR, CTRL_PASS);
          commit(what);
        end
        wait_stream_empty(2 * PERIOD_CHIPS);
        queue_period(EXACT, tag);
        wait_released(2 * PERIOD_CHIPS + LATENCY);
        check_period_count(tag, PERIOD_CHIPS, what);
        if (kind == BUS_RESET)
          check_period_count(tag - 1, PERIOD_CHIPS, what);
        tag++;
        iterations++;
      end
    end
    $display("%0d minimum-length resets", iterations);
  endtask

  // short periods, each aborted by the next in_start or now and then by a gap
  function automatic void queue_aborts(int count, int tag);
    for (int k = 0; k < count; k++) begin
      queue_period(TIMING_ONLY, tag, 1'b0, random32() % 8 == 0 ? 2 : 1);
      if (random32() % 8 == 0)
        queue_idle(1);
    end
  endfunction

  localparam int SATURATION_STEPS = 3;

  task automatic run_abort_count();
    // up to one below saturation, to saturation, then past it
    int batches[SATURATION_STEPS] = '{65534, 1, 5};
    logic [31:0] data;
    int seq;
    int aborts;
    int expected;

    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");

    seq = 0;
    aborts = 0;
    for (int step = 0; step < SATURATION_STEPS; step++) begin
      queue_aborts(batches[step], 2000 + step);
      queue_period(EXACT, step);
      aborts += batches[step];
      wait_released(3 * batches[step] + 2 * PERIOD_CHIPS + LATENCY);
      check_period_count(step, PERIOD_CHIPS, "period after the aborts");
      wait_new_report(seq, 50, seq);
      check(seq == step + 1, $sformatf("REP_SEQ %0d after %0d complete periods", seq, step + 1));
      expected = aborts > 65535 ? 65535 : aborts;
      reg_read(REP_COUNT_ADDR, data);
      check(int'(data[15:0]) == expected, $sformatf("REP_COUNT aborted reads %0d after %0d aborts, expected %0d",
                                                    data[15:0], aborts, expected));
      $display("%0d aborts: REP_COUNT aborted %0d", aborts, data[15:0]);
    end
  endtask

  localparam int MISSED_STEPS = 5;

  // No report is read, so each one after the first replaces a pending report.
  // Past saturation each report comes alone, and MISSED is cleared after every
  // step, so that each one must set it again unless ON_MISSED is 0.
  task automatic run_missed_count();
    int batches[MISSED_STEPS] = '{65535, 1, 1, 1, 1};
    bit interrupt_on[MISSED_STEPS] = '{1, 1, 1, 0, 1};
    logic [31:0] data;
    int reports;
    int expected;

    reset_both(10);
    write_config(32'h0000_0100, 32'h0);
    commit("pass-through configuration with one group");

    reports = 0;
    for (int step = 0; step < MISSED_STEPS; step++) begin
      reg_write(IRQ_CFG_ADDR, interrupt_on[step] ? 32'h0000_0010 : 32'h0);
      start_feeder(TIMING_ONLY);
      wait_periods(batches[step]);
      feeder_on = 1'b0;
      wait_released(2 * PERIOD_CHIPS + LATENCY);
      chip_cycles(2 * REPORT_DELAY);
      reports += batches[step];
      expected = reports - 1 > 65535 ? 65535 : reports - 1;
      reg_read(REP_MISSED_ADDR, data);
      check(data == 32'(expected), $sformatf("REP_MISSED reads %h after %0d unread reports, expected %0d", data,
                                             reports, expected));
      $display("%0d unread reports: REP_MISSED %0d", reports, data[15:0]);
      reg_read(IRQ_STATUS_ADDR, data);
      check(data == (interrupt_on[step] ? 32'h0000_0010 : 32'h0),
            $sformatf("IRQ_STATUS reads %h after %0d unread reports with ON_MISSED %0b", data, reports,
                      interrupt_on[step]));
      check(irq == interrupt_on[step], $sformatf("irq %b after %0d unread reports with ON_MISSED %0b", irq, reports,
                                                 interrupt_on[step]));
      reg_write(IRQ_STATUS_ADDR, 32'h0000_0010);
      reg_expect(IRQ_STATUS_ADDR, '1, '0, "IRQ_STATUS after clearing MISSED");
    end

    // the sequence number wraps, and a read shows the newest report
    reg_read(REP_SEQ_ADDR, data);
    check(data == 32'(reports % 65536), $sformatf("REP_SEQ reads %h after %0d reports", data, reports));
    reg_expect(REP_MISSED_ADDR, '1, 32'd65535, "REP_MISSED after the REP_SEQ read");
  endtask

  // With hclk slow against chip_clk, the report of a period that follows the
  // previous one back to back is latched while that one is still crossing.
  task automatic run_dropped_reports();
    logic [31:0] data;
    int seq;

    check(hclk_period_ns >= 3000.0, $sformatf("dropped reports need hclk of 3000 ns or slower, not %0.1f ns",
                                              hclk_period_ns));
    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");

    // reports 1 and 2 back to back, report 2 dropped
    queue_period(EXACT, 0);
    queue_period(EXACT, 1);
    wait_new_report(0, 500, seq);
    check(seq == 1, $sformatf("first report read has seq %0d", seq));
    reg_expect(REP_SEQ_ADDR, '1, 32'h0000_0001, "first report");

    // report 3 after a long gap carries the drop
    queue_idle(4000);
    queue_period(EXACT, 2);
    wait_new_report(1, 500, seq);
    reg_read(REP_SEQ_ADDR, data);
    check(data == 32'h0001_0003, $sformatf("REP_SEQ %h after a dropped report, expected seq 3 with 1 dropped", data));
    reg_expect(REP_MISSED_ADDR, '1, '0, "REP_MISSED after a dropped report");

    // report 4 after another gap has no drop to carry
    queue_idle(4000);
    queue_period(EXACT, 3);
    wait_new_report(3, 500, seq);
    reg_expect(REP_SEQ_ADDR, '1, 32'h0000_0004, "report after the one that carried the drop");
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    for (int tag = 0; tag < 4; tag++)
      check_period_count(tag, PERIOD_CHIPS, "periods around a dropped report");
  endtask
