  // Whole segments are blanked with a ratio of 0, so that every judged segment
  // of random chips is a detection and every segment that is not judged
  // leaves unchanged.
  function automatic logic [31:0] blanking_ctrl(logic [7:0] groups);
    return {16'd0, groups, 8'h03};
  endfunction

  localparam int LANE_DELAY = 64;
  localparam int DECISION_STAGES = 69;

  // per period tag, the segments that must leave unchanged, every other one blanked
  bit [7:0] unjudged_segments[int];
  bit       muted_periods[int];

  // the bench cannot see LANES, so a build of another size names it with +lanes
  function automatic int settle_lanes();
    int lanes;
    lanes = 16;
    void'($value$plusargs("lanes=%d", lanes));
    return lanes;
  endfunction

  // Segments not judged from the one that restarts, whose lane 0 gives way to
  // the load, or from the first one whose updates count after reset or a
  // wait, with every lane sweeping.
  function automatic int unjudged_count(bit restart);
    int count;
    int segments;
    count = restart ? settle_lanes() - 1 : settle_lanes();
    segments = 1;
    while (count < 64) begin
      count += settle_lanes();
      segments++;
    end
    return segments;
  endfunction

  // marks count segments from segment of period tag, returns the last one as tag x SEGMENTS + segment
  function automatic int mark_unjudged(int tag, int segment, int count);
    int t;
    int s;
    for (int k = 0; k < count; k++) begin
      t = tag + (segment + k) / SEGMENTS;
      s = (segment + k) % SEGMENTS;
      if (!unjudged_segments.exists(t))
        unjudged_segments[t] = 8'h00;
      unjudged_segments[t][s] = 1'b1;
    end
    return (tag * SEGMENTS + segment + count - 1);
  endfunction

  function automatic bit [7:0] judged_after(bit restart);
    bit [7:0] pattern;
    pattern = 8'hff;
    for (int k = 0; k < unjudged_count(restart) && k < SEGMENTS; k++)
      pattern[k] = 1'b0;
    return pattern;
  endfunction

  function automatic void check_segments(int first, int last, string what);
    int key;
    int unchanged;
    int zero;
    bit [7:0] pattern;
    for (int tag = first; tag <= last; tag++) begin
      if (muted_periods.exists(tag))
        continue;
      pattern = unjudged_segments.exists(tag) ? unjudged_segments[tag] : 8'h00;
      for (int s = 0; s < SEGMENTS; s++) begin
        key = tag * SEGMENTS + s;
        unchanged = unchanged_segment_chips.exists(key) ? unchanged_segment_chips[key] : 0;
        zero = zero_segment_chips.exists(key) ? zero_segment_chips[key] : 0;
        if (pattern[s])
          check(unchanged == SEGMENT_CHIPS, $sformatf("%s: period %0d segment %0d is not judged, %0d of its chips unchanged",
                                                      what, tag, s, unchanged));
        else
          check(zero == SEGMENT_CHIPS, $sformatf("%s: period %0d segment %0d is judged, %0d of its chips blanked", what,
                                                 tag, s, zero));
      end
    end
  endfunction

  // The floor update that ends a settling is made in the lane readout of the
  // last segment that is not judged. That readout starts when the segment's
  // last chip reaches the lanes and ends before its decisions are written.
  function automatic longint readout_first(int tag, int segment);
    return feeder_start[tag] + SEGMENT_CHIPS * segment + SEGMENT_CHIPS - 1 + LANE_DELAY;
  endfunction

  function automatic longint readout_last(int tag, int segment);
    return readout_first(tag, segment) + DECISION_STAGES + cycles_up(4.0 * hclk_period_ns, chip_period_ns) + 1;
  endfunction

  function automatic realtime chip_edge_after(realtime at, int count);
    return chip_period_ns * ($floor(at / chip_period_ns - 0.5) + 0.5 + count);
  endfunction

  function automatic realtime hclk_edge_after(realtime at, int count);
    return hclk_phase_ns + hclk_period_ns * ($floor((at - hclk_phase_ns) / hclk_period_ns) + count);
  endfunction

  // STATUS reads taken in the background, with the chip_clk edge that ended each one
  longint settling_edges[$];
  bit     settling_values[$];
  bit     settling_polling = 1'b0;
  bit     settling_poller_done = 1'b1;

  task automatic poll_settling();
    settling_poller_done = 1'b0;
    while (settling_polling) begin
      bus_claim();
      bus_ops.delete();
      bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
      bus_run();
      if (bus_ops[0].done && !bus_ops[0].error) begin
        settling_edges.push_back(bus_ops[0].done_edge);
        settling_values.push_back(bus_ops[0].rdata[3]);
      end
      bus_release();
      bus_cycles(4);
    end
    settling_poller_done = 1'b1;
  endtask

  function automatic void check_level(longint from, longint to, bit value, string what);
    int reads;
    int wrong;
    longint first_wrong;
    reads = 0;
    wrong = 0;
    first_wrong = -1;
    foreach (settling_edges[k])
      if (settling_edges[k] >= from && settling_edges[k] <= to) begin
        reads++;
        if (settling_values[k] != value) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = settling_edges[k];
        end
      end
    check(reads > 0, $sformatf("%s: STATUS not read between chip_clk edges %0d and %0d", what, from, to));
    check(wrong == 0, $sformatf("%s: SETTLING read %0b in %0d of %0d reads between chip_clk edges %0d and %0d, first at %0d",
                                what, !value, wrong, reads, from, to, first_wrong));
  endfunction

  // one settling each: SETTLING reads 0 from quiet to the request, 1 from the
  // first clear of BUSY until the readout of the last segment not judged, and
  // 0 again after it
  typedef struct {
    longint quiet;
    longint from;
    int     tag;
    int     segment;
    string  what;
  } settling_span_t;

  settling_span_t settling_spans[$];

  function automatic void add_span(longint quiet, longint from, int last, string what);
    settling_span_t span;
    span.quiet = quiet;
    span.from = from;
    span.tag = last / SEGMENTS;
    span.segment = last % SEGMENTS;
    span.what = what;
    settling_spans.push_back(span);
  endfunction

  function automatic void check_spans(longint last_edge);
    longint settled;
    settled = -1;
    foreach (settling_spans[k]) begin
      if (settled >= 0)
        check_level(settled, settling_spans[k].quiet, 1'b0, {settling_spans[k].what, ", before"});
      check_level(settling_spans[k].from, readout_first(settling_spans[k].tag, settling_spans[k].segment) - 1, 1'b1,
                  settling_spans[k].what);
      settled = readout_last(settling_spans[k].tag, settling_spans[k].segment);
    end
    if (settled >= 0)
      check_level(settled, last_edge, 1'b0, "after the last settling");
  endfunction

  localparam int SETTLE_POLLS = 20;
  localparam int SHORT_POLLS = 7;

  // COMMIT with GO and SETTLE from the next hclk edge, then COMMIT and STATUS
  // in turn. With in_flight a plain COMMIT.GO goes first, so that the request
  // is made while that transfer is in flight. Returns the chip_clk edge that
  // ended the first read of BUSY as 0.
  task automatic settle_commit(bit in_flight, string what, output longint clear_edge, input int polls = SETTLE_POLLS);
    realtime start_ns;
    realtime first_end;
    realtime taken_ns;
    realtime visible_ns;
    realtime busy_ns;
    int first_read;
    int clear;

    bus_claim();
    @(posedge hclk);
    start_ns = $realtime;
    bus_ops.delete();
    if (in_flight)
      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO | COMMIT_SETTLE));
    first_read = bus_ops.size();
    for (int k = 0; k < polls; k++) begin
      bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
      bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
    end
    bus_run(1'b1);
    bus_release();

    clear = -1;
    for (int k = first_read; k < bus_ops.size() && clear < 0; k += 2)
      if (!bus_ops[k].rdata[0])
        clear = k;
    clear_edge = clear >= 0 ? bus_ops[clear].done_edge : edge_count;
    check(clear >= 0, $sformatf("%s: COMMIT.BUSY still 1 %0d hclk cycles after the write", what, 2 * polls));
    if (clear < 0)
      return;

    // SETTLING reads 1 no later than BUSY clears
    for (int k = clear + 1; k < bus_ops.size(); k += 2)
      check(bus_ops[k].rdata[3], $sformatf("%s: STATUS %h %0d hclk cycles after COMMIT.BUSY read 0", what,
                                           bus_ops[k].rdata, k - clear));

    // Register accesses have no wait states, so access k ends k + 2 hclk
    // cycles after the burst starts. The request leaves with the second
    // transfer, no earlier than the first one ends at the third hclk edge
    // after its E + 2, and rises on the chip side one edge after that
    // transfer's E. The synchronizer shows it from the second hclk edge after.
    if (in_flight) begin
      first_end = hclk_edge_after(chip_edge_after(start_ns + 3.0 * hclk_period_ns, 3) + 2.0 * chip_period_ns, 3);
      taken_ns = chip_edge_after(first_end, 3);
      visible_ns = hclk_edge_after(taken_ns + chip_period_ns, 2);
      busy_ns = hclk_edge_after(taken_ns + 2.0 * chip_period_ns, 3) + hclk_period_ns;
      for (int k = first_read + 1; k < bus_ops.size(); k += 2)
        check(!bus_ops[k].rdata[3] || start_ns + (k + 2) * hclk_period_ns > visible_ns + 0.01,
              $sformatf("%s: SETTLING read 1 %.1f ns after the writes, before the second transfer can be taken (%.1f ns)",
                        what, (k + 2) * hclk_period_ns, visible_ns - start_ns));
      check(start_ns + (clear + 2) * hclk_period_ns > busy_ns - 0.01,
            $sformatf("%s: COMMIT.BUSY read 0 %.1f ns after the writes, before the second transfer can end (%.1f ns)",
                      what, (clear + 2) * hclk_period_ns, busy_ns - start_ns));
    end
    $display("%s: BUSY read 0 at chip_clk edge %0d, %0d hclk cycles after the writes", what, clear_edge, clear + 2);
  endtask

  // the request must reach the chip side before the segment is announced
  function automatic void check_placed(int tag, int segment, longint clear_edge, string what);
    check(clear_edge < feeder_start[tag] + SEGMENT_CHIPS * segment,
          $sformatf("%s: COMMIT.BUSY cleared at chip_clk edge %0d, segment %0d of period %0d announced at %0d", what,
                    clear_edge, segment, tag, feeder_start[tag] + SEGMENT_CHIPS * segment));
  endfunction

  // the poller shares the master, so writes and reads while it runs claim it first
  task automatic claimed_commit(logic [31:0] ctrl, string what);
    bus_claim();
    reg_write(CTRL_ADDR, ctrl);
    commit(what);
    bus_release();
  endtask

  // waits for chip of the period now entering, after the given number of new periods
  task automatic wait_segment_start(int periods, int segment, output int tag);
    if (periods > 0)
      wait_periods(periods);
    wait_fed_chip(SEGMENT_CHIPS * segment + 1);
    tag = feeder_tag - 1;
  endtask

  task automatic run_settle_mask();
    longint clear_edge;
    longint first_clear;
    longint quiet;
    int first_tag;
    int tag;

    settling_spans.delete();
    settling_edges.delete();
    settling_values.delete();
    reset_both(10);
    reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING, "SETTLING after chip_rst_n, before any update");
    reg_write(CTRL_ADDR, blanking_ctrl(8'hff));
    reg_write(RATIO_ADDR, 32'h0);
    commit("whole segments blanked at a ratio of 0");

    // the settling after reset, every group sweeping
    quiet = edge_count;
    settling_polling = 1'b1;
    fork
      poll_settling();
    join_none
    start_feeder(UNCHANGED_OR_ZERO);
    wait_segment_start(1, 0, first_tag);
    add_span(quiet, quiet, mark_unjudged(first_tag, 0, unjudged_count(1'b0)), "settling after chip_rst_n");

    // one request in a running period, taken by segment 2
    wait_segment_start(2, 1, tag);
    quiet = edge_count;
    settle_commit(1'b0, "one request", clear_edge);
    check_placed(tag, 2, clear_edge, "one request");
    add_span(quiet, clear_edge, mark_unjudged(tag, 2, unjudged_count(1'b1)), "one request");

    // two requests before segment 2 is announced restart once, the first
    // with few reads behind it so that both fit between two announcements
    wait_segment_start(2, 1, tag);
    quiet = edge_count;
    settle_commit(1'b0, "first of two requests", first_clear, SHORT_POLLS);
    settle_commit(1'b0, "second of two requests", clear_edge);
    check_placed(tag, 2, clear_edge, "two requests");
    add_span(quiet, first_clear, mark_unjudged(tag, 2, unjudged_count(1'b1)), "two requests");

    // a second request, taken by segment 4, restarts the running settling again
    wait_segment_start(2, 1, tag);
    quiet = edge_count;
    settle_commit(1'b0, "request before segment 2", first_clear);
    check_placed(tag, 2, first_clear, "request before segment 2");
    wait_segment_start(0, 3, tag);
    settle_commit(1'b0, "request before segment 4", clear_edge);
    check_placed(tag, 4, clear_edge, "request before segment 4");
    void'(mark_unjudged(tag, 2, 2));
    add_span(quiet, first_clear, mark_unjudged(tag, 4, unjudged_count(1'b1)), "request during a settling");

    // a request made while a commit is in flight
    wait_segment_start(3, 1, tag);
    quiet = edge_count;
    settle_commit(1'b1, "request during a transfer", clear_edge);
    check_placed(tag, 2, clear_edge, "request during a transfer");
    add_span(quiet, clear_edge, mark_unjudged(tag, 2, unjudged_count(1'b1)), "request during a transfer");

    // a request held with no traffic, taken by segment 0 of the next period
    wait_periods(2);
    feeder_on = 1'b0;
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    quiet = edge_count;
    settle_commit(1'b0, "request between periods", clear_edge);
    wait_ns(3000.0);
    bus_claim();
    reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING, "request held with no traffic");
    bus_release();
    start_feeder(UNCHANGED_OR_ZERO);
    wait_segment_start(1, 0, tag);
    add_span(quiet, clear_edge, mark_unjudged(tag, 0, unjudged_count(1'b1)), "request between periods");

    // a request in muted periods waits for the input, because zero magnitudes do not count
    wait_segment_start(1, 1, tag);
    feeder_muted = 1'b1;
    wait_segment_start(1, 1, tag);
    quiet = edge_count;
    settle_commit(1'b0, "request while muted", clear_edge);
    check_placed(tag, 2, clear_edge, "request while muted");
    muted_periods[tag] = 1'b1;
    muted_periods[tag + 1] = 1'b1;
    wait_segment_start(1, 1, tag);
    feeder_muted = 1'b0;
    add_span(quiet, clear_edge, mark_unjudged(tag + 1, 0, unjudged_count(1'b0)), "request while muted");

    // a request with every group disabled waits until a group is enabled
    wait_segment_start(2, 1, tag);
    claimed_commit(blanking_ctrl(8'h00), "every group disabled");
    wait_segment_start(1, 1, tag);
    quiet = edge_count;
    settle_commit(1'b0, "request with every group disabled", clear_edge);
    wait_segment_start(1, 1, tag);
    claimed_commit(blanking_ctrl(8'hff), "every group enabled");
    void'(mark_unjudged(tag - 1, 0, 2 * SEGMENTS));
    add_span(quiet, clear_edge, mark_unjudged(tag + 1, 0, unjudged_count(1'b0)),
             "request with every group disabled");

    wait_periods(2);
    feeder_on = 1'b0;
    wait_released(3 * PERIOD_CHIPS + LATENCY);
    settling_polling = 1'b0;
    wait (settling_poller_done);
    check_fed_periods(first_tag, feeder_tag - 1, "settling traffic");
    check_segments(first_tag, feeder_tag - 1, "settling traffic");
    check_spans(edge_count);
    check(latency_min == LATENCY && latency_max == LATENCY, $sformatf("latency %0d to %0d", latency_min, latency_max));
    $display("settle mask: periods %0d to %0d, %0d settlings, %0d SETTLING reads", first_tag, feeder_tag - 1,
             settling_spans.size(), settling_edges.size());
  endtask

  // Steps place each reset in every cycle of the transfer that carries a
  // request, from the data phase of the COMMIT write (cycle n) to two hclk
  // cycles after BUSY can clear, in chip_clk cycles for one reset alone and
  // in hclk cycles for both. The period that follows shows by its judged
  // segments whether the request was taken: at LANES = 16 segments 0 to 4
  // are not judged after a restart, 0 to 3 after chip_rst_n alone, none
  // otherwise. At 48 lanes both leave two, so the outcome of chip_rst_n
  // cannot be told there.
  localparam bit [7:0] DETECT_SETTLED = 8'hff;

  task automatic settle_config(bit bus_side);
    if (bus_side) begin
      reg_write(CTRL_ADDR, blanking_ctrl(8'hff));
      reg_write(RATIO_ADDR, 32'h0);
      reg_write(IRQ_CFG_ADDR, IRQ_EVERY_REPORT);
    end
    commit("blanking at a ratio of 0");
  endtask

  task automatic settle_period(int tag, string what, output bit [7:0] detect);
    reg_write(IRQ_STATUS_ADDR, 32'hf);
    queue_period(UNCHANGED_OR_ZERO, tag);
    wait_released(2 * PERIOD_CHIPS + LATENCY);
    wait_arrival_flag(what);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR));
    bus_ops.push_back(bus_op(1'b0, REP_DETECT_ADDR));
    bus_run();
    detect = bus_ops[1].rdata[7:0];
    unjudged_segments[tag] = ~detect;
    check_period_count(tag, PERIOD_CHIPS, what);
    check_segments(tag, tag, what);
  endtask

  task automatic run_reset_settle();
    logic [31:0] status_word;
    bit [7:0] detect;
    bit [7:0] expected;
    bit [7:0] other;
    bit settling;
    bit either;
    int last_step;
    int tag;
    int steps;
    int restarts;
    realtime start_ns;
    realtime data_ns;
    realtime leave_ns;
    realtime pass_first;
    realtime pass_last;
    realtime reset_fall;
    string what;
    bit [7:0] restart_detect;
    bit [7:0] reset_detect;

    restart_detect = judged_after(1'b1);
    reset_detect = judged_after(1'b0);
    reset_both(10);
    settle_config(1'b1);
    tag = 6000;
    settle_period(tag, "settling after reset", detect);
    check(detect == reset_detect, $sformatf("first period after reset detects %h, expected %h", detect, reset_detect));
    tag++;

    steps = 0;
    restarts = 0;
    for (int kind = CHIP_RESET; kind <= BOTH_RESETS; kind++) begin
      last_step = commit_busy_cycles() + 2;
      if (kind != BOTH_RESETS)
        last_step = cycles_up(last_step * hclk_period_ns, chip_period_ns);
      for (int step = 0; step <= last_step; step++) begin
        what = $sformatf("%s in %s step %0d of a request", reset_name(kind), kind == BOTH_RESETS ? "hclk" : "chip_clk",
                         step);
        reg_expect(STATUS_ADDR, STATUS_SETTLING, 32'h0, {what, ": settled before"});
        chip_reset_fall = 0;
        bus_reset_fall = 0;

        @(posedge hclk);
        start_ns = $realtime;
        data_ns = start_ns + hclk_period_ns;
        leave_ns = data_ns + 2.0 * hclk_period_ns;
        fork
          begin
            bus_ops.delete();
            bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO | COMMIT_SETTLE));
            bus_run(1'b1);
          end
          begin
            wait_ns(hclk_period_ns);
            if (kind == BOTH_RESETS)
              wait_ns(step * hclk_period_ns + real'(random_range(500, int'((hclk_period_ns - 1.0) * 1000.0))) / 1000.0);
            else if (step == 0)
              wait_ns((chip_edge_after(data_ns, 1) - data_ns) * real'(random_range(100, 900)) / 1000.0);
            else begin
              repeat (step) @(posedge chip_clk);
              wait_ns(real'(random_range(500, int'((chip_period_ns - 0.5) * 1000.0))) / 1000.0);
            end
            pulse_reset(kind, what);
          end
        join
        reset_fall = kind == BUS_RESET ? bus_reset_fall : chip_reset_fall;
        if (kind == BOTH_RESETS && bus_reset_fall < reset_fall)
          reset_fall = bus_reset_fall;

        // The request leaves at the end of cycle n + 1 and passes the chip
        // side's synchronizer (E - 1) at the second or third chip_clk edge after.
        pass_first = chip_edge_after(leave_ns, 2);
        pass_last = pass_first + chip_period_ns;
        either = 1'b0;
        other = kind == BUS_RESET ? DETECT_SETTLED : reset_detect;
        if (kind == BUS_RESET) begin
          expected = reset_fall > pass_last ? restart_detect : DETECT_SETTLED;
          either = reset_fall > pass_first && reset_fall < pass_last;
        end else if (kind == CHIP_RESET) begin
          expected = reset_fall < leave_ns ? restart_detect : reset_detect;
          either = reset_fall > leave_ns - 0.3 && reset_fall < leave_ns + 0.3;
        end else begin
          expected = reset_detect;
        end

        wait_configured(500, what);
        settle_config(kind != CHIP_RESET);
        reg_read(STATUS_ADDR, status_word);
        settling = status_word[3];
        settle_period(tag, what, detect);
        if (either)
          check(detect == restart_detect || detect == other, $sformatf("%s: period detects %h, expected %h or %h", what,
                                                                       detect, restart_detect, other));
        else
          check(detect == expected, $sformatf("%s: period detects %h, expected %h", what, detect, expected));
        if (kind == BUS_RESET)
          check(settling == (detect == restart_detect),
                $sformatf("%s: SETTLING %0b with no traffic, period detects %h", what, settling, detect));
        else
          check(settling, $sformatf("%s: SETTLING 0 after chip_rst_n with no traffic", what));
        reg_expect(STATUS_ADDR, STATUS_SETTLING, 32'h0, {what, ": settled after the period"});
        if (detect == restart_detect)
          restarts++;
        $display("%s: %.1f ns after the data phase, %.1f ns after the request left, period detects %h%s", what,
                 reset_fall - data_ns, reset_fall - leave_ns, detect, either ? " (either outcome)" : "");
        tag++;
        steps++;
      end
    end
    $display("%0d resets stepped through requests, %0d restarts", steps, restarts);
  endtask
