  localparam int REPORT_WORDS = 20;
  // a report reaches the bus side well within this many cycles after its period's last chip entered
  localparam int REPORT_DELAY = 320;
  // the writes of a change start this many stream lines before the line that it is due at
  localparam int CHANGE_LEAD = 256;
  // the writes of a timed commit start this many stream lines before it reaches the chip side
  localparam int COMMIT_LEAD = 128;

  typedef logic [REPORT_WORDS-1:0][31:0] report_t;

  chip_line_t   case_lines[$];
  logic [11:0]  case_reg_addr[$];
  logic [31:0]  case_reg_data[$];
  logic [7:0]   case_codes[1024];
  report_t      model_reports[int];
  int           model_last_seq = 0;
  bit           model_drops = 1'b0;
  longint       case_complete_lines[$];
  int           case_code_count = 0;
  string        case_lanes = "";
  int           change_line[$];
  logic [11:0]  change_addr[$];
  logic [31:0]  change_data[$];
  int           commit_line[$];
  logic [11:0]  commit_addr[$];
  logic [31:0]  commit_data[$];

  logic [31:0]  case_ctrl = 32'h0000_ff0f;
  logic [31:0]  case_irq_cfg = '0;
  longint       case_start_edge = -1;
  bit           case_streaming = 1'b0;

  // report reading state
  int           seen_seq = 0;
  int           seen_missed = 0;
  int           reports_checked = 0;
  int           missed_total = 0;

  function automatic string case_file(string name, string file);
    return {cases_dir, "/", name, "/", file};
  endfunction

  task automatic load_case(string name);
    int fd;
    int found;
    int index;
    int period;
    int chip;
    bit in_period;
    logic [3:0] valid;
    logic [3:0] start;
    logic [95:0] data;
    logic [31:0] addr;
    logic [31:0] word;
    logic [31:0] seq;
    report_t report;
    chip_line_t line;
    string key;
    string value;

    case_lines.delete();
    case_reg_addr.delete();
    case_reg_data.delete();
    model_reports.delete();
    case_complete_lines.delete();
    model_last_seq = 0;
    model_drops = 1'b0;
    case_code_count = 0;
    change_line.delete();
    change_addr.delete();
    change_data.delete();
    commit_line.delete();
    commit_addr.delete();
    commit_data.delete();
    case_ctrl = 32'h0000_ff0f;
    case_irq_cfg = '0;
    case_lanes = "";

    // stimulus, framed as the ingress frames it
    fd = $fopen(case_file(name, "stim.txt"), "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no stim.txt", name));
      return;
    end
    index = 0;
    period = -1;
    chip = 0;
    in_period = 1'b0;
    while ($fscanf(fd, "%h %h %h", valid, start, data) == 3) begin
      line.valid = valid[0];
      line.start = start[0];
      line.data = data;
      line.released = 1'b0;
      line.out_start = 1'b0;
      line.out_data = '0;
      line.compare = EXACT;
      line.index = index;
      if (line.valid && line.start) begin
        period++;
        chip = 0;
        in_period = 1'b1;
      end else if (line.valid && in_period) begin
        chip++;
      end else if (!line.valid) begin
        in_period = 1'b0;
      end
      if (in_period && chip == PERIOD_CHIPS - 1) begin
        case_complete_lines.push_back(index);
        in_period = 1'b0;
      end
      line.tag = period;
      case_lines.push_back(line);
      index++;
    end
    $fclose(fd);

    // expected egress
    fd = $fopen(case_file(name, "expect.txt"), "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no expect.txt", name));
      return;
    end
    found = 0;
    while ($fscanf(fd, "%h %h %h", addr, start, data) == 3) begin
      if (addr >= case_lines.size()) begin
        fail($sformatf("case %s: expect line for stim line %0d past the stimulus", name, addr));
        continue;
      end
      case_lines[addr].released = 1'b1;
      case_lines[addr].out_start = start[0];
      case_lines[addr].out_data = data;
      found++;
    end
    $fclose(fd);
    check(found == case_complete_lines.size() * PERIOD_CHIPS,
          $sformatf("case %s: %0d expected chips against %0d complete periods in the stimulus", name, found,
                    case_complete_lines.size()));

    // reports
    fd = $fopen(case_file(name, "reports.txt"), "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h", seq) == 1) begin
        for (int k = 0; k < REPORT_WORDS; k++) begin
          found = $fscanf(fd, "%h", word);
          report[k] = word;
        end
        model_reports[int'(seq[15:0])] = report;
        if (seq[15:0] > model_last_seq)
          model_last_seq = seq[15:0];
        if (report[0][31:16] != 0)
          model_drops = 1'b1;
      end
      $fclose(fd);
    end

    // registers and codes
    fd = $fopen(case_file(name, "regs.txt"), "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no regs.txt", name));
      return;
    end
    while ($fscanf(fd, "%h %h", addr, word) == 2) begin
      case_reg_addr.push_back(addr[11:0]);
      case_reg_data.push_back(word);
      if (addr[11:0] == CTRL_ADDR)
        case_ctrl = word;
      if (addr[11:0] == IRQ_CFG_ADDR)
        case_irq_cfg = word;
    end
    $fclose(fd);

    fd = $fopen(case_file(name, "codes.txt"), "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no codes.txt", name));
      return;
    end
    while (case_code_count < 1024 && $fscanf(fd, "%h", word) == 1) begin
      case_codes[case_code_count] = word[7:0];
      case_code_count++;
    end
    $fclose(fd);
    check(case_code_count == 512 || case_code_count == 1024,
          $sformatf("case %s: codes.txt holds %0d bytes, expected 512 or 1024", name, case_code_count));

    // register writes while the stream runs
    fd = $fopen(case_file(name, "changes.txt"), "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %h", index, addr, word) == 3) begin
        check(index >= CHANGE_LEAD && index < case_lines.size(),
              $sformatf("case %s: change at line %0d outside the stream", name, index));
        change_line.push_back(index);
        change_addr.push_back(addr[11:0]);
        change_data.push_back(word);
      end
      $fclose(fd);
    end

    // commits timed to reach the chip side at a line
    fd = $fopen(case_file(name, "commits.txt"), "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %h", index, addr, word) == 3) begin
        check(index >= COMMIT_LEAD && index < case_lines.size(),
              $sformatf("case %s: commit at line %0d outside the stream", name, index));
        commit_line.push_back(index);
        commit_addr.push_back(addr[11:0]);
        commit_data.push_back(word);
      end
      $fclose(fd);
    end

    fd = $fopen(case_file(name, "case.txt"), "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%s %s", key, value) == 2)
        if (key == "lanes")
          case_lanes = value;
      $fclose(fd);
    end

    $display("case %s: %0d stimulus lines, %0d complete periods, %0d reports, CTRL %h, %0d change writes, %0d commit writes",
             name, case_lines.size(), case_complete_lines.size(), model_reports.num(), case_ctrl, change_line.size(),
             commit_line.size());
  endtask

  // 512 bytes from first on into the shadow set, and some of them read back
  task automatic load_codes(string name, int first);
    int failed;
    int address;
    bus_ops.delete();
    for (int a = 0; a < 512; a++)
      bus_ops.push_back(bus_op(1'b1, CODE_ADDR + 12'(4 * a), {24'(random32()), case_codes[first + a]}));
    for (int k = 0; k < 8; k++) begin
      address = k < 2 ? 511 * k : random_range(0, 511);
      bus_ops.push_back(bus_op(1'b0, CODE_ADDR + 12'(4 * address)));
    end
    bus_run();
    failed = 0;
    foreach (bus_ops[k]) begin
      if (bus_ops[k].error || bus_ops[k].aborted)
        failed++;
      else if (!bus_ops[k].write)
        check(bus_ops[k].rdata == {24'd0, case_codes[first + (bus_ops[k].addr - CODE_ADDR) / 4]},
              $sformatf("case %s: code word %0d reads %h after loading", name, (bus_ops[k].addr - CODE_ADDR) / 4,
                        bus_ops[k].rdata));
    end
    check(failed == 0, $sformatf("case %s: %0d code accesses gave ERROR", name, failed));
  endtask

  // registers, codes into the shadow set, then the commit
  task automatic configure_case(string name);
    logic [31:0] status;
    int tries;
    for (int k = 0; k < case_reg_addr.size(); k++)
      if (case_reg_addr[k] != COMMIT_ADDR)
        reg_write(case_reg_addr[k], case_reg_data[k]);

    load_codes(name, 0);
    commit(name);

    // the old active set becomes the shadow and must be free before the stream
    tries = 0;
    status = '1;
    while (tries < 200) begin
      reg_read(STATUS_ADDR, status);
      if (!status[case_ctrl[4] ? 1 : 2])
        break;
      bus_cycles(4);
      tries++;
    end
    check(!status[case_ctrl[4] ? 1 : 2], $sformatf("case %s: STATUS %h, shadow set still busy", name, status));

    // the other set, now the shadow
    if (case_code_count == 1024)
      load_codes(name, 512);
  endtask

  function automatic bit [3:0] report_events(int seq);
    report_t report;
    bit [3:0] events;
    int detections;
    events = '0;
    if (!model_reports.exists(seq))
      return events;
    report = model_reports[seq];
    detections = $countones(report[1][7:0]);
    events[0] = case_irq_cfg[0] && report[2][23:16] != 0;
    events[1] = case_irq_cfg[1] && report[2][31:24] != 0;
    events[2] = case_irq_cfg[2] && detections >= case_irq_cfg[15:8];
    events[3] = case_irq_cfg[23:16] != 0 && seq % case_irq_cfg[23:16] == 0;
    return events;
  endfunction

  function automatic bit [3:0] events_up_to(int seq);
    bit [3:0] events;
    events = '0;
    for (int s = 1; s <= seq; s++)
      events |= report_events(s);
    return events;
  endfunction

  // number of complete periods whose last chip entered at or before an edge
  function automatic int periods_complete_by(longint at_edge);
    int count;
    count = 0;
    foreach (case_complete_lines[k])
      if (case_start_edge >= 0 && case_start_edge + case_complete_lines[k] <= at_edge)
        count++;
    return count;
  endfunction

  function automatic void check_seq_bounds(int seq, longint at_edge, string what);
    int low;
    int high;
    if (model_drops || model_reports.num() != case_complete_lines.size())
      return;
    low = periods_complete_by(at_edge - REPORT_DELAY);
    high = periods_complete_by(at_edge);
    check(seq >= low && seq <= high, $sformatf("%s: REP_SEQ %0d at cycle %0d, newest report expected between %0d and %0d",
                                               what, seq, at_edge, low, high));
  endfunction

  function automatic void compare_report(int seq, int word, logic [31:0] data, string what);
    if (seq == 0) begin
      check(data == 0, $sformatf("%s: report word %0d reads %h before any report", what, word, data));
    end else if (!model_reports.exists(seq)) begin
      fail($sformatf("%s: REP_SEQ %0d is no report of the model", what, seq));
    end else begin
      check(data == model_reports[seq][word], $sformatf("%s: report %0d word %0d (%h) reads %h, model %h", what, seq,
                                                        word, REP_SEQ_ADDR + 12'(4 * word), data,
                                                        model_reports[seq][word]));
    end
  endfunction

  localparam int FAST_READ = 0;
  localparam int SLOW_READ = 1;
  localparam int POLL = 2;

  // IRQ_STATUS, REP_SEQ and REP_MISSED back to back, then the other words,
  // at once or with long gaps, or none of them for a poll
  task automatic read_report(int mode, string what);
    logic [31:0] irq_status;
    logic [31:0] seq_word;
    logic [31:0] missed;
    logic [31:0] data;
    logic [31:0] data_words[REPORT_WORDS];
    longint seq_edge;
    bit [3:0] upper;
    bit [3:0] lower;
    int seq;
    int previous;

    bus_claim();
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, IRQ_STATUS_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_MISSED_ADDR));
    if (mode == FAST_READ)
      for (int k = 1; k < REPORT_WORDS; k++)
        bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR + 12'(4 * k)));
    bus_run();
    foreach (bus_ops[k])
      check(!bus_ops[k].error && !bus_ops[k].aborted, $sformatf("%s: read of %h gave ERROR", what, bus_ops[k].addr));
    irq_status = bus_ops[0].rdata;
    seq_word = bus_ops[1].rdata;
    missed = bus_ops[2].rdata;
    seq_edge = bus_ops[1].done_edge;
    seq = int'(seq_word[15:0]);
    if (mode == FAST_READ)
      for (int k = 1; k < REPORT_WORDS; k++)
        data_words[k] = bus_ops[k + 2].rdata;
    bus_release();
    previous = seen_seq;

    check(seq >= previous, $sformatf("%s: REP_SEQ went back from %0d to %0d", what, previous, seq));
    check_seq_bounds(seq, seq_edge, what);
    compare_report(seq, 0, seq_word, what);

    if (mode == SLOW_READ) begin
      for (int k = 1; k < REPORT_WORDS; k++) begin
        wait_ns(real'(random_range(300, 1500)));
        bus_claim();
        reg_read(REP_SEQ_ADDR + 12'(4 * k), data);
        bus_release();
        compare_report(seq, k, data, what);
      end
    end else if (mode == FAST_READ) begin
      for (int k = 1; k < REPORT_WORDS; k++)
        compare_report(seq, k, data_words[k], what);
    end

    // each report that reached the bus side unseen counts once
    if (!model_drops && seq > previous)
      check(int'(missed[15:0]) - seen_missed == seq - previous - 1,
            $sformatf("%s: REP_MISSED %0d after %0d, reports %0d then %0d", what, missed[15:0], seen_missed, previous,
                      seq));
    else
      check(int'(missed[15:0]) >= seen_missed, $sformatf("%s: REP_MISSED went back to %0d", what, missed[15:0]));
    if (seq > previous && int'(missed[15:0]) > seen_missed)
      missed_total += int'(missed[15:0]) - seen_missed;

    // sticky bits lie between the events of the reports seen before and those up to this one
    lower = events_up_to(previous);
    upper = events_up_to(seq);
    check((irq_status[3:0] & ~upper) == 0 && (lower & ~irq_status[3:0]) == 0 && irq_status[31:4] == 0,
          $sformatf("%s: IRQ_STATUS %h, expected at least %b and at most %b", what, irq_status, lower, upper));

    if (mode != POLL && seq > 0 && model_reports.exists(seq))
      reports_checked++;
    seen_seq = seq;
    seen_missed = int'(missed[15:0]);
  endtask

  task automatic report_reader(bit slow);
    int polls;
    while (case_streaming) begin
      if (slow) begin
        read_report(SLOW_READ, "slow report read");
        polls = random_range(1, 3);
        for (int p = 0; p < polls && case_streaming; p++) begin
          wait_ns(real'(random_range(2000, 9000)));
          read_report(POLL, "poll");
        end
      end else begin
        wait_ns(real'(random_range(1500, 7000)));
        if (case_streaming)
          read_report(FAST_READ, "report read");
      end
    end
  endtask

  // queues the stimulus, and commits each change while the stream is still
  // CHANGE_LEAD lines ahead of it, so that no idle cycle is added
  task automatic feed_case_lines();
    int next;
    int k;
    int line;
    logic [31:0] go;
    next = 0;
    k = 0;
    while (k < change_line.size()) begin
      line = change_line[k];
      while (next < line) begin
        stream.push_back(case_lines[next]);
        next++;
      end
      while (stream.size() > CHANGE_LEAD)
        @(chip_tick);
      bus_claim();
      go = COMMIT_GO;
      while (k < change_line.size() && change_line[k] == line) begin
        if (change_addr[k] == COMMIT_ADDR)
          go = change_data[k];
        else
          reg_write(change_addr[k], change_data[k]);
        k++;
      end
      reg_write(COMMIT_ADDR, go);
      wait_configured(500, $sformatf("change at line %0d", line));
      if (go[1])
        reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING,
                   $sformatf("change at line %0d: SETTLING once COMMIT.BUSY has cleared", line));
      bus_release();
      check(stream.size() > 0, $sformatf("change at line %0d not complete before the stream reached it", line));
      $display("change at line %0d complete %0d lines ahead", line, stream.size());
    end
    while (next < case_lines.size()) begin
      stream.push_back(case_lines[next]);
      next++;
    end
  endtask

  // number of chip_clk rising edges up to a time, the first one being at half a period
  function automatic longint chip_edges_by(real at_ns);
    return longint'($floor(at_ns / chip_period_ns - 0.5)) + 1;
  endfunction

  // a commit that reaches the chip side this many cycles before an in_start
  // applies to that period (Interface document)
  localparam int ARRIVAL_LEAD = 2;

  function automatic bit start_line(longint line);
    return line >= 0 && line < case_lines.size() && case_lines[line].valid && case_lines[line].start;
  endfunction

  function automatic int nearest_start(int line);
    int best;
    best = -1;
    for (int distance = 0; distance < PERIOD_CHIPS && best < 0; distance++)
      if (start_line(line - distance))
        best = line - distance;
      else if (start_line(line + distance))
        best = line + distance;
    return best;
  endfunction

  // Two arrivals give every period the same configuration when no period
  // starts from ARRIVAL_LEAD lines after the earlier one to ARRIVAL_LEAD - 1
  // after the later one.
  function automatic bit same_outcome(longint first, longint second);
    longint low;
    longint high;
    low = (first < second ? first : second) + ARRIVAL_LEAD - case_start_edge;
    high = (first < second ? second : first) + ARRIVAL_LEAD - case_start_edge;
    for (longint line = low; line < high; line++)
      if (start_line(line))
        return 1'b0;
    return 1'b1;
  endfunction

  // the first chip_clk edge after the end of the hclk cycle that follows the
  // data phase of a COMMIT.GO write with its address phase at an hclk edge
  function automatic longint commit_arrival(real address_ns);
    return chip_edges_by(address_ns + 3.0 * hclk_period_ns) + 1;
  endfunction

  function automatic bit reachable(longint target);
    longint address_edge;
    address_edge = longint'($ceil(((target - 1.5) * chip_period_ns - hclk_phase_ns) / hclk_period_ns)) - 3;
    return commit_arrival(hclk_phase_ns + address_edge * hclk_period_ns) == target;
  endfunction

  // whether a commit write opens a timed commit, as timed_commits() groups
  // them, rather than following one in its burst
  function automatic bit timed_first(int k);
    int i;
    int line;
    int first;
    i = 0;
    while (i < commit_line.size()) begin
      line = commit_line[i];
      first = i;
      while (i < commit_line.size() && commit_line[i] == line)
        i++;
      if (k < i)
        return k == first;
      if (i < commit_line.size() && commit_line[i] < line + COMMIT_LEAD) begin
        line = commit_line[i];
        while (i < commit_line.size() && commit_line[i] == line)
          i++;
        if (k < i)
          return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // When hclk is slower than chip_clk, which lines a commit can reach depends
  // on the phase of the clocks at the start of the stream. The stream starts
  // after the delay, within one repeat of that phase, at which the commits
  // reach the most of their distances from in_start on their own line.
  function automatic int stream_delay(longint first_edge);
    int best;
    int best_offsets;
    int best_lines;
    int lines;
    int offset;
    int offsets[int];
    int repeat_edges;
    best = 0;
    best_offsets = -1;
    best_lines = -1;
    repeat_edges = phase_repeat_edges();
    if (repeat_edges > PHASE_REPEAT_LIMIT)
      repeat_edges = PHASE_REPEAT_LIMIT;
    for (int delay = 0; delay < repeat_edges; delay++) begin
      offsets.delete();
      lines = 0;
      foreach (commit_line[k])
        if (timed_first(k) && reachable(first_edge + delay + commit_line[k])) begin
          offset = commit_line[k] - nearest_start(commit_line[k]);
          offsets[offset] = 1;
          lines++;
        end
      if (offsets.num() > best_offsets || (offsets.num() == best_offsets && lines > best_lines)) begin
        best = delay;
        best_offsets = offsets.num();
        best_lines = lines;
      end
    end
    return best;
  endfunction

  // The configuration toggle leaves the bus side one hclk cycle after the data
  // phase of the COMMIT.GO write, and the commit reaches the chip side at the
  // first chip_clk edge after that. The write is placed so that this edge is
  // the one that holds the commit's line in the ingress register. When hclk is
  // slower than chip_clk some edges cannot be reached, and the commit then
  // takes the nearest edge with the same outcome for every period, so that
  // the model still holds.
  task automatic timed_commits();
    int k;
    int line;
    int offset;
    int exact;
    int moved;
    int next_start;
    int reached[int];
    int on_line[int];
    int named[int];
    longint target;
    longint arrival;
    longint next_arrival;
    real edge_ns;
    bit placed;
    int follow_line;
    int burst;
    bit done;
    bit settle;
    logic [31:0] go;
    string edges;
    k = 0;
    exact = 0;
    moved = 0;
    while (k < commit_line.size()) begin
      line = commit_line[k];
      target = case_start_edge + line;
      while (edge_count < target - COMMIT_LEAD)
        @(chip_tick);
      bus_claim();
      go = COMMIT_GO;
      while (k < commit_line.size() && commit_line[k] == line) begin
        if (commit_addr[k] == COMMIT_ADDR)
          go = commit_data[k];
        else
          reg_write(commit_addr[k], commit_data[k]);
        k++;
      end
      settle = go[1];

      // address phase from this hclk edge, data phase ends two edges later
      do begin
        @(posedge hclk);
        edge_ns = $realtime;
        arrival = commit_arrival(edge_ns);
        next_arrival = commit_arrival(edge_ns + hclk_period_ns);
      end while (arrival != target && next_arrival <= target);
      if (arrival != target && (!same_outcome(arrival, target)
                                || (same_outcome(next_arrival, target) && next_arrival - target < target - arrival))) begin
        @(posedge hclk);
        edge_ns = $realtime;
        arrival = next_arrival;
      end
      check(chip_edges_by(edge_ns) == edge_count, $sformatf("commit at line %0d: %0d chip_clk edges at %0.2f ns, counted %0d",
                                                            line, chip_edges_by(edge_ns), edge_ns, edge_count));
      placed = same_outcome(arrival, target);
      check(placed, $sformatf("commit at line %0d: no hclk edge lands it on chip_clk edge %0d or on one of the same outcome at hclk %0.2f ns",
                              line, target, hclk_period_ns));
      offset = nearest_start(line);
      named[line - offset] = 1;
      offset = int'(arrival - case_start_edge) - offset;
      if (placed)
        reached[offset] = 1;
      if (arrival == target) begin
        on_line[offset] = 1;
        exact++;
      end else if (placed) begin
        moved++;
      end
      // A commit named less than COMMIT_LEAD lines later follows in the same
      // burst, so that it is issued while this one is still in flight.
      follow_line = -1;
      bus_ops.delete();
      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, go));
      if (k < commit_line.size() && commit_line[k] < line + COMMIT_LEAD) begin
        follow_line = commit_line[k];
        go = COMMIT_GO;
        while (k < commit_line.size() && commit_line[k] == follow_line) begin
          if (commit_addr[k] == COMMIT_ADDR)
            go = commit_data[k];
          else
            bus_ops.push_back(bus_op(1'b1, commit_addr[k], commit_data[k]));
          k++;
        end
        bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, go));
        settle |= go[1];
      end
      if (placed) begin
        burst = bus_ops.size();
        bus_run(1'b1);
        done = 1'b1;
        foreach (bus_ops[i])
          done &= bus_ops[i].done && !bus_ops[i].error;
        check(done && $realtime - edge_ns > (burst + 1.0) * hclk_period_ns - 0.01
              && $realtime - edge_ns < (burst + 1.0) * hclk_period_ns + 0.01,
              $sformatf("commit at line %0d: %0d writes not complete without waits after the address phase", line,
                        burst));
      end
      // The model gives the following commit to the periods that start
      // ARRIVAL_LEAD or more lines after it, so it must be complete before
      // the first of them. The documents give no time for its transfer.
      wait_configured(500, $sformatf("commit at line %0d", line));
      if (settle)
        reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING,
                   $sformatf("commit at line %0d: SETTLING once COMMIT.BUSY has cleared", line));
      if (follow_line >= 0) begin
        next_start = follow_line + 1;
        while (next_start < case_lines.size() && !start_line(next_start))
          next_start++;
        check(edge_count < case_start_edge + next_start - ARRIVAL_LEAD,
              $sformatf("commit following line %0d: not complete before line %0d, %0d ahead of the next in_start", line,
                        next_start - ARRIVAL_LEAD, ARRIVAL_LEAD));
      end
      bus_release();
      $display("commit at line %0d reaches the chip side at chip_clk edge %0d, %0d cycles from in_start%s, %.2f ns after it left",
               line, arrival, offset, arrival == target ? "" : $sformatf(" (line %0d)", arrival - case_start_edge),
               (arrival - 0.5) * chip_period_ns - edge_ns - 3.0 * hclk_period_ns);
      if (follow_line >= 0)
        $display("commit issued after it complete by line %0d, named line %0d", edge_count - case_start_edge,
                 follow_line);
    end
    if (commit_line.size() > 0) begin
      edges = "";
      foreach (reached[r])
        edges = {edges, $sformatf(" %0d", r)};
      $display("timed commits: %0d on their line, %0d moved, %0d distinct edges from in_start reached:%s", exact, moved,
               reached.num(), edges);
      edges = "";
      foreach (named[n])
        if (!on_line.exists(n))
          edges = {edges, $sformatf(" %0d", n)};
      check(edges == "", $sformatf("no timed commit reached the chip side on its line at%s cycles from in_start", edges));
    end
  endtask

  // plays one case from reset and checks egress and reports
  task automatic play_case(string name, bit slow, bit figures);
    longint window;
    longint start_lines;
    real throughput;
    logic [31:0] data;
    int built_lanes;
    int delay;

    load_case(name);
    if (case_lines.size() == 0)
      return;
    // the bench cannot see the design's parameter, so a build of another
    // size names its lane count with +lanes
    built_lanes = 16;
    void'($value$plusargs("lanes=%d", built_lanes));
    if (case_lanes != "" && case_lanes != $sformatf("%0d", built_lanes)) begin
      fail($sformatf("case %s needs LANES %s, the design is built with %0d", name, case_lanes, built_lanes));
      return;
    end

    reset_both(10);
    configure_case(name);

    seen_seq = 0;
    seen_missed = 0;
    reports_checked = 0;
    missed_total = 0;
    released_count = 0;
    first_release_edge = -1;
    last_release_edge = -1;
    latency_min = 1 << 30;
    latency_max = -1;

    // line 0 is driven at the next edge and held in the ingress register one edge later
    if (commit_line.size() > 0) begin
      delay = stream_delay(edge_count + 3);
      $display("case %s: stream delayed by %0d chip_clk cycles for its timed commits", name, delay);
      repeat (delay) @(chip_tick);
    end
    @(chip_tick);
    start_lines = lines_driven;
    fork
      feed_case_lines();
    join_none
    @(chip_tick);
    case_start_edge = edge_count + 1;
    if (commit_line.size() > 0)
      fork
        timed_commits();
      join_none
    case_streaming = 1'b1;
    if (figures)
      $display("FIGURE stream_start_ns %0d", $time);

    fork
      report_reader(slow);
      begin
        while (lines_driven < start_lines + case_lines.size())
          @(chip_tick);
        wait_released(LATENCY + 100);
        chip_cycles(REPORT_DELAY);
        case_streaming = 1'b0;
      end
    join

    if (figures)
      $display("FIGURE stream_end_ns %0d", $time);

    // the newest report must be the model's last
    read_report(FAST_READ, "final report read");
    if (model_reports.num() > 0) begin
      check(seen_seq == model_last_seq, $sformatf("case %s: last REP_SEQ %0d, model's last report %0d", name, seen_seq,
                                                  model_last_seq));
      check(reports_checked > 0, $sformatf("case %s: no report seen", name));
      reg_read(IRQ_STATUS_ADDR, data);
      check(data[3:0] == events_up_to(model_last_seq), $sformatf("case %s: IRQ_STATUS %h at the end, expected %b", name,
                                                                 data, events_up_to(model_last_seq)));
      check(irq == |data[3:0], $sformatf("case %s: irq %b with IRQ_STATUS %h", name, irq, data));
    end
    if (slow)
      check(missed_total > 0, $sformatf("case %s: slow reads never skipped a report, REP_MISSED not exercised", name));

    $display("case %s: %0d chips released, latency %0d to %0d, %0d reports checked, %0d missed", name, released_count,
             latency_min, latency_max, reports_checked, missed_total);
    if (figures && released_count > 0) begin
      window = last_release_edge - first_release_edge + 1;
      throughput = real'(released_count) * 1000.0 / (real'(window) * chip_period_ns);
      $display("FIGURE throughput_mchip_s %.1f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", edge_count);
      check(latency_min == LATENCY && latency_max == LATENCY, "latency not constant");
    end
  endtask

  task automatic run_cases(string names, bit slow, bit figures);
    string name;
    int played;
    played = 0;
    name = "";
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        if (name != "") begin
          play_case(name, slow, figures);
          played++;
        end
        name = "";
      end else begin
        name = {name, string'(names[k])};
      end
    end
    check(played > 0, "no case named");
  endtask
