  // first commit from 12 chip_clk cycles to 1 before an in_start, second change up to 9 hclk cycles after it
  localparam int FIRST_LEAD_EARLIEST = -12;
  localparam int FIRST_LEAD_LATEST = -1;
  localparam int SECOND_OFFSET_LAST = 9;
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
    longint boundary;
    bit busy_clear;
    string what;
    string hazard_steps;
    string closed_steps;

    reset_both(10);
    write_config(CTRL_PASS, 32'h0);
    commit("pass-through configuration");
    start_feeder(EXACT);
    wait_status(1, 1'b1, 400, "set 0 busy under traffic");

    trial = 0;
    hazard_steps = "";
    closed_steps = "";
    for (int lead = FIRST_LEAD_EARLIEST; lead <= FIRST_LEAD_LATEST; lead++) begin
      for (int offset = 0; offset <= SECOND_OFFSET_LAST; offset++) begin
        what = $sformatf("first commit %0d, second change %0d", lead, offset);
        wait_status(2, 1'b0, 400, {what, ": set 1 free before"});
        first = trial * SECOND_WRITES;
        fill_set1(first, SECOND_WRITES, what);

        // first change to set 1 just before an in_start
        reg_write(CTRL_ADDR, CTRL_PASS | 32'h10);
        wait_periods(1);
        boundary = feeder_start[feeder_tag - 1] + PERIOD_CHIPS;
        while (edge_count < boundary + lead - 4)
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
