diff --git a/design.json b/design.json
index a8156ef..d535ddc 100644
--- a/design.json
+++ b/design.json
@@ -58,14 +58,14 @@
     "plusargs": [
       "+test=workload",
       "+test=track_drift,reset_settings_clean,near_tracks,reset_settings_sidelobe,aborts",
-      "+test=mask_modes,whole_segment,muted_floor,full_scale",
+      "+test=mask_modes,whole_segment,muted_floor,full_scale,muted_restart,settle_tracks,settle_requests",
       "+test=group7_block,set_change +hclk_ns=30",
-      "+test=bus,second_change +watchdog_us=4000",
+      "+test=bus,second_change,settle_mask +watchdog_us=4000",
       "+test=reset_chip",
       "+test=reset_bus",
-      "+test=reset_min,reset_code,reset_report +seed=1 +watchdog_us=8000",
+      "+test=reset_min,reset_code,reset_report,reset_settle +seed=1 +watchdog_us=8000",
       "+test=reports",
-      "+test=commit_timing +hclk_ns=12.5",
+      "+test=commit_timing,settle_commits +hclk_ns=12.5",
       "+test=abort_count",
       "+test=dropped_reports +hclk_ns=4000"
     ],
diff --git a/tb/bench_bus.svh b/tb/bench_bus.svh
index 4fdf386..8f744b2 100644
--- a/tb/bench_bus.svh
+++ b/tb/bench_bus.svh
@@ -15,6 +15,9 @@
   localparam logic [11:0] CODE_ADDR = 12'h800;
 
   localparam logic [31:0] ID_VALUE = 32'h5249_5330;
+  localparam logic [31:0] COMMIT_GO = 32'h1;
+  localparam logic [31:0] COMMIT_SETTLE = 32'h2;
+  localparam logic [31:0] STATUS_SETTLING = 32'h8;
   localparam int BUS_LIMIT = 4000;
 
   typedef struct {
diff --git a/tb/bench_case.svh b/tb/bench_case.svh
index f199329..8054de1 100644
--- a/tb/bench_case.svh
+++ b/tb/bench_case.svh
@@ -433,6 +433,7 @@
     int next;
     int k;
     int line;
+    logic [31:0] go;
     next = 0;
     k = 0;
     while (k < change_line.size()) begin
@@ -444,12 +445,19 @@
       while (stream.size() > CHANGE_LEAD)
         @(chip_tick);
       bus_claim();
+      go = COMMIT_GO;
       while (k < change_line.size() && change_line[k] == line) begin
-        reg_write(change_addr[k], change_data[k]);
+        if (change_addr[k] == COMMIT_ADDR)
+          go = change_data[k];
+        else
+          reg_write(change_addr[k], change_data[k]);
         k++;
       end
-      reg_write(COMMIT_ADDR, 32'h1);
+      reg_write(COMMIT_ADDR, go);
       wait_configured(500, $sformatf("change at line %0d", line));
+      if (go[1])
+        reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING,
+                   $sformatf("change at line %0d: SETTLING once COMMIT.BUSY has cleared", line));
       bus_release();
       check(stream.size() > 0, $sformatf("change at line %0d not complete before the stream reached it", line));
       $display("change at line %0d complete %0d lines ahead", line, stream.size());
@@ -596,6 +604,8 @@
     int follow_line;
     int burst;
     bit done;
+    bit settle;
+    logic [31:0] go;
     string edges;
     k = 0;
     exact = 0;
@@ -606,10 +616,15 @@
       while (edge_count < target - COMMIT_LEAD)
         @(chip_tick);
       bus_claim();
+      go = COMMIT_GO;
       while (k < commit_line.size() && commit_line[k] == line) begin
-        reg_write(commit_addr[k], commit_data[k]);
+        if (commit_addr[k] == COMMIT_ADDR)
+          go = commit_data[k];
+        else
+          reg_write(commit_addr[k], commit_data[k]);
         k++;
       end
+      settle = go[1];
 
       // address phase from this hclk edge, data phase ends two edges later
       do begin
@@ -644,14 +659,19 @@
       // burst, so that it is issued while this one is still in flight.
       follow_line = -1;
       bus_ops.delete();
-      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
+      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, go));
       if (k < commit_line.size() && commit_line[k] < line + COMMIT_LEAD) begin
         follow_line = commit_line[k];
+        go = COMMIT_GO;
         while (k < commit_line.size() && commit_line[k] == follow_line) begin
