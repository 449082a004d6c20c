module ris_detector #(
  parameter int LANES = 32
) (
  input  logic                 chip_clk,
  input  logic                 chip_rst_n,
  input  logic                 test_mode,

  input  logic                 seg_announce,
  input  logic [2:0]           seg_index,
  input  logic                 announce_bank,
  input  ris_pkg::ris_config_t announce_config,
  input  logic                 period_abort,
  input  logic                 restart_take,

  input  logic                 corr_valid,
  input  logic [8:0]           corr_index,
  input  logic                 corr_bank,

  input  logic                 flag_we,
  input  logic [8:0]           flag_index,
  input  logic                 flag_bank,
  input  logic                 flag_value,

  input  logic [8:0]           mask_index,
  input  logic                 mask_bank,
  output logic                 mask_detect,
  output logic                 mask_flag,

  output logic [1:0]           set_busy,
  output logic                 settling,

  output logic                 report_valid,
  output ris_pkg::ris_report_t report,
  input  logic                 report_busy,

  output logic                 assign_load,
  output logic [7:0]           assign_valid,
  output logic [7:0][2:0]      assign_code,
  output logic [7:0][8:0]      assign_base,
  output logic                 assign_set,
  output logic [2:0]           assign_segment,

  output logic                 seg_start,
  output logic                 seg_run,
  output logic                 seg_dump,

  output logic [2:0]           read_lane,
  input  logic [7:0][19:0]     read_i,
  input  logic [7:0][19:0]     read_q
);

  localparam int LPG        = LANES / 8;
  localparam int BLOCKS     = (512 + LPG - 1) / LPG;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int LANE_BITS  = LPG > 1 ? $clog2(LPG) : 1;
  // announcements are processed this many cycles late, one per decision stage
  localparam int DELAY      = 6;
  // floor updates after reset before a segment is judged
  localparam int SETTLE     = 64;

  // group state
  logic [7:0]      tracking;
  logic [7:0][2:0] track_code;
  logic [7:0][8:0] track_phase;
  logic [7:0][3:0] miss_count;
  logic [7:0]      alternate;
  logic [2:0]      sweep_code;
  logic [BLOCK_BITS-1:0] sweep_block;
  logic            tracking_load;
  logic            tracking_clk;
  logic            commit_load;
  logic            commit_clk;

  // announcement pipeline
  logic                 set_front;
  logic                 set_change;
  logic [DELAY-1:0]     pipe_valid;
  logic [DELAY-1:0]     pipe_change;
  logic [DELAY-1:0]     pipe_set;
  logic [DELAY-1:0][2:0] pipe_segment;
  logic [DELAY-1:0][7:0] pipe_enable;
  logic [7:0]           force_sweep;
  logic                 change_pending;
  logic [1:0]           pipe_sets;

  // announced segment
  logic [5:0]  start_timer;
  logic [2:0]  next_segment;
  logic        next_bank;
  logic [7:0]  next_ratio;
  logic [20:0] next_floor_min;
  logic [3:0]  next_miss_limit;
  logic        next_blank;
  logic        next_whole;
  logic        announce_load;
  logic        announce_clk;

  // assignment processing
  logic                  assigning;
  logic                  process_change;
  logic [7:0]            process_enable;
  logic [7:0]            keep;
  logic [7:0]            sweep_assign;
  logic [7:0][3:0]       sweep_rank;
  logic [3:0]            sweep_total;
  logic [2:0]            pointer_code;
  logic [BLOCK_BITS-1:0] pointer_block;
  logic [7:0][2:0]       new_code;
  logic [7:0][8:0]       new_base;
  logic [7:0]            new_prompt;
  logic [2:0]            advanced_code;
  logic [BLOCK_BITS-1:0] advanced_block;
  logic [7:0]            alternate_next;
  logic [3:0]            process_losses;
  logic                  assignment_load;
  logic                  assignment_clk;

  logic [7:0]      next_mode;
  logic [7:0]      next_prompt;
  logic            next_live;

  // segment at the lanes
  logic        cur_live;
  logic        cur_gen_ok;
  logic        cur_set;
  logic [7:0]  cur_valid;
  logic [7:0]  cur_mode;
  logic [7:0][2:0] cur_code;
  logic [7:0][8:0] cur_base;
  logic [7:0]  cur_prompt;
  logic [2:0]  cur_segment;
  logic        cur_bank;
  logic [7:0]  cur_ratio;
  logic [20:0] cur_floor_min;
  logic [3:0]  cur_miss_limit;
  logic        cur_blank;
  logic        cur_whole;
  logic [5:0]  expected;
  logic        intact;
  logic        complete;
  logic        current_load;
  logic        current_clk;

  // segment being decided
  logic        dec_gen_ok;
  logic [7:0]  dec_valid;
  logic [7:0]  dec_mode;
  logic [7:0][2:0] dec_code;
  logic [7:0][8:0] dec_base;
  logic [7:0]  dec_prompt;
  logic [2:0]  dec_segment;
  logic        dec_bank;
  logic [20:0] dec_floor_min;
  logic [3:0]  dec_miss_limit;
  logic        dec_blank;
  logic        dec_whole;
  logic        decision_load;
  logic        decision_clk;

  // threshold
  logic [28:0] product;
  logic [7:0]  multiplier;
  logic [20:0] threshold;
  logic [20:0] floor_level;
  logic        product_load;
  logic        product_clk;
  logic        floor_level_load;
  logic        floor_level_clk;
  logic [6:0]  settle_count;
  logic        settled;
  logic        dec_settled;

  // settling restart
  logic        restart_request;
  logic        next_restart;
  logic        restart_armed;
  logic        restart_now;
  logic        floor_reload;
  logic        restarted;
  logic        uncounted;

  // readout
  logic        readout_clk;
  logic        readout_enable;
  logic        read_active;
  logic [2:0]  read_group;
  logic [LANE_BITS-1:0] lane_count;
  logic [2:0]  r1_group;
  logic [LANE_BITS-1:0] r1_lane;
  logic        r1_valid;
  logic [19:0] r1_i;
  logic [19:0] r1_q;
  logic [19:0] abs_i;
  logic [19:0] abs_q;
  logic        r2_valid;
  logic [2:0]  r2_group;
  logic [LANE_BITS-1:0] r2_lane;
  logic [20:0] r2_mag;
  logic        r3_valid;
  logic [2:0]  r3_group;
  logic [LANE_BITS-1:0] r3_lane;
  logic [20:0] r3_mag;
  logic        r3_hit;
  logic [20:0] r3_clipped;
  logic [20:0] floor_step;
  logic        r3_sweep;
  logic        r3_assigned;
  logic        r3_prompt;
  logic        role_early;
  logic        role_prompt;
  logic        role_late;

  logic [20:0] peak_now;
  logic [LANE_BITS-1:0] peak_lane_now;
  logic        hit_now;
  logic [20:0] best_now;
  logic [1:0]  offset_now;
  logic        best_hit_now;
  logic [20:0] peak_acc;
  logic [LANE_BITS-1:0] peak_lane_acc;
  logic        hit_acc;
  logic [20:0] best_acc;
  logic [1:0]  offset_acc;
  logic        best_hit_acc;
  logic        segment_detect;

  logic [7:0][20:0] result_peak;
  logic [7:0][LANE_BITS-1:0] result_lane;
  logic [7:0]       result_hit;
  logic [7:0][1:0]  result_offset;
  logic [7:0]       result_best_hit;

  // decision stages
  logic [5:0]  decide_timer;
  logic        decide_go;
  logic [4:0]  stage_valid;
  logic [7:0]  s1_alive;
  logic [7:0]  s1_tracking;
  logic [7:0]  s1_sweep_apply;
  logic [7:0][8:0] s1_phase0;
  logic [7:0][8:0] s1_phase1;
  logic [7:0][2:0] s1_code0;
  logic [7:0][2:0] s1_cand_code;
  logic [7:0][8:0] s1_cand;
  logic [7:0][3:0] s1_miss;
  logic [3:0]  s1_losses;
  logic [2:0]  s1_segment;
  logic        s1_bank;
  logic        s1_blank;
  logic        s1_whole;
  logic        s1_detect;
  logic [7:0][6:0] s2_near;
  logic [7:0][7:0] s2_pair;
  logic [7:0]  s3_conflict;
  logic [7:0]  s4_lock;
  logic [7:0][7:0] s5_meet;
  logic        stages_load;
  logic        stages_clk;
  logic [7:0]  locked_tracking;
  logic [7:0][8:0] locked_phase;
  logic [7:0][2:0] locked_code;
  logic [7:0][3:0] locked_miss;
  logic        decide_clk;

  logic [7:0] d1_valid;
  logic [7:0] d1_alive;
  logic [7:0] d1_tracking;
  logic [7:0] d1_sweep_apply;
  logic [7:0][8:0] d1_phase1;
  logic [7:0][8:0] d1_cand;
  logic [7:0][3:0] d1_miss;
  logic [7:0][6:0] d2_near;
  logic [7:0][7:0] d2_pair;
  logic [7:0] d3_conflict;
  logic [7:0] d4_lock;
  logic [7:0] d6_return;
  logic [7:0] final_tracking;
  logic       commit;
  logic [3:0] commit_locks;
  logic [3:0] commit_losses;

  // mask store and counters
  logic [1:0][7:0]       detect_bits;
  logic [1:0][7:0][63:0] flag_rows;
  logic [15:0]           row_clk;
  logic [5:0]            flag_run;
  logic [7:0][6:0]       flag_count;
  logic                  flag_count_load;
  logic                  flag_count_clk;
  logic [9:0]            masked_acc;
  logic [9:0]            masked_next;
  logic [6:0]            segment_masked;
  logic [7:0]            detect_next;
  logic [4:0]            abort_delay;
  logic [15:0]           abort_count;
  logic                  abort_count_load;
  logic                  abort_count_clk;
  logic [7:0]            lock_count;
  logic [7:0]            loss_count;
  logic [8:0]            lock_sum;
  logic [8:0]            loss_sum;
  logic [7:0]            lock_next;
  logic [7:0]            loss_next;
  logic [15:0]           report_seq;
  logic [15:0]           dropped_count;
  logic                  report_take;
  logic                  sequence_load;
  logic                  sequence_clk;
  logic                  report_load;
  logic                  report_clk;

  function automatic logic near(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return difference <= 9'd1 || difference >= 9'd511;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // announcements
  assign set_change = seg_index == 3'd0 && announce_config.active_set != set_front;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      set_front   <= 1'b0;
      pipe_valid  <= '0;
      start_timer <= '0;
      seg_start   <= 1'b0;
    end else begin
      if (seg_announce && seg_index == 3'd0) begin
        set_front <= announce_config.active_set;
      end
      pipe_valid <= {pipe_valid[DELAY-2:0], seg_announce};
      if (seg_announce) begin
        start_timer <= 6'd63;
      end else if (start_timer != 6'd0) begin
        start_timer <= start_timer - 6'd1;
      end
      seg_start <= start_timer == 6'd1 && !seg_announce;
    end
  end

  // a restart returns the groups and the sweep pointer as a set change does
  always_ff @(posedge chip_clk) begin
    pipe_change  <= {pipe_change[DELAY-2:0], set_change | restart_request};
    pipe_set     <= {pipe_set[DELAY-2:0], announce_config.active_set};
    pipe_segment <= {pipe_segment[DELAY-2:0], seg_index};
    pipe_enable  <= {pipe_enable[DELAY-2:0], announce_config.group_en};
  end

  // announced segment
  assign announce_load = seg_announce;

  ris_clock_gate u_announce_gate (
    .clk        (chip_clk),
    .enable     (announce_load),
    .test_enable(test_mode),
    .gated_clk  (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    next_segment    <= seg_index;
    next_bank       <= announce_bank;
    next_ratio      <= announce_config.ratio;
    next_floor_min  <= announce_config.floor_min;
    next_miss_limit <= announce_config.miss_limit;
    next_blank      <= announce_config.blank_en;
    next_whole      <= announce_config.whole_seg;
  end

  // groups that announcements still in flight will return to the sweep
  always_comb begin
    force_sweep    = '0;
    change_pending = 1'b0;
    pipe_sets      = '0;
    for (int k = 0; k < DELAY; k++) begin
      if (pipe_valid[k]) begin
        force_sweep    = force_sweep | (pipe_change[k] ? 8'hff : ~pipe_enable[k]);
        change_pending = change_pending || pipe_change[k];
        if (pipe_enable[k] != 8'd0) begin
          pipe_sets[pipe_set[k]] = 1'b1;
        end
      end
    end
  end

  // assignments, in group order
  assign assigning        = pipe_valid[DELAY-1];
  assign process_change = pipe_change[DELAY-1];
  assign process_enable = pipe_enable[DELAY-1];
  assign keep           = tracking & process_enable & {8{!process_change}};
  assign sweep_assign   = process_enable & ~keep;
  assign pointer_code   = process_change ? 3'd0 : sweep_code;
  assign pointer_block  = process_change ? '0 : sweep_block;
  assign process_losses = count_ones(tracking & ~keep);

  always_comb begin
    logic [3:0] rank;
    logic [BLOCK_BITS:0] block;
    rank = '0;
    for (int g = 0; g < 8; g++) begin
      sweep_rank[g] = rank;
      rank = rank + 4'(sweep_assign[g]);
    end
    sweep_total = rank;
    for (int g = 0; g < 8; g++) begin
      block = (BLOCK_BITS + 1)'(pointer_block) + (BLOCK_BITS + 1)'(sweep_rank[g]);
      if (keep[g]) begin
        new_code[g]   = track_code[g];
        new_prompt[g] = !(LPG == 2 && alternate[g]);
        new_base[g]   = track_phase[g] - 9'(new_prompt[g]);
      end else if (block >= (BLOCK_BITS + 1)'(BLOCKS)) begin
        new_code[g]   = pointer_code + 3'd1;
        new_prompt[g] = 1'b1;
        new_base[g]   = 9'(32'(block - (BLOCK_BITS + 1)'(BLOCKS)) * LPG);
      end else begin
        new_code[g]   = pointer_code;
        new_prompt[g] = 1'b1;
        new_base[g]   = 9'(32'(block) * LPG);
      end
    end
    block = (BLOCK_BITS + 1)'(pointer_block) + (BLOCK_BITS + 1)'(sweep_total);
    if (block >= (BLOCK_BITS + 1)'(BLOCKS)) begin
      advanced_code  = pointer_code + 3'd1;
      advanced_block = BLOCK_BITS'(block - (BLOCK_BITS + 1)'(BLOCKS));
    end else begin
      advanced_code  = pointer_code;
      advanced_block = BLOCK_BITS'(block);
    end
  end

  assign alternate_next = assigning && LPG == 2 ? alternate ^ keep : alternate;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      assign_load <= 1'b0;
      next_live   <= 1'b0;
    end else begin
      assign_load <= assigning;
      if (assigning) begin
        next_live <= process_enable != 8'd0;
      end else if (seg_start) begin
        next_live <= 1'b0;
      end
    end
  end

  assign assignment_load = assigning;

  ris_clock_gate u_assignment_gate (
    .clk        (chip_clk),
    .enable     (assignment_load),
    .test_enable(test_mode),
    .gated_clk  (assignment_clk)
  );

  always_ff @(posedge assignment_clk) begin
    assign_valid   <= process_enable;
    assign_code    <= new_code;
    assign_base    <= new_base;
    assign_set     <= pipe_set[DELAY-1];
    assign_segment <= pipe_segment[DELAY-1];
    next_mode      <= keep;
    next_prompt    <= new_prompt;
  end

  always_ff @(posedge assignment_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      sweep_code  <= '0;
      sweep_block <= '0;
    end else begin
      sweep_code  <= advanced_code;
      sweep_block <= advanced_block;
    end
  end

  // segment at the lanes
  assign complete = seg_run && expected == 6'd63 && intact && corr_valid && corr_index[5:0] == 6'd63;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      seg_run    <= 1'b0;
      seg_dump   <= 1'b0;
      intact     <= 1'b0;
      expected   <= '0;
      cur_live   <= 1'b0;
      cur_gen_ok <= 1'b0;
      dec_gen_ok <= 1'b0;
    end else begin
      seg_dump <= complete;
      if (seg_start) begin
        seg_run    <= 1'b1;
        intact     <= corr_valid && corr_index[5:0] == 6'd0;
        expected   <= 6'd1;
        cur_live   <= next_live;
        cur_gen_ok <= 1'b1;
      end else if (seg_run) begin
        seg_run  <= expected != 6'd63;
        intact   <= intact && corr_valid && corr_index[5:0] == expected;
        expected <= expected + 6'd1;
        cur_live <= cur_live && expected != 6'd63;
      end
      if (complete) begin
        dec_gen_ok <= cur_gen_ok;
      end
      if (assigning && process_change) begin
        cur_gen_ok <= 1'b0;
        dec_gen_ok <= 1'b0;
      end
    end
  end

  assign current_load = seg_start;

  ris_clock_gate u_current_gate (
    .clk        (chip_clk),
    .enable     (current_load),
    .test_enable(test_mode),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    cur_set        <= assign_set;
    cur_valid      <= assign_valid;
    cur_mode       <= next_mode;
    cur_code       <= assign_code;
    cur_base       <= assign_base;
    cur_prompt     <= next_prompt;
    cur_segment    <= next_segment;
    cur_bank       <= next_bank;
    cur_ratio      <= next_ratio;
    cur_floor_min  <= next_floor_min;
    cur_miss_limit <= next_miss_limit;
    cur_blank      <= next_blank;
    cur_whole      <= next_whole;
  end

  // segment being decided
  assign decision_load = complete;

  ris_clock_gate u_decision_gate (
    .clk        (chip_clk),
    .enable     (decision_load),
    .test_enable(test_mode),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_valid      <= cur_valid;
    dec_mode       <= cur_mode;
    dec_code       <= cur_code;
    dec_base       <= cur_base;
    dec_prompt     <= cur_prompt;
    dec_segment    <= cur_segment;
    dec_bank       <= cur_bank;
    dec_floor_min  <= cur_floor_min;
    dec_miss_limit <= cur_miss_limit;
    dec_blank      <= cur_blank;
    dec_whole      <= cur_whole;
  end

  // the stream must carry the segment that was announced
  assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    seg_start && corr_valid |-> corr_index[8:6] == next_segment && corr_bank == next_bank);

  // threshold product, one ratio bit per cycle over the last chips
  assign product_load = seg_run && (expected == 6'd54 || (expected >= 6'd55 && expected <= 6'd62));

  ris_clock_gate u_product_gate (
    .clk        (chip_clk),
    .enable     (product_load),
    .test_enable(test_mode),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (expected == 6'd54) begin
      product    <= '0;
      multiplier <= cur_ratio;
    end else begin
      product    <= {product[27:0], 1'b0} + (multiplier[7] ? 29'(floor_level) : 29'd0);
      multiplier <= {multiplier[6:0], 1'b0};
    end
  end

  always_ff @(posedge decision_clk) begin
    threshold <= product[28:25] != 4'd0 ? 21'h1fffff : product[24:4];
  end

  // floor settling after reset
  assign settled = settle_count == 7'(SETTLE);

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      settle_count <= '0;
      dec_settled  <= 1'b0;
    end else begin
      if (restart_now) begin
        settle_count <= '0;
      end else if (r3_valid && r3_sweep && !settled && !uncounted) begin
        settle_count <= settle_count + 7'd1;
      end
      if (restart_now) begin
        dec_settled <= 1'b0;
      end else if (complete) begin
        dec_settled <= settled;
      end
    end
  end

  // settling restart
  // The load lane and, from the first restart on, lanes of zero magnitude are
  // not counted, so that a restart made on muted input waits for the input.
  assign restart_now = complete && restart_armed;
  assign uncounted   = floor_reload || (restarted && r3_mag == 21'd0);
  assign settling    = restart_request || next_restart || restart_armed || floor_reload || !settled;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      restart_request <= 1'b0;
      next_restart    <= 1'b0;
      restart_armed   <= 1'b0;
      floor_reload    <= 1'b0;
      restarted       <= 1'b0;
    end else begin
      restart_request <= restart_take || (restart_request && !seg_announce);
      if (seg_announce && restart_request) begin
        next_restart <= 1'b1;
      end else if (seg_start) begin
        next_restart <= 1'b0;
      end
      if (seg_start && next_restart) begin
        restart_armed <= 1'b1;
      end else if (complete) begin
        restart_armed <= 1'b0;
      end
      if (restart_now) begin
        floor_reload <= 1'b1;
      end else if (r3_valid) begin
        floor_reload <= 1'b0;
      end
      if (restart_now) begin
        restarted <= 1'b1;
      end
    end
  end

  // set and clear of the restart flags never meet
  restart_between_segments: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    !(seg_start && complete));
  reload_before_complete: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    complete |-> !floor_reload);

  // the report of the segment before still shows the floor before the load
  load_after_commit: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    r3_valid && floor_reload |-> stage_valid[3:0] == '0);

  // readout, one lane per cycle
  assign readout_enable = read_active || r1_valid || r2_valid || r3_valid;

  ris_clock_gate u_readout_gate (
    .clk        (chip_clk),
    .enable     (readout_enable),
    .test_enable(test_mode),
    .gated_clk  (readout_clk)
  );

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      read_active <= 1'b0;
      read_group  <= '0;
      lane_count  <= '0;
      r1_valid    <= 1'b0;
      r2_valid    <= 1'b0;
      r3_valid    <= 1'b0;
    end else begin
      r1_valid <= read_active;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      if (seg_dump) begin
        read_active <= 1'b1;
        read_group  <= '0;
        lane_count  <= '0;
      end else if (read_active) begin
        if (lane_count == LANE_BITS'(LPG - 1)) begin
          lane_count  <= '0;
          read_group  <= read_group + 3'd1;
          read_active <= read_group != 3'd7;
        end else begin
          lane_count <= lane_count + 1'b1;
        end
      end
    end
  end

  assign read_lane = 3'(lane_count);

  assign abs_i = r1_i[19] ? 20'd0 - r1_i : r1_i;
  assign abs_q = r1_q[19] ? 20'd0 - r1_q : r1_q;

  always_ff @(posedge readout_clk) begin
    r1_i       <= read_i[read_group];
    r1_q       <= read_q[read_group];
    r1_group   <= read_group;
    r1_lane    <= lane_count;
    r2_mag     <= 21'(abs_i) + 21'(abs_q);
    r2_group   <= r1_group;
    r2_lane    <= r1_lane;
    r3_mag     <= r2_mag;
    r3_hit     <= dec_settled && r2_mag > threshold;
    r3_clipped <= dec_settled && r2_mag > threshold ? threshold : r2_mag;
    r3_group   <= r2_group;
    r3_lane    <= r2_lane;
  end

  // noise floor, 15/16 of the old value plus 1/16 of the magnitude, clipped once settled
  assign r3_assigned = dec_valid[r3_group];
  assign r3_sweep    = r3_assigned && !dec_mode[r3_group];
  assign floor_step  = 21'(({floor_level, 4'd0} - 25'(floor_level) + 25'(r3_clipped)) >> 4);

  // r3_sweep reads group fields without reset, which are loaded before r3_valid first rises
  assign floor_level_load = r3_valid && (floor_reload || r3_sweep);

  ris_clock_gate u_floor_level_gate (
    .clk        (chip_clk),
    .enable     (floor_level_load),
    .test_enable(test_mode),
    .gated_clk  (floor_level_clk)
  );

  always_ff @(posedge floor_level_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      floor_level <= ris_pkg::CONFIG_RESET.floor_min;
    end else if (floor_reload) begin
      floor_level <= dec_floor_min;
    end else begin
      floor_level <= floor_step < dec_floor_min ? dec_floor_min : floor_step;
    end
  end

  // per-group peak, strongest lane and early, prompt, late choice
  assign r3_prompt   = dec_prompt[r3_group];
  assign role_early  = r3_prompt && r3_lane == 3'd0;
  assign role_prompt = r3_lane == 3'(r3_prompt);
  assign role_late   = r3_lane == 3'(r3_prompt) + 3'd1;

  always_comb begin
    peak_now      = peak_acc;
    peak_lane_now = peak_lane_acc;
    hit_now       = hit_acc || r3_hit;
    best_now      = best_acc;
    offset_now    = offset_acc;
    best_hit_now  = best_hit_acc;
    if (r3_lane == 3'd0 || r3_mag > peak_acc) begin
      peak_now      = r3_mag;
      peak_lane_now = r3_lane;
    end
    if (r3_lane == 3'd0) begin
      hit_now = r3_hit;
    end
    if (role_early || (role_prompt && (r3_lane == 3'd0 || r3_mag >= best_acc)) || (role_late && r3_mag > best_acc)) begin
      best_now     = r3_mag;
      best_hit_now = r3_hit;
      offset_now   = role_early ? 2'd0 : role_prompt ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge readout_clk) begin
    if (r3_valid) begin
      peak_acc      <= peak_now;
      peak_lane_acc <= peak_lane_now;
      hit_acc       <= hit_now;
      best_acc      <= best_now;
      offset_acc    <= offset_now;
      best_hit_acc  <= best_hit_now;
      if (r3_lane == 3'(LPG - 1)) begin
        result_peak[r3_group]     <= r3_assigned ? peak_now : 21'd0;
        result_lane[r3_group]     <= peak_lane_now;
        result_hit[r3_group]      <= hit_now;
        result_offset[r3_group]   <= offset_now;
        result_best_hit[r3_group] <= best_hit_now;
      end
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      segment_detect <= 1'b0;
    end else if (seg_dump) begin
      segment_detect <= 1'b0;
    end else if (r3_valid && r3_assigned && r3_hit) begin
      segment_detect <= 1'b1;
    end
  end

  // decisions take effect 64 cycles after the last chip
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      decide_timer <= '0;
      decide_go    <= 1'b0;
      stage_valid  <= '0;
    end else begin
      if (complete) begin
        decide_timer <= 6'd63;
      end else if (decide_timer != 6'd0) begin
        decide_timer <= decide_timer - 6'd1;
      end
      decide_go   <= decide_timer == 6'd1;
      stage_valid <= {stage_valid[3:0], decide_go};
    end
  end

  // stage 1: own decisions of each group, with pending returns to the sweep applied
  always_comb begin
    logic [8:0] prompt_phase;
    logic       track_apply;
    logic [3:0] missed;
    for (int g = 0; g < 8; g++) begin
      d1_valid[g]       = dec_valid[g] && dec_gen_ok && !change_pending;
      d1_alive[g]       = tracking[g] && !force_sweep[g];
      d1_sweep_apply[g] = d1_valid[g] && !dec_mode[g] && result_hit[g] && !d1_alive[g];
      d1_cand[g]        = dec_base[g] + 9'(result_lane[g]);
      prompt_phase      = dec_base[g] + 9'(dec_prompt[g]);
      track_apply       = d1_valid[g] && dec_mode[g] && d1_alive[g] && track_code[g] == dec_code[g] && track_phase[g] == prompt_phase;
      missed            = miss_count[g] + 4'd1;
      d1_phase1[g]      = track_phase[g];
      d1_miss[g]        = miss_count[g];
      d1_tracking[g]    = d1_alive[g];
      if (track_apply && result_best_hit[g]) begin
        d1_phase1[g] = prompt_phase + 9'(result_offset[g]) - 9'd1;
        d1_miss[g]   = '0;
      end else if (track_apply && missed >= dec_miss_limit) begin
        d1_miss[g]     = '0;
        d1_tracking[g] = 1'b0;
      end else if (track_apply) begin
        d1_miss[g] = missed;
      end
    end
  end

  // stage 2: each candidate against the other groups' tracks and the lower candidates
  // Row g of d2_near leaves out group g itself, so that none of its
  // registers has a constant input.
  always_comb begin
    int other;
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 7; j++) begin
        other = j < g ? j : j + 1;
        if (other < g) begin
          d2_near[g][j] = s1_tracking[other] && s1_code0[other] == s1_cand_code[g] && near(s1_phase1[other], s1_cand[g]);
        end else begin
          d2_near[g][j] = s1_alive[other] && s1_code0[other] == s1_cand_code[g] && near(s1_phase0[other], s1_cand[g]);
        end
      end
      for (int h = 0; h < 8; h++) begin
        d2_pair[g][h] = h < g && s1_sweep_apply[h] && s1_cand_code[h] == s1_cand_code[g] && near(s1_cand[h], s1_cand[g]);
      end
    end
  end

  // stage 3: one conflict per candidate
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      d3_conflict[g] = |s2_near[g];
    end
  end

  // stage 4: locks in group order
  always_comb begin
    logic [7:0] lock;
    logic       refused;
    logic       all_others;
    lock = '0;
    for (int g = 0; g < 8; g++) begin
      refused    = s3_conflict[g];
      all_others = 1'b1;
      for (int h = 0; h < 8; h++) begin
        if (h < g) begin
          refused    = refused || (lock[h] && s2_pair[g][h]);
          all_others = all_others && (s1_tracking[h] || lock[h]);
        end
        if (h > g) begin
          all_others = all_others && s1_alive[h];
        end
      end
      lock[g] = s1_sweep_apply[g] && !refused && !all_others;
    end
    d4_lock = lock;
  end

  // stage 5: state after the locks
  assign locked_tracking = s1_tracking | s4_lock;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      locked_phase[g] = s4_lock[g] ? s1_cand[g] : s1_phase1[g];
      locked_code[g]  = s4_lock[g] ? s1_cand_code[g] : s1_code0[g];
      locked_miss[g]  = s4_lock[g] ? 4'd0 : s1_miss[g];
    end
  end

  // stage 6: of two tracks that meet, the higher group returns
  always_comb begin
    logic [7:0] leave;
    leave = '0;
    for (int g = 0; g < 8; g++) begin
      for (int h = 0; h < g; h++) begin
        if (s5_meet[g][h] && !leave[h]) begin
          leave[g] = 1'b1;
        end
      end
    end
    d6_return = leave;
  end

  assign final_tracking = locked_tracking & ~d6_return;
  assign commit         = stage_valid[4];
  assign commit_locks   = count_ones(s4_lock);
  assign commit_losses  = s1_losses + count_ones(d6_return);

  // stage 1 holds until the commit, the later stages only add their results
  ris_clock_gate u_decide_gate (
    .clk        (chip_clk),
    .enable     (decide_go),
    .test_enable(test_mode),
    .gated_clk  (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    s1_alive       <= d1_alive;
    s1_tracking    <= d1_tracking;
    s1_sweep_apply <= d1_sweep_apply;
    s1_phase0      <= track_phase;
    s1_phase1      <= d1_phase1;
    s1_code0       <= track_code;
    s1_cand_code   <= dec_code;
    s1_cand        <= d1_cand;
    s1_miss        <= d1_miss;
    s1_losses      <= count_ones(d1_alive & ~d1_tracking);
    s1_segment     <= dec_segment;
    s1_bank        <= dec_bank;
    s1_blank       <= dec_blank;
    s1_whole       <= dec_whole;
    s1_detect      <= segment_detect;
  end

  // Stages 2 to 5 are functions of stage 1 alone, which changes only at
  // decide_go, so they are clocked only while a decision is in flight.
  assign stages_load = |stage_valid[3:0];

  ris_clock_gate u_stages_gate (
    .clk        (chip_clk),
    .enable     (stages_load),
    .test_enable(test_mode),
    .gated_clk  (stages_clk)
  );

  always_ff @(posedge stages_clk) begin
    s2_near     <= d2_near;
    s2_pair     <= d2_pair;
    s3_conflict <= d3_conflict;
    s4_lock     <= d4_lock;
    for (int g = 0; g < 8; g++) begin
      for (int h = 0; h < 8; h++) begin
        s5_meet[g][h] <= h < g && locked_tracking[g] && locked_tracking[h] && locked_code[g] == locked_code[h] && near(locked_phase[h], locked_phase[g]);
      end
    end
  end

  // group state: announcements first, then a commit in the same cycle
  assign tracking_load = assigning || commit;
  assign commit_load   = commit;

  ris_clock_gate u_tracking_gate (
    .clk        (chip_clk),
    .enable     (tracking_load),
    .test_enable(test_mode),
    .gated_clk  (tracking_clk)
  );

  ris_clock_gate u_commit_gate (
    .clk        (chip_clk),
    .enable     (commit_load),
    .test_enable(test_mode),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge tracking_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      tracking <= '0;
    end else if (commit) begin
      tracking <= final_tracking;
    end else begin
      tracking <= keep;
    end
  end

  always_ff @(posedge commit_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      track_code  <= '0;
      track_phase <= '0;
      miss_count  <= '0;
    end else begin
      track_code  <= locked_code;
      track_phase <= locked_phase;
      miss_count  <= locked_miss;
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      alternate <= '0;
    end else begin
      alternate <= alternate_next;
      if (commit) begin
        alternate <= alternate_next & ~s4_lock;
      end
    end
  end

  // mask store: chip flags shift into one row per bank and segment
  for (genvar row = 0; row < 16; row++) begin : g_flag_row
    ris_clock_gate u_row_gate (
      .clk        (chip_clk),
      .enable     (flag_we && {flag_bank, flag_index[8:6]} == 4'(row)),
      .test_enable(test_mode),
      .gated_clk  (row_clk[row])
    );

    logic [63:0] row_bits;

    always_ff @(posedge row_clk[row]) begin
      row_bits <= {row_bits[62:0], flag_value};
    end

    assign flag_rows[row / 8][row % 8] = row_bits;
  end

  always_ff @(posedge chip_clk) begin
    if (flag_we) begin
      flag_run <= flag_index[5:0] == 6'd0 ? 6'(flag_value) : flag_run + 6'(flag_value);
    end
  end

  assign flag_count_load = flag_we && flag_index[5:0] == 6'd63;

  ris_clock_gate u_flag_count_gate (
    .clk        (chip_clk),
    .enable     (flag_count_load),
    .test_enable(test_mode),
    .gated_clk  (flag_count_clk)
  );

  always_ff @(posedge flag_count_clk) begin
    flag_count[flag_index[8:6]] <= 7'(flag_run) + 7'(flag_value);
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      mask_detect <= 1'b0;
      mask_flag   <= 1'b0;
    end else begin
      mask_detect <= detect_bits[mask_bank][mask_index[8:6]];
      mask_flag   <= flag_rows[mask_bank][mask_index[8:6]][~mask_index[5:0]];
    end
  end

  always_comb begin
    detect_next = detect_bits[s1_bank];
    detect_next[s1_segment] = s1_detect;
  end

  assign segment_masked = s1_blank && s1_detect ? (s1_whole ? 7'd64 : flag_count[s1_segment]) : 7'd0;
  assign masked_next    = (s1_segment == 3'd0 ? 10'd0 : masked_acc) + 10'(segment_masked);

  always_ff @(posedge commit_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      detect_bits <= '0;
      masked_acc  <= '0;
    end else begin
      detect_bits[s1_bank] <= detect_next;
      masked_acc           <= masked_next;
    end
  end

  // counters
  assign lock_sum    = 9'(lock_count) + (commit ? 9'(commit_locks) : 9'd0);
  assign loss_sum    = 9'(loss_count) + (commit ? 9'(commit_losses) : 9'd0) + (assigning ? 9'(process_losses) : 9'd0);
  assign lock_next   = lock_sum[8] ? 8'hff : lock_sum[7:0];
  assign loss_next   = loss_sum[8] ? 8'hff : loss_sum[7:0];
  assign report_take = commit && s1_segment == 3'd7;

  // aborts are counted five cycles late, in step with the announcement
  // delay, so that a report counts exactly the aborts seen at ingress before
  // its segment 7 decisions would apply without that delay
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      abort_delay <= '0;
    end else begin
      abort_delay <= {abort_delay[3:0], period_abort};
    end
  end

  assign abort_count_load = abort_delay[4] && abort_count != 16'hffff;

  ris_clock_gate u_abort_count_gate (
    .clk        (chip_clk),
    .enable     (abort_count_load),
    .test_enable(test_mode),
    .gated_clk  (abort_count_clk)
  );

  always_ff @(posedge abort_count_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      abort_count <= '0;
    end else begin
      abort_count <= abort_count + 16'd1;
    end
  end

  // report
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      report_valid <= 1'b0;
      lock_count   <= '0;
      loss_count   <= '0;
    end else begin
      report_valid <= report_take && !report_busy;
      lock_count   <= lock_next;
      loss_count   <= loss_next;
      if (report_take && !report_busy) begin
        lock_count <= '0;
        loss_count <= '0;
      end
    end
  end

  // s1_segment has no reset, but it is loaded before commit first rises
  assign sequence_load = report_take;
  assign report_load   = report_take && !report_busy;

  ris_clock_gate u_sequence_gate (
    .clk        (chip_clk),
    .enable     (sequence_load),
    .test_enable(test_mode),
    .gated_clk  (sequence_clk)
  );

  ris_clock_gate u_report_gate (
    .clk        (chip_clk),
    .enable     (report_load),
    .test_enable(test_mode),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge sequence_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      report_seq    <= '0;
      dropped_count <= '0;
    end else begin
      report_seq <= report_seq + 16'd1;
      if (report_busy) begin
        dropped_count <= dropped_count + 16'(dropped_count != 16'hffff);
      end else begin
        dropped_count <= '0;
      end
    end
  end

  always_ff @(posedge report_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      report <= '0;
    end else begin
      report.seq         <= report_seq + 16'd1;
      report.dropped     <= dropped_count;
      report.detect      <= detect_next;
      report.masked      <= masked_next;
      report.aborted     <= abort_count;
      report.locks       <= lock_next;
      report.losses      <= loss_next;
      report.floor_level <= floor_level;
      report.tracking    <= final_tracking;
      for (int g = 0; g < 8; g++) begin
        report.code[g]  <= final_tracking[g] ? locked_code[g] : 3'd0;
        report.phase[g] <= final_tracking[g] ? locked_phase[g] : 9'd0;
        report.peak[g]  <= result_peak[g];
      end
    end
  end

  // sets that assignments and segments in flight read
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      set_busy <= '0;
    end else begin
      set_busy <= pipe_sets;
      if (next_live) begin
        set_busy[assign_set] <= 1'b1;
      end
      if (cur_live) begin
        set_busy[cur_set] <= 1'b1;
      end
    end
  end

endmodule
