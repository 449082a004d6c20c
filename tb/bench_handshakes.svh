  // first commit from 12 chip_clk cycles to 1 before an in_start, second change
  // in every hclk cycle in which the first can be pending and one after
  localparam int FIRST_LEAD_EARLIEST = -12;
  localparam int FIRST_LEAD_LATEST = -1;
  localparam int SECOND_WRITES = 8;
  localparam int SECOND_POLLS = 24;

  logic [7:0] set1_words[int];

  function automatic bit [31:0] nonzero_flip();
    bit [31:0] value;
    value = random32() & 32'hff;
    return value == 0 ? 32'h5a : value;
  endfunction

  // words of set 1, written while it is the idle shadow set
  task automatic fill_set1(int first, int count, string what);
    bus_ops.delete();
    for (int a = first; a < first + count; a++) begin
      set1_words[a % 512] = 8'(random32());
      bus_ops.push_back(bus_op(1'b1, CODE_ADDR + 12'(4 * (a % 512)), {24'(random32()), set1_words[a % 512]}));
    end
    bus_run();
    foreach (bus_ops[k])
      check(bus_ops[k].done && !bus_ops[k].error, $sformatf("%s: code write to %h gave ERROR", what, bus_ops[k].addr));
  endtask

  task automatic check_set1(int first, int count, string what);
    int address;
    bus_ops.delete();
    for (int a = first; a < first + count; a++)
      bus_ops.push_back(bus_op(1'b0, CODE_ADDR + 12'(4 * (a % 512))));
    bus_run();
    foreach (bus_ops[k]) begin
      address = (bus_ops[k].addr - CODE_ADDR) / 4;
      check(bus_ops[k].done && !bus_ops[k].error && bus_ops[k].rdata == {24'd0, set1_words[address]},
            $sformatf("%s: set 1 word %0d reads %h (error %0b), expected %h", what, address, bus_ops[k].rdata,
                      bus_ops[k].error, set1_words[address]));
    end
  endtask

  task automatic run_second_change();
    int trial;
    int first;
    int second;
    int address;
    int okay_writes;
    int error_writes;
    int okay_first;
    int busy_violations;
    int status_violations;
    int landed;
    int offset_last;
    longint boundary;
    bit busy_clear;
    string what;
    string hazard_steps;
    string closed_steps;

    offset_last = commit_busy_cycles() + 1;
    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");
    start_feeder(EXACT);
    wait_status(1, 1'b1, 400, "set 0 busy under traffic");

    trial = 0;
    hazard_steps = "";
    closed_steps = "";
    for (int lead = FIRST_LEAD_EARLIEST; lead <= FIRST_LEAD_LATEST; lead++) begin
      for (int offset = 0; offset <= offset_last; offset++) begin
        what = $sformatf("first commit %0d, second change %0d", lead, offset);
        wait_status(2, 1'b0, 400, {what, ": set 1 free before"});
        first = trial * SECOND_WRITES;
        fill_set1(first, SECOND_WRITES, what);

        // first change to set 1 just before an in_start
        reg_write(CTRL_ADDR, CTRL_PASS | 32'h10);
        wait_periods(1);
        boundary = feeder_start[feeder_tag - 1] + PERIOD_CHIPS;
        while (edge_count < boundary + lead - write_lead_cycles())
          @(chip_tick);

        // second change back to set 0, offset hclk cycles later, then code writes to set 1
        bus_ops.delete();
        bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
        for (int k = 0; k < offset; k++) begin
          bus_ops.push_back(bus_op(1'b0, ID_ADDR));
          bus_ops[bus_ops.size() - 1].select = 1'b0;
        end
        bus_ops.push_back(bus_op(1'b1, CTRL_ADDR, CTRL_PASS));
        bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
        second = bus_ops.size() - 1;
        for (int j = 0; j < SECOND_WRITES; j++) begin
          address = (first + j) % 512;
          bus_ops.push_back(bus_op(1'b1, CODE_ADDR + 12'(4 * address), {24'(random32()),
                                                                         set1_words[address] ^ 8'(nonzero_flip())}));
          bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
          bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
        end
        for (int k = 0; k < SECOND_POLLS; k++) begin
          bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
          bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
        end
        bus_run();
        landed = int'(bus_ops[0].done_edge - boundary);

        // A set 1 busy in any STATUS read after a code write to set 1 ended OKAY
        // means that the write reached a set that a period reads, because only
        // the first commit names set 1. Code writes must also end with ERROR
        // until COMMIT.BUSY has read 0.
        busy_clear = 1'b0;
        okay_first = -1;
        okay_writes = 0;
        error_writes = 0;
        busy_violations = 0;
        status_violations = 0;
        for (int k = second + 1; k < bus_ops.size(); k++) begin
          if (bus_ops[k].addr == COMMIT_ADDR && !bus_ops[k].rdata[0])
            busy_clear = 1'b1;
          if (bus_ops[k].addr >= CODE_ADDR) begin
            address = (bus_ops[k].addr - CODE_ADDR) / 4;
            if (bus_ops[k].done && !bus_ops[k].error) begin
              okay_writes++;
              set1_words[address] = bus_ops[k].wdata[7:0];
              if (okay_first < 0)
                okay_first = k;
              if (!busy_clear)
                busy_violations++;
            end else begin
              error_writes++;
            end
          end
          if (bus_ops[k].addr == STATUS_ADDR && okay_first >= 0 && bus_ops[k].rdata[2])
            status_violations++;
        end
        check(status_violations == 0,
              $sformatf("%s: STATUS showed set 1 busy in %0d reads after a code write to it ended OKAY", what,
                        status_violations));
        check(busy_violations == 0, $sformatf("%s: %0d code writes ended OKAY while COMMIT.BUSY read 1", what,
                                              busy_violations));
        check(busy_clear, $sformatf("%s: COMMIT.BUSY never read 0", what));
        if (status_violations != 0)
          hazard_steps = {hazard_steps, $sformatf(" %0d/%0d", lead, offset)};
        if (busy_violations != 0)
          closed_steps = {closed_steps, $sformatf(" %0d/%0d", lead, offset)};
        $display("second change: lead %0d (landed %0d), offset %0d: %0d OKAY, %0d ERROR, %0d OKAY in BUSY, %0d busy after",
                 lead, landed, offset, okay_writes, error_writes, busy_violations, status_violations);

        // the chip side ends on set 0, and set 1 holds exactly the writes that ended OKAY
        wait_status(2, 1'b0, 400, {what, ": set 1 free after"});
        reg_expect(STATUS_ADDR, 32'h6, 32'h2, {what, ": set 0 in use"});
        check_set1(first, SECOND_WRITES, what);
        trial++;
      end
    end
    feeder_on = 1'b0;
    wait_released(3 * PERIOD_CHIPS + LATENCY);
    check_fed_periods(0, feeder_tag - 1, "second change traffic");
    $display("second change: %0d steps, set 1 written while busy at lead/offset%s", trial,
             hazard_steps == "" ? " (none)" : hazard_steps);
    $display("second change: code write OKAY while COMMIT.BUSY read 1 at lead/offset%s",
             closed_steps == "" ? " (none)" : closed_steps);
  endtask

  realtime chip_reset_fall = 0;
  realtime bus_reset_fall = 0;

  always @(negedge chip_rst_n)
    chip_reset_fall = $realtime;

  always @(negedge hrst_n)
    bus_reset_fall = $realtime;

  // one reset or both at the minimum length from now, with a read in the first cycle after hrst_n
  task automatic pulse_reset(int kind, string what);
    fork
      if (kind != BUS_RESET) begin
        chip_reset_assert();
        wait_ns(reset_min_ns());
        chip_reset_release();
      end
      if (kind != CHIP_RESET) begin
        bus_reset_assert();
        wait_ns(reset_min_ns());
        bus_ops.delete();
        bus_ops.push_back(bus_op(1'b0, ID_ADDR));
        bus_reset_release(1'b1);
        check(bus_ops[0].done && !bus_ops[0].error && bus_ops[0].rdata == ID_VALUE,
              $sformatf("%s: read in the first cycle after hrst_n gave %h", what, bus_ops[0].rdata));
      end
    join
  endtask

  function automatic string reset_name(int kind);
    if (kind == CHIP_RESET)
      return "chip_rst_n";
    if (kind == BUS_RESET)
      return "hrst_n";
    return "both resets";
  endfunction

  function automatic string clock_name(int kind);
    if (kind == CHIP_RESET)
      return "chip_clk";
    return "hclk";
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  logic [31:0] recover_irq_cfg = '0;

  // after any reset the pass-through configuration is committed again
  task automatic recover(int kind, string what);
    wait_configured(500, what);
    reg_expect(CTRL_ADDR, '1, kind == CHIP_RESET ? CTRL_PASS : CTRL_RESET, what);
    reg_write(CTRL_ADDR, CTRL_PASS);
    if (kind != CHIP_RESET)
      reg_write(IRQ_CFG_ADDR, recover_irq_cfg);
    commit(what);
  endtask

  task automatic spare_code_access(int address, string what);
    logic [7:0] byte_data;
    logic [7:0] value;
    bit error;
    value = 8'(random32());
    code_access(1'b1, address, value, byte_data, error);
    check(!error, $sformatf("%s: code write to word %0d gave ERROR", what, address));
    code_access(1'b0, address, 8'h00, byte_data, error);
    check(!error && byte_data == value, $sformatf("%s: code word %0d reads %h, written %h", what, address, byte_data,
                                                  value));
  endtask

  task automatic wait_report_seq(int expected, int limit, string what, output logic [31:0] seq_word);
    int tries;
    tries = 0;
    seq_word = '0;
    while (tries < limit) begin
      reg_read(REP_SEQ_ADDR, seq_word);
      if (int'(seq_word[15:0]) == expected)
        break;
      wait_ns(200.0);
      tries++;
    end
    check(int'(seq_word[15:0]) == expected, $sformatf("%s: REP_SEQ %0d, expected %0d", what, seq_word[15:0], expected));
  endtask

  task automatic run_reset_code();
    logic [31:0] seq_word;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] read_value;
    bit error;
    bit done;
    bit response_error;
    bit completed;
    bit landed;
    bit write;
    int address;
    int cycle;
    int old_until;
    int new_from;
    int drop_cycle;
    int taken_cycle;
    int unwritten_cycle;
    int written_cycle;
    int access_waits[2];
    int response_edges;
    int okay_steps;
    int last_step;
    int chip_seq;
    int tag;
    int steps;
    realtime address_edge;
    realtime access_end;
    realtime reset_fall;
    realtime leave_edge;
    realtime pass_first;
    realtime pass_last;
    string what;

    // Cycle 0 is the address phase and the request leaves at the end of cycle
    // 1. C, the second or third chip_clk edge after that, falls between one
    // and three chip_clk cycles later, and W between five and eight. A reset
    // in a cycle that ends before the earliest C or W comes before it, and one
    // in a cycle that starts after the latest comes after it.
    drop_cycle = 1 + cycles_down(chip_period_ns, hclk_period_ns);
    taken_cycle = 2 + cycles_up(3.0 * chip_period_ns, hclk_period_ns);
    unwritten_cycle = 1 + cycles_down(5.0 * chip_period_ns, hclk_period_ns);
    written_cycle = 2 + cycles_up(8.0 * chip_period_ns, hclk_period_ns);
    $display("code access: hrst_n drops it to hclk cycle %0d and lets it land from %0d, chip_rst_n keeps the word to %0d and has it written from %0d",
             drop_cycle, taken_cycle, unwritten_cycle, written_cycle);

    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");

    // length of a code write and a code read, in hclk cycles of wait state
    for (int w = 0; w < 2; w++) begin
      bus_ops.delete();
      bus_ops.push_back(bus_op(w == 1, CODE_ADDR + 12'(4 * w)));
      bus_run();
      access_waits[w] = bus_ops[0].waits;
      check(bus_ops[0].done && !bus_ops[0].error && access_waits[w] > 0,
            $sformatf("code %s took %0d wait states", access_name(w == 1), access_waits[w]));
      $display("code %s: %0d wait states", access_name(w == 1), access_waits[w]);
    end

    chip_seq = 0;
    tag = 2000;
    steps = 0;
    okay_steps = 0;
    for (int w = 1; w >= 0; w--) begin
      write = w == 1;
      for (int kind = CHIP_RESET; kind <= BOTH_RESETS; kind++) begin
        // step 0 is the address phase, later steps count chip_clk edges for one reset alone
        last_step = access_waits[w] + 3;
        if (kind != BOTH_RESETS)
          last_step = cycles_up(last_step * hclk_period_ns, chip_period_ns);
        for (int step = 0; step <= last_step; step++) begin
          what = $sformatf("%s in %s step %0d of a code %s", reset_name(kind),
                           kind != BOTH_RESETS ? "chip_clk" : "hclk", step, access_name(write));
          address = random_range(16, 511);
          old_value = 8'(random32());
          new_value = old_value ^ 8'(nonzero_flip());
          code_access(1'b1, address, old_value, read_value, error);
          check(!error, {what, ": preparing write gave ERROR"});
          wait_ns(real'(random_range(0, 100000)) / 1000.0);

          chip_reset_fall = 0;
          bus_reset_fall = 0;
          done = 1'b0;
          response_error = 1'b0;
          access_end = 0;
          address_edge = 0;
          fork
            begin
              bus_ops.delete();
              bus_ops.push_back(bus_op(write, CODE_ADDR + 12'(4 * address), {24'(random32()), new_value}));
              bus_run();
              done = bus_ops[0].done;
              response_error = bus_ops[0].error;
              read_value = bus_ops[0].rdata[7:0];
              access_end = $realtime;
            end
            begin
              wait (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
              if (step == 0) begin
                address_edge = $realtime - DRIVE_NS + hclk_period_ns;
                wait_ns(real'(random_range(500, int'((hclk_period_ns - 3.0) * 1000.0))) / 1000.0);
              end else begin
                @(posedge hclk);
                address_edge = $realtime;
                if (kind != BOTH_RESETS) begin
                  repeat (step - 1) @(posedge chip_clk);
                  wait_ns(real'(random_range(500, int'((chip_period_ns - 0.5) * 1000.0))) / 1000.0);
                end else begin
                  repeat (step - 1) @(posedge hclk);
                  wait_ns(real'(random_range(500, int'((hclk_period_ns - 1.0) * 1000.0))) / 1000.0);
                end
              end
              pulse_reset(kind, what);
            end
          join
          reset_fall = kind == BUS_RESET ? bus_reset_fall : chip_reset_fall;
          if (kind == BOTH_RESETS && bus_reset_fall < reset_fall)
            reset_fall = bus_reset_fall;
          cycle = step == 0 ? 0 : int'($floor((reset_fall - address_edge) / hclk_period_ns)) + 1;
          old_until = kind == BUS_RESET ? drop_cycle : unwritten_cycle;
          new_from = kind == BUS_RESET ? taken_cycle : written_cycle;
          completed = done && access_end <= reset_fall;

          // The request leaves at the end of hclk cycle 1 and passes the chip
          // side's synchronizer at the second or third chip_clk edge after it.
          // chip_clk rises at odd multiples of half its period.
          leave_edge = address_edge + hclk_period_ns;
          pass_first = chip_period_ns * ($floor((leave_edge - chip_period_ns / 2.0) / chip_period_ns) + 2.5);
          pass_last = pass_first + chip_period_ns;
          response_edges = int'($floor((access_end - reset_fall) / hclk_period_ns)) + 1;

          // one response: none under hrst_n, ERROR under chip_rst_n alone until
          // the word is written, and then ERROR or OKAY
          if (!completed && kind != CHIP_RESET)
            check(!done, $sformatf("%s: access cut by hrst_n got a response", what));
          if (!completed && kind == CHIP_RESET) begin
            check(done, {what, ": access cut by chip_rst_n got no response"});
            if (cycle <= old_until)
              check(response_error, {what, ": access cut by chip_rst_n before the write ended OKAY"});
            // ERROR driven from the second or third hclk edge, so it completes two edges later. A
            // reset in the address phase may also meet a slave that refuses the access at once
            if (response_error)
              check(response_edges >= (step == 0 ? 3 : 4) && response_edges <= 5,
                    $sformatf("%s: ERROR completed at hclk edge %0d after chip_rst_n", what, response_edges));
          end
          if (done && !response_error && !write)
            check(read_value == old_value, $sformatf("%s: read gave %h, word holds %h", what, read_value, old_value));
          recover(kind, what);

          // the word is old or new, new once the write ended OKAY, and never changed by a read
          code_access(1'b0, address, 8'h00, read_value, error);
          check(!error, {what, ": read back gave ERROR"});
          landed = read_value == new_value;
          if (!write || cycle <= old_until || (kind == BUS_RESET && step > 0 && reset_fall < pass_first))
            check(read_value == old_value, $sformatf("%s: word %0d reads %h, was %h", what, address, read_value,
                                                     old_value));
          else if ((done && !response_error) || cycle >= new_from || (kind == BUS_RESET && reset_fall > pass_last))
            check(landed, $sformatf("%s: write not in word %0d (%h, written %h)", what, address, read_value,
                                    new_value));
          else
            check(landed || read_value == old_value, $sformatf("%s: word %0d reads %h, neither old %h nor new %h",
                                                                what, address, read_value, old_value, new_value));
          $display("%s: hclk cycle %0d, %.1f ns after the address phase, %.1f ns after the first chip_clk edge that can take it, %s, word %s",
                   what, cycle, reset_fall - address_edge, reset_fall - pass_first,
                   completed ? "completed" : done ? $sformatf("%s at edge %0d", response_error ? "ERROR" : "OKAY",
                                                              response_edges) : "no response",
                   landed ? "new" : "old");
          if (kind == CHIP_RESET && !completed && done && !response_error)
            okay_steps++;

          // the block works on
          spare_code_access(random_range(0, 15), what);
          if (kind != BUS_RESET)
            chip_seq = 0;
          queue_period(EXACT, tag);
          wait_released(2 * PERIOD_CHIPS + LATENCY);
          check_period_count(tag, PERIOD_CHIPS, what);
          chip_seq++;
          wait_report_seq(chip_seq, 50, what, seq_word);
          tag++;
          steps++;
        end
      end
    end
    $display("%0d resets stepped through code accesses, %0d cut by chip_rst_n ended OKAY", steps, okay_steps);
  endtask

  // an aborted period ahead of every complete one makes the aborted count of
  // each report equal its seq, which ties every report word to its period
  localparam int ABORT_CHIPS = 24;

  int unit_gap = REPORT_DELAY + 64;

  task automatic queue_unit(int tag);
    queue_period(TIMING_ONLY, tag, 1'b0, ABORT_CHIPS);
    queue_period(EXACT, tag);
    queue_idle(unit_gap);
  endtask

  task automatic wait_unit_fed();
    while (stream.size() > unit_gap)
      @(chip_tick);
  endtask

  localparam int FRONT_WORDS = 6;
  localparam logic [31:0] IRQ_EVERY_REPORT = 32'h0001_0000;

  // REP_SEQ first, so that the words after it belong to one report
  task automatic read_front(output logic [31:0] words[FRONT_WORDS]);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_DETECT_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_COUNT_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR + 12'h00c));
    bus_ops.push_back(bus_op(1'b0, REP_MISSED_ADDR));
    bus_ops.push_back(bus_op(1'b0, IRQ_STATUS_ADDR));
    bus_run();
    foreach (words[k])
      words[k] = bus_ops[k].rdata;
    check(irq === (words[5][3:0] != 0), $sformatf("irq %b with IRQ_STATUS %h", irq, words[5]));
  endtask

  function automatic void check_whole(logic [31:0] words[FRONT_WORDS], string what);
    if (words[0][15:0] == 0)
      check(words[1] == 0 && words[2] == 0 && words[3] == 0,
            $sformatf("%s: REP_SEQ 0 with report words %h %h %h", what, words[1], words[2], words[3]));
    else
      check(words[2][15:0] == words[0][15:0],
            $sformatf("%s: report %0d carries the aborted count %0d of another period", what, words[0][15:0],
                      words[2][15:0]));
  endfunction

  // IRQ_STATUS.EVERY marks an arrival without a read of REP_SEQ, which would move the report to the front
  task automatic wait_arrival_flag(string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while (tries < 100 && !data[3]) begin
      reg_read(IRQ_STATUS_ADDR, data);
      if (!data[3])
        wait_ns(100.0);
      tries++;
    end
    check(data[3], {what, ": IRQ_STATUS.EVERY not set by a report"});
    reg_write(IRQ_STATUS_ADDR, 32'hf);
  endtask

  // The clocks come back to the same phase every phase_repeat_edges()
  // chip_clk edges, 8 at the nominal periods (100 ns), so a unit queued on
  // such an edge meets hclk at the same phase each time and its report is
  // loaded at the same hclk edge.
  int phase_repeat = 8;

  task automatic queue_aligned(int tag, output realtime queued);
    do
      @(chip_tick);
    while (stream.size() != 0 || edge_count % phase_repeat != 0);
    queued = $realtime;
    queue_unit(tag);
  endtask

  realtime irq_rise = 0;
  realtime bus_reset_rise = 0;

  always @(posedge irq)
    irq_rise = $realtime;

  always @(posedge hrst_n)
    bus_reset_rise = $realtime;

  task automatic run_reset_report();
    logic [31:0] words[FRONT_WORDS];
    int arrival;
    int first_step;
    int last_step;
    int chip_seq;
    int front_seq;
    int flight_seq;
    int missed;
    int seq;
    int tag;
    int steps;
    int delivered;
    int discarded;
    int slot;
    int kind;
    bit pending_first;
    bit arrived;
    bit flagged;
    longint fed_edge;
    realtime queued;
    realtime load_delay;
    realtime load_edge;
    realtime reset_fall;
    real step_ns;
    string what;

    phase_repeat = phase_repeat_edges();
    $display("report units queued every %0d chip_clk edges, where the clocks repeat their phase", phase_repeat);
    if (phase_repeat > PHASE_REPEAT_LIMIT) begin
      fail($sformatf("the clocks repeat their phase only every %0d chip_clk edges", phase_repeat));
      return;
    end

    reset_both(10);
    recover_irq_cfg = IRQ_EVERY_REPORT;
    write_config(CTRL_PASS, IRQ_EVERY_REPORT);
    commit("pass-through configuration");

    // Back-to-back polls of REP_SEQ give the report's delay after its period,
    // and the irq edge gives hclk edge L + 3, at which the report is pending
    // and IRQ_STATUS holds its events.
    tag = 3000;
    irq_rise = 0;
    queue_aligned(tag, queued);
    wait_unit_fed();
    fed_edge = edge_count;
    bus_ops.delete();
    for (int k = 0; k < 400; k++)
      bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR));
    bus_run();
    arrival = -1;
    foreach (bus_ops[k])
      if (arrival < 0 && bus_ops[k].rdata[15:0] == 1)
        arrival = int'(bus_ops[k].done_edge - fed_edge);
    check(arrival > 0, "first report not seen in 400 polls");
    check(irq_rise > queued, "irq did not rise with the first report");
    load_delay = irq_rise - queued - 3 * hclk_period_ns;
    $display("report seen %0d chip_clk cycles after its last chip, loaded at hclk edge L %.1f ns after its unit",
             arrival, load_delay);
    unit_gap = arrival + 64;
    read_front(words);
    check_whole(words, "first report");
    reg_write(IRQ_STATUS_ADDR, 32'hf);
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    check_period_count(tag, PERIOD_CHIPS, "first period");
    chip_seq = 1;
    tag++;

    steps = 0;
    delivered = 0;
    discarded = 0;
    // the fourth pass is chip_rst_n alone with the previous report still pending
    for (int pass = 0; pass < 4; pass++) begin
      kind = pass % 3;
      pending_first = pass == 3;
      // Steps count chip_clk cycles for chip_rst_n alone, from six hclk cycles
      // before edge L to five after it. Otherwise they count hclk cycles, from
      // one before the last step at which the reset, three hclk cycles long
      // and released at the next edge, ends more than four chip_clk cycles
      // before L - 3, to L + 4.
      if (kind == CHIP_RESET) begin
        first_step = -cycles_up(6.0 * hclk_period_ns, chip_period_ns);
        last_step = cycles_up(5.0 * hclk_period_ns, chip_period_ns);
      end else begin
        first_step = -10 - cycles_down(4.0 * chip_period_ns + DRIVE_NS, hclk_period_ns);
        last_step = 4;
      end
      step_ns = kind == CHIP_RESET ? chip_period_ns : hclk_period_ns;
      for (int step = first_step; step <= last_step; step++) begin
        what = $sformatf("%s %0d %s cycles from report edge L", reset_name(kind), step, clock_name(kind));
        if (pending_first)
          what = {what, " over a pending report"};
        read_front(words);
        missed = int'(words[4][15:0]);
        check(int'(words[0][15:0]) == chip_seq, $sformatf("%s: REP_SEQ %0d before, expected %0d", what, words[0][15:0],
                                                          chip_seq));
        reg_write(IRQ_STATUS_ADDR, 32'hf);
        front_seq = chip_seq;
        if (pending_first) begin
          queue_unit(tag);
          wait_unit_fed();
          wait_arrival_flag(what);
          tag++;
          chip_seq++;
        end
        flight_seq = chip_seq + 1;
        irq_rise = 0;
        queue_aligned(tag, queued);
        load_edge = queued + load_delay;
        wait_ns(load_edge + step * step_ns + real'(random_range(300, int'(step_ns * 1000.0) - 300)) / 1000.0
                - $realtime);
        pulse_reset(kind, what);
        reset_fall = kind == BUS_RESET ? bus_reset_fall : chip_reset_fall;
        slot = int'($floor((reset_fall - load_edge) / hclk_period_ns));
        recover(kind, what);

        // the report in flight, delivered whole or not at all
        read_front(words);
        seq = int'(words[0][15:0]);
        arrived = seq == flight_seq;
        flagged = words[5][3];
        check_whole(words, what);
        if (irq_rise > queued && arrived)
          check(irq_rise > load_edge + 3 * hclk_period_ns - 0.0005 && irq_rise < load_edge + 3 * hclk_period_ns + 0.0005,
                $sformatf("%s: irq rose %.1f ns after edge L", what, irq_rise - load_edge));
        if (kind == CHIP_RESET) begin
          // lost before L, discarded from L to L + 2, arrived after L + 2
          check(arrived == (slot >= 2), $sformatf("%s: reset in hclk cycle %0d after L, REP_SEQ %0d", what, slot, seq));
          if (!pending_first) begin
            check(arrived || seq == front_seq, $sformatf("%s: REP_SEQ %0d, front was %0d", what, seq, front_seq));
            check(int'(words[4][15:0]) == missed, $sformatf("%s: REP_MISSED %0d, was %0d", what, words[4][15:0],
                                                            missed));
          end else if (slot < 0) begin
            check(seq == chip_seq && int'(words[4][15:0]) == missed,
                  $sformatf("%s: pending report %0d not kept (REP_SEQ %0d, REP_MISSED %0d, was %0d)", what, chip_seq,
                            seq, words[4][15:0], missed));
          end else begin
            check(arrived || seq == front_seq, $sformatf("%s: pending report %0d not discarded (REP_SEQ %0d)", what,
                                                         chip_seq, seq));
            check(int'(words[4][15:0]) == missed + 1, $sformatf("%s: pending report replaced, REP_MISSED %0d, was %0d",
                                                                what, words[4][15:0], missed));
          end
          check(flagged == arrived, $sformatf("%s: IRQ_STATUS %h with report %0d", what, words[5], seq));
          if (pending_first && seq == front_seq)
            discarded++;
        end else if (kind == BUS_RESET) begin
          // The report leaves at R, two or three hclk edges before L. It is lost
          // when the reset falls after R, and delivered when the reset ended
          // more than four chip_clk cycles before R.
          if (reset_fall > load_edge - hclk_period_ns)
            check(seq == 0, $sformatf("%s: REP_SEQ %0d, expected 0", what, seq));
          else if (bus_reset_rise + 4 * chip_period_ns < load_edge - 3 * hclk_period_ns)
            check(arrived, $sformatf("%s: REP_SEQ %0d, expected %0d", what, seq, flight_seq));
          else
            check(seq == 0 || arrived, $sformatf("%s: REP_SEQ %0d, expected 0 or %0d", what, seq, flight_seq));
          check(words[4][15:0] == 0, $sformatf("%s: REP_MISSED %0d after hrst_n", what, words[4][15:0]));
          check(!flagged || arrived, $sformatf("%s: IRQ_STATUS %h without a report", what, words[5]));
        end else begin
          check(seq == 0, $sformatf("%s: REP_SEQ %0d, expected 0", what, seq));
          check(words[4][15:0] == 0, $sformatf("%s: REP_MISSED %0d after hrst_n", what, words[4][15:0]));
          check(!flagged, $sformatf("%s: IRQ_STATUS %h without a report", what, words[5]));
        end
        if (arrived)
          delivered++;
        $display("%s: hclk cycle %0d after L (%.1f ns), REP_SEQ %0d, REP_MISSED %0d, report %0d %s", what, slot,
                 reset_fall - load_edge, seq, words[4][15:0], flight_seq, arrived ? "delivered" : "dropped");
        missed = int'(words[4][15:0]);
        reg_write(IRQ_STATUS_ADDR, 32'hf);
        if (kind == BUS_RESET)
          chip_seq++;
        else
          chip_seq = 0;
        wait_released(2 * PERIOD_CHIPS + LATENCY);
        if (kind == BUS_RESET)
          check_period_count(tag, PERIOD_CHIPS, what);
        if (pending_first)
          check_period_count(tag - 1, PERIOD_CHIPS, what);
        tag++;

        // the next report arrives whole, with nothing dropped or missed
        spare_code_access(random_range(0, 15), what);
        queue_unit(tag);
        wait_released(2 * PERIOD_CHIPS + LATENCY);
        check_period_count(tag, PERIOD_CHIPS, what);
        chip_seq++;
        wait_report_seq(chip_seq, 50, {what, ", next report"}, words[0]);
        read_front(words);
        check_whole(words, {what, ", next report"});
        // after hrst_n the next report may count one that was latched while the handshake was cleared
        check(words[0][31:16] <= (kind == CHIP_RESET ? 0 : 1),
              $sformatf("%s, next report: %0d reports dropped", what, words[0][31:16]));
        check(int'(words[4][15:0]) == missed, $sformatf("%s, next report: REP_MISSED %0d, was %0d", what,
                                                        words[4][15:0], missed));
        check(words[5][3], $sformatf("%s, next report: IRQ_STATUS %h", what, words[5]));
        reg_write(IRQ_STATUS_ADDR, 32'hf);
        tag++;
        steps++;
      end
    end
    recover_irq_cfg = '0;
    $display("%0d resets stepped through report transfers, %0d reports delivered, %0d discarded over a pending one",
             steps, delivered, discarded);
  endtask
