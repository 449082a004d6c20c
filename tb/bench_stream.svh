  localparam int SEGMENT_CHIPS = 64;
  localparam int SEGMENTS = 8;

  // compare modes of a released chip
  localparam int TIMING_ONLY = 0;
  localparam int EXACT = 1;
  localparam int CHANGED = 2;
  localparam int UNCHANGED_OR_ZERO = 3;

  typedef struct {
    bit          valid;
    bit          start;
    logic [95:0] data;
    bit          released;
    bit          out_start;
    logic [95:0] out_data;
    int          compare;
    int          tag;
    int          index;
  } chip_line_t;

  typedef struct {
    longint      in_edge;
    bit          start;
    logic [95:0] data;
    logic [95:0] in_data;
    int          compare;
    int          tag;
    int          index;
  } release_t;

  chip_line_t stream[$];
  release_t   pending[$];
  longint     edge_count = 0;
  longint     lines_driven = 0;
  bit         chip_release_request = 1'b0;
  bit         chip_hold = 1'b1;
  bit         filler_valid = 1'b0;
  bit         outputs_armed = 1'b0;
  event       chip_tick;

  longint     released_count = 0;
  longint     first_release_edge = -1;
  longint     last_release_edge = -1;
  int         latency_min = 1 << 30;
  int         latency_max = -1;
  int         changed_chips[int];
  int         unchanged_chips[int];
  int         zero_chips[int];
  int         released_chips[int];
  // the same per segment, indexed by period tag x SEGMENTS + segment
  int         unchanged_segment_chips[int];
  int         zero_segment_chips[int];

  function automatic void monitor_outputs();
    release_t head;
    longint loaded;
    int latency;
    int segment;
    loaded = edge_count - 1;
    if (!outputs_armed)
      return;
    if (out_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("out_valid with no chip due (out_start %0b, out_data %h)", out_start, out_data));
        return;
      end
      head = pending.pop_front();
      latency = int'(loaded - head.in_edge);
      check(latency == LATENCY, $sformatf("chip %0d (period %0d) left %0d cycles after ingress, expected %0d",
                                          head.index, head.tag, latency, LATENCY));
      check(out_start === head.start, $sformatf("chip %0d (period %0d) out_start %0b, expected %0b",
                                                head.index, head.tag, out_start, head.start));
      if (head.compare == EXACT)
        check(out_data === head.data, $sformatf("chip %0d (period %0d) out_data mismatch: %h, expected %h",
                                                head.index, head.tag, out_data, head.data));
      if (head.compare == CHANGED && out_data !== head.in_data) begin
        if (changed_chips.exists(head.tag))
          changed_chips[head.tag]++;
        else
          changed_chips[head.tag] = 1;
      end
      if (head.compare == UNCHANGED_OR_ZERO) begin
        segment = head.tag * SEGMENTS + head.index / SEGMENT_CHIPS;
        if (out_data === head.in_data) begin
          unchanged_chips[head.tag] = unchanged_chips.exists(head.tag) ? unchanged_chips[head.tag] + 1 : 1;
          unchanged_segment_chips[segment] = unchanged_segment_chips.exists(segment) ?
                                             unchanged_segment_chips[segment] + 1 : 1;
        end
        if (out_data === '0) begin
          zero_chips[head.tag] = zero_chips.exists(head.tag) ? zero_chips[head.tag] + 1 : 1;
          zero_segment_chips[segment] = zero_segment_chips.exists(segment) ? zero_segment_chips[segment] + 1 : 1;
        end
      end
      if (released_chips.exists(head.tag))
        released_chips[head.tag]++;
      else
        released_chips[head.tag] = 1;
      released_count++;
      if (first_release_edge < 0)
        first_release_edge = loaded;
      last_release_edge = loaded;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end else if (pending.size() > 0 && pending[0].in_edge + LATENCY <= loaded) begin
      head = pending.pop_front();
      fail($sformatf("chip %0d (period %0d) missing: out_valid low %0d cycles after ingress",
                     head.index, head.tag, LATENCY));
    end
  endfunction

  function automatic void drive_next();
    chip_line_t line;
    release_t due;
    if (!chip_hold && stream.size() > 0) begin
      line = stream.pop_front();
      in_valid_drive <= line.valid;
      in_start_drive <= line.start;
      in_data_drive <= line.data;
      lines_driven++;
      if (line.released) begin
        due.in_edge = edge_count + 1;
        due.start = line.out_start;
        due.data = line.out_data;
        due.in_data = line.data;
        due.compare = line.compare;
        due.tag = line.tag;
        due.index = line.index;
        pending.push_back(due);
      end
    end else if (chip_hold) begin
      in_valid_drive <= random32() % 4 != 0;
      in_start_drive <= random32() % 8 == 0;
      in_data_drive <= random_chip();
    end else begin
      in_valid_drive <= filler_valid;
      in_start_drive <= filler_valid ? 1'b0 : random32() % 4 == 0;
      in_data_drive <= random_chip();
    end
  endfunction

  // ingress, egress and the edge count
  always @(posedge chip_clk) begin
    edge_count++;
    monitor_outputs();
    if (chip_release_request) begin
      chip_rst_n_drive <= 1'b1;
      chip_release_request = 1'b0;
      chip_hold = 1'b0;
    end
    drive_next();
    ->chip_tick;
  end

  // egress rules
  always @(posedge chip_clk) begin
    if (outputs_armed) begin
      assert (!$isunknown({out_valid, out_start, out_data}))
      else $error("egress unknown after reset");
      assert (out_valid || !out_start)
      else $error("out_start without out_valid");
      assert (out_valid || out_data == '0)
      else $error("out_data %h while out_valid is low", out_data);
      if (!chip_rst_n)
        assert (!out_valid)
        else $error("out_valid during chip_rst_n");
    end
  end

  function automatic chip_line_t idle_line();
    chip_line_t line;
    line.valid = 1'b0;
    line.start = random32() % 4 == 0;
    line.data = random_chip();
    line.released = 1'b0;
    line.out_start = 1'b0;
    line.out_data = '0;
    line.compare = TIMING_ONLY;
    line.tag = -1;
    line.index = -1;
    return line;
  endfunction

  // a period of random chips, released unchanged unless compare says otherwise
  function automatic void queue_period(int compare, int tag, bit released = 1'b1, int length = PERIOD_CHIPS,
                                       bit with_start = 1'b1, bit muted = 1'b0);
    chip_line_t line;
    for (int k = 0; k < length; k++) begin
      line.valid = 1'b1;
      line.start = with_start && k == 0;
      line.data = muted ? '0 : random_chip();
      line.released = released;
      line.out_start = k == 0;
      line.out_data = line.data;
      line.compare = compare;
      line.tag = tag;
      line.index = k;
      stream.push_back(line);
    end
  endfunction

  function automatic void queue_idle(int cycles);
    for (int k = 0; k < cycles; k++)
      stream.push_back(idle_line());
  endfunction

  task automatic chip_cycles(int cycles);
    repeat (cycles) @(chip_tick);
  endtask

  task automatic wait_stream_empty(int limit);
    int cycles;
    cycles = 0;
    while (stream.size() > 0 && cycles < limit) begin
      @(chip_tick);
      cycles++;
    end
    check(stream.size() == 0, $sformatf("stream of %0d lines not driven in %0d cycles", stream.size(), limit));
  endtask

  task automatic wait_released(int limit);
    int cycles;
    cycles = 0;
    while ((stream.size() > 0 || pending.size() > 0) && cycles < limit) begin
      @(chip_tick);
      cycles++;
    end
    check(stream.size() == 0 && pending.size() == 0,
          $sformatf("%0d lines and %0d released chips still due after %0d cycles", stream.size(), pending.size(), limit));
  endtask

  function automatic void check_period_count(int tag, int expected, string what);
    int seen;
    seen = released_chips.exists(tag) ? released_chips[tag] : 0;
    check(seen == expected, $sformatf("%s: period %0d released %0d chips, expected %0d", what, tag, seen, expected));
  endfunction