-          bus_ops.push_back(bus_op(1'b1, commit_addr[k], commit_data[k]));
+          if (commit_addr[k] == COMMIT_ADDR)
+            go = commit_data[k];
+          else
+            bus_ops.push_back(bus_op(1'b1, commit_addr[k], commit_data[k]));
           k++;
         end
-        bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, 32'h1));
+        bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, go));
+        settle |= go[1];
       end
       if (placed) begin
         burst = bus_ops.size();
@@ -668,6 +688,9 @@
       // ARRIVAL_LEAD or more lines after it, so it must be complete before
       // the first of them. The documents give no time for its transfer.
       wait_configured(500, $sformatf("commit at line %0d", line));
+      if (settle)
+        reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING,
+                   $sformatf("commit at line %0d: SETTLING once COMMIT.BUSY has cleared", line));
       if (follow_line >= 0) begin
         next_start = follow_line + 1;
         while (next_start < case_lines.size() && !start_line(next_start))
diff --git a/tb/bench_runs.svh b/tb/bench_runs.svh
index dcbf254..830a91b 100644
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -88,6 +88,7 @@
 
   // continuous periods of random chips
   bit     feeder_on = 1'b0;
+  bit     feeder_muted = 1'b0;
   int     feeder_mode = EXACT;
   int     feeder_tag = 0;
   int     feeder_modes[int];
@@ -98,7 +99,7 @@
       if (stream.size() == 0 && !chip_hold) begin
         feeder_modes[feeder_tag] = feeder_mode;
         feeder_start[feeder_tag] = edge_count + 2;
-        queue_period(feeder_mode, feeder_tag);
+        queue_period(feeder_mode, feeder_tag, 1'b1, PERIOD_CHIPS, 1'b1, feeder_muted);
         feeder_tag++;
       end
       @(chip_tick);
diff --git a/tb/bench_settle.svh b/tb/bench_settle.svh
new file mode 100644
index 0000000..185b195
--- /dev/null
+++ b/tb/bench_settle.svh
@@ -0,0 +1,529 @@
+  // Whole segments are blanked with a ratio of 0, so that every judged segment
+  // of random chips is a detection and every segment that is not judged
+  // leaves unchanged.
+  function automatic logic [31:0] blanking_ctrl(logic [7:0] groups);
+    return {16'd0, groups, 8'h03};
+  endfunction
+
+  localparam int LANE_DELAY = 64;
+  localparam int DECISION_STAGES = 69;
+
+  // per period tag, the segments that must leave unchanged, every other one blanked
+  bit [7:0] unjudged_segments[int];
+  bit       muted_periods[int];
+
+  // the bench cannot see LANES, so a build of another size names it with +lanes
+  function automatic int settle_lanes();
+    int lanes;
+    lanes = 16;
+    void'($value$plusargs("lanes=%d", lanes));
+    return lanes;
+  endfunction
+
+  // Segments not judged from the one that restarts, whose lane 0 gives way to
+  // the load, or from the first one whose updates count after reset or a
+  // wait, with every lane sweeping.
+  function automatic int unjudged_count(bit restart);
+    int count;
+    int segments;
+    count = restart ? settle_lanes() - 1 : settle_lanes();
+    segments = 1;
+    while (count < 64) begin
+      count += settle_lanes();
+      segments++;
+    end
+    return segments;
+  endfunction
+
+  // marks count segments from segment of period tag, returns the last one as tag x SEGMENTS + segment
+  function automatic int mark_unjudged(int tag, int segment, int count);
+    int t;
+    int s;
+    for (int k = 0; k < count; k++) begin
+      t = tag + (segment + k) / SEGMENTS;
+      s = (segment + k) % SEGMENTS;
+      if (!unjudged_segments.exists(t))
+        unjudged_segments[t] = 8'h00;
+      unjudged_segments[t][s] = 1'b1;
+    end
+    return (tag * SEGMENTS + segment + count - 1);
+  endfunction
+
+  function automatic bit [7:0] judged_after(bit restart);
+    bit [7:0] pattern;
+    pattern = 8'hff;
+    for (int k = 0; k < unjudged_count(restart) && k < SEGMENTS; k++)
+      pattern[k] = 1'b0;
+    return pattern;
+  endfunction
+
+  function automatic void check_segments(int first, int last, string what);
+    int key;
+    int unchanged;
+    int zero;
+    bit [7:0] pattern;
+    for (int tag = first; tag <= last; tag++) begin
+      if (muted_periods.exists(tag))
+        continue;
+      pattern = unjudged_segments.exists(tag) ? unjudged_segments[tag] : 8'h00;
+      for (int s = 0; s < SEGMENTS; s++) begin
+        key = tag * SEGMENTS + s;
+        unchanged = unchanged_segment_chips.exists(key) ? unchanged_segment_chips[key] : 0;
+        zero = zero_segment_chips.exists(key) ? zero_segment_chips[key] : 0;
+        if (pattern[s])
+          check(unchanged == SEGMENT_CHIPS, $sformatf("%s: period %0d segment %0d is not judged, %0d of its chips unchanged",
+                                                      what, tag, s, unchanged));
+        else
+          check(zero == SEGMENT_CHIPS, $sformatf("%s: period %0d segment %0d is judged, %0d of its chips blanked", what,
+                                                 tag, s, zero));
+      end
+    end
+  endfunction
+
+  // The floor update that ends a settling is made in the lane readout of the
+  // last segment that is not judged. That readout starts when the segment's
+  // last chip reaches the lanes and ends before its decisions are written.
+  function automatic longint readout_first(int tag, int segment);
+    return feeder_start[tag] + SEGMENT_CHIPS * segment + SEGMENT_CHIPS - 1 + LANE_DELAY;
+  endfunction
+
+  function automatic longint readout_last(int tag, int segment);
+    return readout_first(tag, segment) + DECISION_STAGES + cycles_up(4.0 * hclk_period_ns, chip_period_ns) + 1;
+  endfunction
+
+  function automatic realtime chip_edge_after(realtime at, int count);
+    return chip_period_ns * ($floor(at / chip_period_ns - 0.5) + 0.5 + count);
+  endfunction
+
+  function automatic realtime hclk_edge_after(realtime at, int count);
+    return hclk_phase_ns + hclk_period_ns * ($floor((at - hclk_phase_ns) / hclk_period_ns) + count);
+  endfunction
+
+  // STATUS reads taken in the background, with the chip_clk edge that ended each one
+  longint settling_edges[$];
+  bit     settling_values[$];
+  bit     settling_polling = 1'b0;
+  bit     settling_poller_done = 1'b1;
+
+  task automatic poll_settling();
+    settling_poller_done = 1'b0;
+    while (settling_polling) begin
+      bus_claim();
+      bus_ops.delete();
+      bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
+      bus_run();
+      if (bus_ops[0].done && !bus_ops[0].error) begin
+        settling_edges.push_back(bus_ops[0].done_edge);
+        settling_values.push_back(bus_ops[0].rdata[3]);
+      end
+      bus_release();
+      bus_cycles(4);
+    end
+    settling_poller_done = 1'b1;
+  endtask
+
+  function automatic void check_level(longint from, longint to, bit value, string what);
+    int reads;
+    int wrong;
+    longint first_wrong;
+    reads = 0;
+    wrong = 0;
+    first_wrong = -1;
+    foreach (settling_edges[k])
+      if (settling_edges[k] >= from && settling_edges[k] <= to) begin
+        reads++;
+        if (settling_values[k] != value) begin
+          wrong++;
+          if (first_wrong < 0)
+            first_wrong = settling_edges[k];
+        end
+      end
+    check(reads > 0, $sformatf("%s: STATUS not read between chip_clk edges %0d and %0d", what, from, to));
+    check(wrong == 0, $sformatf("%s: SETTLING read %0b in %0d of %0d reads between chip_clk edges %0d and %0d, first at %0d",
+                                what, !value, wrong, reads, from, to, first_wrong));
+  endfunction
+
+  // one settling each: SETTLING reads 0 from quiet to the request, 1 from the
+  // first clear of BUSY until the readout of the last segment not judged, and
+  // 0 again after it
+  typedef struct {
+    longint quiet;
+    longint from;
+    int     tag;
+    int     segment;
+    string  what;
+  } settling_span_t;
+
+  settling_span_t settling_spans[$];
+
+  function automatic void add_span(longint quiet, longint from, int last, string what);
+    settling_span_t span;
+    span.quiet = quiet;
+    span.from = from;
+    span.tag = last / SEGMENTS;
+    span.segment = last % SEGMENTS;
+    span.what = what;
+    settling_spans.push_back(span);
+  endfunction
+
+  function automatic void check_spans(longint last_edge);
+    longint settled;
+    settled = -1;
+    foreach (settling_spans[k]) begin
+      if (settled >= 0)
+        check_level(settled, settling_spans[k].quiet, 1'b0, {settling_spans[k].what, ", before"});
+      check_level(settling_spans[k].from, readout_first(settling_spans[k].tag, settling_spans[k].segment) - 1, 1'b1,
+                  settling_spans[k].what);
+      settled = readout_last(settling_spans[k].tag, settling_spans[k].segment);
+    end
+    if (settled >= 0)
+      check_level(settled, last_edge, 1'b0, "after the last settling");
+  endfunction
+
+  localparam int SETTLE_POLLS = 20;
+  localparam int SHORT_POLLS = 7;
+
+  // COMMIT with GO and SETTLE from the next hclk edge, then COMMIT and STATUS
+  // in turn. With in_flight a plain COMMIT.GO goes first, so that the request
+  // is made while that transfer is in flight. Returns the chip_clk edge that
+  // ended the first read of BUSY as 0.
+  task automatic settle_commit(bit in_flight, string what, output longint clear_edge, input int polls = SETTLE_POLLS);
+    realtime start_ns;
+    realtime first_end;
+    realtime taken_ns;
+    realtime visible_ns;
+    realtime busy_ns;
+    int first_read;
+    int clear;
+
+    bus_claim();
+    @(posedge hclk);
+    start_ns = $realtime;
+    bus_ops.delete();
+    if (in_flight)
+      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO));
+    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO | COMMIT_SETTLE));
+    first_read = bus_ops.size();
+    for (int k = 0; k < polls; k++) begin
+      bus_ops.push_back(bus_op(1'b0, COMMIT_ADDR));
+      bus_ops.push_back(bus_op(1'b0, STATUS_ADDR));
+    end
+    bus_run(1'b1);
+    bus_release();
+
+    clear = -1;
+    for (int k = first_read; k < bus_ops.size() && clear < 0; k += 2)
+      if (!bus_ops[k].rdata[0])
+        clear = k;
+    clear_edge = clear >= 0 ? bus_ops[clear].done_edge : edge_count;
+    check(clear >= 0, $sformatf("%s: COMMIT.BUSY still 1 %0d hclk cycles after the write", what, 2 * polls));
+    if (clear < 0)
+      return;
+
+    // SETTLING reads 1 no later than BUSY clears
+    for (int k = clear + 1; k < bus_ops.size(); k += 2)
+      check(bus_ops[k].rdata[3], $sformatf("%s: STATUS %h %0d hclk cycles after COMMIT.BUSY read 0", what,
+                                           bus_ops[k].rdata, k - clear));
+
+    // Register accesses have no wait states, so access k ends k + 2 hclk
+    // cycles after the burst starts. The request leaves with the second
+    // transfer, no earlier than the first one ends at the third hclk edge
+    // after its E + 2, and rises on the chip side one edge after that
+    // transfer's E. The synchronizer shows it from the second hclk edge after.
+    if (in_flight) begin
+      first_end = hclk_edge_after(chip_edge_after(start_ns + 3.0 * hclk_period_ns, 3) + 2.0 * chip_period_ns, 3);
+      taken_ns = chip_edge_after(first_end, 3);
+      visible_ns = hclk_edge_after(taken_ns + chip_period_ns, 2);
+      busy_ns = hclk_edge_after(taken_ns + 2.0 * chip_period_ns, 3) + hclk_period_ns;
+      for (int k = first_read + 1; k < bus_ops.size(); k += 2)
+        check(!bus_ops[k].rdata[3] || start_ns + (k + 2) * hclk_period_ns > visible_ns + 0.01,
+              $sformatf("%s: SETTLING read 1 %.1f ns after the writes, before the second transfer can be taken (%.1f ns)",
+                        what, (k + 2) * hclk_period_ns, visible_ns - start_ns));
+      check(start_ns + (clear + 2) * hclk_period_ns > busy_ns - 0.01,
+            $sformatf("%s: COMMIT.BUSY read 0 %.1f ns after the writes, before the second transfer can end (%.1f ns)",
+                      what, (clear + 2) * hclk_period_ns, busy_ns - start_ns));
+    end
+    $display("%s: BUSY read 0 at chip_clk edge %0d, %0d hclk cycles after the writes", what, clear_edge, clear + 2);
+  endtask
+
+  // the request must reach the chip side before the segment is announced
+  function automatic void check_placed(int tag, int segment, longint clear_edge, string what);
+    check(clear_edge < feeder_start[tag] + SEGMENT_CHIPS * segment,
+          $sformatf("%s: COMMIT.BUSY cleared at chip_clk edge %0d, segment %0d of period %0d announced at %0d", what,
+                    clear_edge, segment, tag, feeder_start[tag] + SEGMENT_CHIPS * segment));
+  endfunction
+
+  // the poller shares the master, so writes and reads while it runs claim it first
+  task automatic claimed_commit(logic [31:0] ctrl, string what);
+    bus_claim();
+    reg_write(CTRL_ADDR, ctrl);
+    commit(what);
+    bus_release();
+  endtask
+
+  // waits for chip of the period now entering, after the given number of new periods
+  task automatic wait_segment_start(int periods, int segment, output int tag);
+    if (periods > 0)
+      wait_periods(periods);
+    wait_fed_chip(SEGMENT_CHIPS * segment + 1);
+    tag = feeder_tag - 1;
+  endtask
+
+  task automatic run_settle_mask();
+    longint clear_edge;
+    longint first_clear;
+    longint quiet;
+    int first_tag;
+    int tag;
+
+    settling_spans.delete();
+    settling_edges.delete();
+    settling_values.delete();
+    reset_both(10);
+    reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING, "SETTLING after chip_rst_n, before any update");
+    reg_write(CTRL_ADDR, blanking_ctrl(8'hff));
+    reg_write(RATIO_ADDR, 32'h0);
+    commit("whole segments blanked at a ratio of 0");
+
+    // the settling after reset, every group sweeping
+    quiet = edge_count;
+    settling_polling = 1'b1;
+    fork
+      poll_settling();
+    join_none
+    start_feeder(UNCHANGED_OR_ZERO);
+    wait_segment_start(1, 0, first_tag);
+    add_span(quiet, quiet, mark_unjudged(first_tag, 0, unjudged_count(1'b0)), "settling after chip_rst_n");
+
+    // one request in a running period, taken by segment 2
+    wait_segment_start(2, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b0, "one request", clear_edge);
+    check_placed(tag, 2, clear_edge, "one request");
+    add_span(quiet, clear_edge, mark_unjudged(tag, 2, unjudged_count(1'b1)), "one request");
+
+    // two requests before segment 2 is announced restart once, the first
+    // with few reads behind it so that both fit between two announcements
+    wait_segment_start(2, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b0, "first of two requests", first_clear, SHORT_POLLS);
+    settle_commit(1'b0, "second of two requests", clear_edge);
+    check_placed(tag, 2, clear_edge, "two requests");
+    add_span(quiet, first_clear, mark_unjudged(tag, 2, unjudged_count(1'b1)), "two requests");
+
+    // a second request, taken by segment 4, restarts the running settling again
+    wait_segment_start(2, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b0, "request before segment 2", first_clear);
+    check_placed(tag, 2, first_clear, "request before segment 2");
+    wait_segment_start(0, 3, tag);
+    settle_commit(1'b0, "request before segment 4", clear_edge);
+    check_placed(tag, 4, clear_edge, "request before segment 4");
+    void'(mark_unjudged(tag, 2, 2));
+    add_span(quiet, first_clear, mark_unjudged(tag, 4, unjudged_count(1'b1)), "request during a settling");
+
+    // a request made while a commit is in flight
+    wait_segment_start(3, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b1, "request during a transfer", clear_edge);
+    check_placed(tag, 2, clear_edge, "request during a transfer");
+    add_span(quiet, clear_edge, mark_unjudged(tag, 2, unjudged_count(1'b1)), "request during a transfer");
+
+    // a request held with no traffic, taken by segment 0 of the next period
+    wait_periods(2);
+    feeder_on = 1'b0;
+    wait_released(2 * PERIOD_CHIPS + LATENCY);
+    quiet = edge_count;
+    settle_commit(1'b0, "request between periods", clear_edge);
+    wait_ns(3000.0);
+    bus_claim();
+    reg_expect(STATUS_ADDR, STATUS_SETTLING, STATUS_SETTLING, "request held with no traffic");
+    bus_release();
+    start_feeder(UNCHANGED_OR_ZERO);
+    wait_segment_start(1, 0, tag);
+    add_span(quiet, clear_edge, mark_unjudged(tag, 0, unjudged_count(1'b1)), "request between periods");
+
+    // a request in muted periods waits for the input, because zero magnitudes do not count
+    wait_segment_start(1, 1, tag);
+    feeder_muted = 1'b1;
+    wait_segment_start(1, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b0, "request while muted", clear_edge);
+    check_placed(tag, 2, clear_edge, "request while muted");
+    muted_periods[tag] = 1'b1;
+    muted_periods[tag + 1] = 1'b1;
+    wait_segment_start(1, 1, tag);
+    feeder_muted = 1'b0;
+    add_span(quiet, clear_edge, mark_unjudged(tag + 1, 0, unjudged_count(1'b0)), "request while muted");
+
+    // a request with every group disabled waits until a group is enabled
+    wait_segment_start(2, 1, tag);
+    claimed_commit(blanking_ctrl(8'h00), "every group disabled");
+    wait_segment_start(1, 1, tag);
+    quiet = edge_count;
+    settle_commit(1'b0, "request with every group disabled", clear_edge);
+    wait_segment_start(1, 1, tag);
+    claimed_commit(blanking_ctrl(8'hff), "every group enabled");
+    void'(mark_unjudged(tag - 1, 0, 2 * SEGMENTS));
+    add_span(quiet, clear_edge, mark_unjudged(tag + 1, 0, unjudged_count(1'b0)),
+             "request with every group disabled");
+
+    wait_periods(2);
+    feeder_on = 1'b0;
+    wait_released(3 * PERIOD_CHIPS + LATENCY);
+    settling_polling = 1'b0;
+    wait (settling_poller_done);
+    check_fed_periods(first_tag, feeder_tag - 1, "settling traffic");
+    check_segments(first_tag, feeder_tag - 1, "settling traffic");
+    check_spans(edge_count);
+    check(latency_min == LATENCY && latency_max == LATENCY, $sformatf("latency %0d to %0d", latency_min, latency_max));
+    $display("settle mask: periods %0d to %0d, %0d settlings, %0d SETTLING reads", first_tag, feeder_tag - 1,
+             settling_spans.size(), settling_edges.size());
+  endtask
+
+  // Steps place each reset in every cycle of the transfer that carries a
+  // request, from the data phase of the COMMIT write (cycle n) to two hclk
+  // cycles after BUSY can clear, in chip_clk cycles for one reset alone and
+  // in hclk cycles for both. The period that follows shows by its judged
+  // segments whether the request was taken: at LANES = 16 segments 0 to 4
+  // are not judged after a restart, 0 to 3 after chip_rst_n alone, none
+  // otherwise. At 48 lanes both leave two, so the outcome of chip_rst_n
+  // cannot be told there.
+  localparam bit [7:0] DETECT_SETTLED = 8'hff;
+
+  task automatic settle_config(bit bus_side);
+    if (bus_side) begin
+      reg_write(CTRL_ADDR, blanking_ctrl(8'hff));
+      reg_write(RATIO_ADDR, 32'h0);
+      reg_write(IRQ_CFG_ADDR, IRQ_EVERY_REPORT);
+    end
+    commit("blanking at a ratio of 0");
+  endtask
+
+  task automatic settle_period(int tag, string what, output bit [7:0] detect);
+    reg_write(IRQ_STATUS_ADDR, 32'hf);
+    queue_period(UNCHANGED_OR_ZERO, tag);
+    wait_released(2 * PERIOD_CHIPS + LATENCY);
+    wait_arrival_flag(what);
+    bus_ops.delete();
+    bus_ops.push_back(bus_op(1'b0, REP_SEQ_ADDR));
+    bus_ops.push_back(bus_op(1'b0, REP_DETECT_ADDR));
+    bus_run();
+    detect = bus_ops[1].rdata[7:0];
+    unjudged_segments[tag] = ~detect;
+    check_period_count(tag, PERIOD_CHIPS, what);
+    check_segments(tag, tag, what);
+  endtask
+
+  task automatic run_reset_settle();
+    logic [31:0] status_word;
+    bit [7:0] detect;
+    bit [7:0] expected;
+    bit [7:0] other;
+    bit settling;
+    bit either;
+    int last_step;
+    int tag;
+    int steps;
+    int restarts;
+    realtime start_ns;
+    realtime data_ns;
+    realtime leave_ns;
+    realtime pass_first;
+    realtime pass_last;
+    realtime reset_fall;
+    string what;
+    bit [7:0] restart_detect;
+    bit [7:0] reset_detect;
+
+    restart_detect = judged_after(1'b1);
+    reset_detect = judged_after(1'b0);
+    reset_both(10);
+    settle_config(1'b1);
+    tag = 6000;
+    settle_period(tag, "settling after reset", detect);
+    check(detect == reset_detect, $sformatf("first period after reset detects %h, expected %h", detect, reset_detect));
+    tag++;
+
+    steps = 0;
+    restarts = 0;
+    for (int kind = CHIP_RESET; kind <= BOTH_RESETS; kind++) begin
+      last_step = commit_busy_cycles() + 2;
+      if (kind != BOTH_RESETS)
+        last_step = cycles_up(last_step * hclk_period_ns, chip_period_ns);
+      for (int step = 0; step <= last_step; step++) begin
+        what = $sformatf("%s in %s step %0d of a request", reset_name(kind), kind == BOTH_RESETS ? "hclk" : "chip_clk",
+                         step);
+        reg_expect(STATUS_ADDR, STATUS_SETTLING, 32'h0, {what, ": settled before"});
+        chip_reset_fall = 0;
+        bus_reset_fall = 0;
+
+        @(posedge hclk);
+        start_ns = $realtime;
+        data_ns = start_ns + hclk_period_ns;
+        leave_ns = data_ns + 2.0 * hclk_period_ns;
+        fork
+          begin
+            bus_ops.delete();
+            bus_ops.push_back(bus_op(1'b1, COMMIT_ADDR, COMMIT_GO | COMMIT_SETTLE));
+            bus_run(1'b1);
+          end
+          begin
+            wait_ns(hclk_period_ns);
+            if (kind == BOTH_RESETS)
+              wait_ns(step * hclk_period_ns + real'(random_range(500, int'((hclk_period_ns - 1.0) * 1000.0))) / 1000.0);
+            else if (step == 0)
+              wait_ns((chip_edge_after(data_ns, 1) - data_ns) * real'(random_range(100, 900)) / 1000.0);
+            else begin
+              repeat (step) @(posedge chip_clk);
+              wait_ns(real'(random_range(500, int'((chip_period_ns - 0.5) * 1000.0))) / 1000.0);
+            end
+            pulse_reset(kind, what);
+          end
+        join
+        reset_fall = kind == BUS_RESET ? bus_reset_fall : chip_reset_fall;
+        if (kind == BOTH_RESETS && bus_reset_fall < reset_fall)
+          reset_fall = bus_reset_fall;
+
+        // The request leaves at the end of cycle n + 1 and passes the chip
+        // side's synchronizer (E - 1) at the second or third chip_clk edge after.
+        pass_first = chip_edge_after(leave_ns, 2);
+        pass_last = pass_first + chip_period_ns;
+        either = 1'b0;
+        other = kind == BUS_RESET ? DETECT_SETTLED : reset_detect;
+        if (kind == BUS_RESET) begin
+          expected = reset_fall > pass_last ? restart_detect : DETECT_SETTLED;
+          either = reset_fall > pass_first && reset_fall < pass_last;
+        end else if (kind == CHIP_RESET) begin
+          expected = reset_fall < leave_ns ? restart_detect : reset_detect;
+          either = reset_fall > leave_ns - 0.3 && reset_fall < leave_ns + 0.3;
+        end else begin
+          expected = reset_detect;
+        end
+
+        wait_configured(500, what);
+        settle_config(kind != CHIP_RESET);
+        reg_read(STATUS_ADDR, status_word);
+        settling = status_word[3];
+        settle_period(tag, what, detect);
+        if (either)
+          check(detect == restart_detect || detect == other, $sformatf("%s: period detects %h, expected %h or %h", what,
+                                                                       detect, restart_detect, other));
+        else
+          check(detect == expected, $sformatf("%s: period detects %h, expected %h", what, detect, expected));
+        if (kind == BUS_RESET)
+          check(settling == (detect == restart_detect),
+                $sformatf("%s: SETTLING %0b with no traffic, period detects %h", what, settling, detect));
+        else
+          check(settling, $sformatf("%s: SETTLING 0 after chip_rst_n with no traffic", what));
+        reg_expect(STATUS_ADDR, STATUS_SETTLING, 32'h0, {what, ": settled after the period"});
+        if (detect == restart_detect)
+          restarts++;
+        $display("%s: %.1f ns after the data phase, %.1f ns after the request left, period detects %h%s", what,
+                 reset_fall - data_ns, reset_fall - leave_ns, detect, either ? " (either outcome)" : "");
+        tag++;
+        steps++;
+      end
+    end
+    $display("%0d resets stepped through requests, %0d restarts", steps, restarts);
+  endtask
diff --git a/tb/bench_stream.svh b/tb/bench_stream.svh
index 8355207..76a098a 100644
--- a/tb/bench_stream.svh
+++ b/tb/bench_stream.svh
@@ -1,3 +1,6 @@
+  localparam int SEGMENT_CHIPS = 64;
+  localparam int SEGMENTS = 8;
+
   // compare modes of a released chip
   localparam int TIMING_ONLY = 0;
   localparam int EXACT = 1;
@@ -45,11 +48,15 @@
   int         unchanged_chips[int];
   int         zero_chips[int];
   int         released_chips[int];
+  // the same per segment, indexed by period tag x SEGMENTS + segment
+  int         unchanged_segment_chips[int];
+  int         zero_segment_chips[int];
 
   function automatic void monitor_outputs();
     release_t head;
     longint loaded;
     int latency;
+    int segment;
     loaded = edge_count - 1;
     if (!outputs_armed)
       return;
@@ -74,10 +81,16 @@
           changed_chips[head.tag] = 1;
       end
       if (head.compare == UNCHANGED_OR_ZERO) begin
-        if (out_data === head.in_data)
+        segment = head.tag * SEGMENTS + head.index / SEGMENT_CHIPS;
+        if (out_data === head.in_data) begin
           unchanged_chips[head.tag] = unchanged_chips.exists(head.tag) ? unchanged_chips[head.tag] + 1 : 1;
-        if (out_data === '0)
+          unchanged_segment_chips[segment] = unchanged_segment_chips.exists(segment) ?
+                                             unchanged_segment_chips[segment] + 1 : 1;
+        end
+        if (out_data === '0) begin
           zero_chips[head.tag] = zero_chips.exists(head.tag) ? zero_chips[head.tag] + 1 : 1;
+          zero_segment_chips[segment] = zero_segment_chips.exists(segment) ? zero_segment_chips[segment] + 1 : 1;
+        end
       end
       if (released_chips.exists(head.tag))
         released_chips[head.tag]++;
@@ -172,12 +185,12 @@
 
   // a period of random chips, released unchanged unless compare says otherwise
   function automatic void queue_period(int compare, int tag, bit released = 1'b1, int length = PERIOD_CHIPS,
-                                       bit with_start = 1'b1);
+                                       bit with_start = 1'b1, bit muted = 1'b0);
     chip_line_t line;
     for (int k = 0; k < length; k++) begin
       line.valid = 1'b1;
       line.start = with_start && k == 0;
-      line.data = random_chip();
+      line.data = muted ? '0 : random_chip();
       line.released = released;
       line.out_start = k == 0;
       line.out_data = line.data;
diff --git a/tb/daruma_ris_tb.sv b/tb/daruma_ris_tb.sv
index ba0208f..89cac45 100644
--- a/tb/daruma_ris_tb.sv
+++ b/tb/daruma_ris_tb.sv
@@ -117,6 +117,7 @@ module daruma_ris_tb;
   `include "bench_resets.svh"
   `include "bench_runs.svh"
   `include "bench_handshakes.svh"
+  `include "bench_settle.svh"
 
   // clocks
   initial begin
@@ -182,7 +183,7 @@ module daruma_ris_tb;
       if (k == test_name.len() || test_name[k] == ",") begin
         if (test_name.substr(first, k - 1) inside {"bus", "reset_chip", "reset_bus", "reset_min", "second_change",
                                                    "reset_code", "reset_report", "abort_count", "missed_count",
-                                                   "dropped_reports"})
+                                                   "dropped_reports", "settle_mask", "reset_settle"})
           directed_names.push_back(test_name.substr(first, k - 1));
         named_runs++;
         first = k + 1;
@@ -305,6 +306,28 @@ module daruma_ris_tb;
     end
   end
 
+  initial begin
+    int position;
+    wait (run_selected);
+    position = directed_position("settle_mask");
+    if (position >= 0) begin
+      wait (directed_turn == position);
+      run_settle_mask();
+      end_turn();
+    end
+  end
+
+  initial begin
+    int position;
+    wait (run_selected);
+    position = directed_position("reset_settle");
+    if (position >= 0) begin
+      wait (directed_turn == position);
+      run_reset_settle();
+      end_turn();
+    end
+  end
+
   initial begin
     int position;
     wait (run_selected);
diff --git a/tests/ratios/run.sh b/tests/ratios/run.sh
index 6de88e8..8c918cf 100755
--- a/tests/ratios/run.sh
+++ b/tests/ratios/run.sh
@@ -14,6 +14,7 @@ runs=(
   "+test=second_change +watchdog_us=4000"
   "+test=bus +watchdog_us=4000"
   "+test=commit_timing"
+  "+test=reset_settle +seed=1 +watchdog_us=8000"
 )
 
 plays=()
