module ris_corr_group #(
  parameter int LPG = 4
) (
  input  logic               chip_clk,
  input  logic               chip_rst_n,
  input  logic               test_mode,

  input  logic               assign_load,
  input  logic               assign_valid,
  input  logic [2:0]         assign_code,
  input  logic [8:0]         assign_base,
  input  logic               assign_set,
  input  logic [2:0]         assign_segment,

  input  logic               seg_start,
  input  logic               seg_run,
  input  logic               seg_dump,

  input  logic signed [13:0] corr_sum_i,
  input  logic signed [13:0] corr_sum_q,

  input  logic               stream_grant,
  output logic               stream_req,
  output logic [9:0]         stream_addr,
  input  logic [7:0]         stream_data,
  input  logic               stream_data_valid,

  input  logic               prime_grant,
  output logic               prime_req,
  output logic [9:0]         prime_addr,
  input  logic [7:0]         prime_data,
  input  logic               prime_data_valid,

  input  logic [2:0]         read_lane,
  output logic signed [19:0] read_i,
  output logic signed [19:0] read_q
);

  logic       next_valid;
  logic [2:0] next_code;
  logic       next_set;
  logic [8:0] next_start;
  logic [8:0] start_position;

  logic [1:0]      prime_issued;
  logic [1:0]      prime_landed;
  logic            prime_pending;
  logic [2:0][7:0] prime_words;
  logic [23:0]     prime_bits;
  logic [3:0]      stream_position;

  logic       cur_valid;
  logic [2:0] cur_code;
  logic       cur_set;
  logic [7:0] word0;
  logic [7:0] word1;
  logic [7:0] word2;
  logic [2:0] bit_position;
  logic [1:0] buffered;
  logic       fetch_pending;
  logic [5:0] fetch_word;

  logic       assign_clk;
  logic       prime_load;
  logic       prime_clk;
  logic       word0_load;
  logic       word1_load;
  logic       word0_clk;
  logic       word1_clk;

  logic       run;
  logic       swap;
  logic       land;
  logic [1:0] queued;
  logic [7:0] queue_head;
  logic [7:0] queue_second;

  logic       stream_enable;
  logic       lanes_live;
  logic       stream_clk;
  logic       lane_clk;
  logic       dump_clk;

  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic               first;
  logic [LPG-1:0]     delay_line;
  logic [LPG-1:0]     delay_load;

  logic signed [LPG-1:0][19:0] dump_i;
  logic signed [LPG-1:0][19:0] dump_q;

  // next assignment
  assign start_position = {assign_segment, 6'd0} - assign_base - 9'(LPG - 1);

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      next_valid <= 1'b0;
    end else if (assign_load) begin
      next_valid <= assign_valid;
    end else if (seg_start) begin
      next_valid <= 1'b0;
    end
  end

  ris_clock_gate u_assign_gate (
    .clk        (chip_clk),
    .enable     (assign_load),
    .test_enable(test_mode),
    .gated_clk  (assign_clk)
  );

  always_ff @(posedge assign_clk) begin
    next_code  <= assign_code;
    next_set   <= assign_set;
    next_start <= start_position;
  end

  // priming of the next assignment on port 0
  assign prime_req  = next_valid && prime_issued != 2'd3;
  assign prime_addr = {next_set, next_code, next_start[8:3] + 6'(prime_issued)};

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      prime_issued  <= '0;
      prime_landed  <= '0;
      prime_pending <= 1'b0;
    end else if (assign_load) begin
      prime_issued  <= '0;
      prime_landed  <= '0;
      prime_pending <= 1'b0;
    end else begin
      if (prime_grant && prime_req) begin
        prime_issued  <= prime_issued + 2'd1;
        prime_pending <= 1'b1;
      end else if (prime_data_valid) begin
        prime_pending <= 1'b0;
      end
      if (prime_load) begin
        prime_landed <= prime_landed + 2'd1;
      end
    end
  end

  assign prime_load = prime_data_valid && prime_pending;

  ris_clock_gate u_prime_gate (
    .clk        (chip_clk),
    .enable     (prime_load),
    .test_enable(test_mode),
    .gated_clk  (prime_clk)
  );

  always_ff @(posedge prime_clk) begin
    prime_words[prime_landed] <= prime_data;
  end

  assign prime_bits      = prime_words;
  assign stream_position = 4'(next_start[2:0]) + 4'(LPG);

  // current code stream
  assign run   = seg_run && cur_valid;
  assign swap  = run && bit_position == 3'd7;
  assign land  = stream_data_valid && fetch_pending;

  assign queued       = buffered + 2'(land);
  assign queue_head   = buffered != 2'd0 ? word1 : stream_data;
  assign queue_second = buffered == 2'd2 ? word2 : stream_data;

  assign stream_req  = run && 2'(buffered) + 2'(fetch_pending) < 2'd2;
  assign stream_addr = {cur_set, cur_code, fetch_word};

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cur_valid     <= 1'b0;
      buffered      <= '0;
      fetch_pending <= 1'b0;
    end else if (seg_start) begin
      cur_valid     <= next_valid;
      buffered      <= stream_position[3] ? 2'd1 : 2'd2;
      fetch_pending <= 1'b0;
    end else begin
      cur_valid <= cur_valid && seg_run;
      if (swap) begin
        buffered <= queued - 2'd1;
      end else begin
        buffered <= queued;
      end
      if (stream_grant && stream_req) begin
        fetch_pending <= 1'b1;
      end else if (stream_data_valid) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge chip_clk) begin
    if (seg_start) begin
      cur_code     <= next_code;
      cur_set      <= next_set;
      bit_position <= stream_position[2:0];
      fetch_word   <= next_start[8:3] + 6'd3;
    end else begin
      if (run) begin
        bit_position <= bit_position + 3'd1;
      end
      if (stream_grant && stream_req) begin
        fetch_word <= fetch_word + 6'd1;
      end
    end
  end

  // stream words
  // word1 also takes the stream's read data in cycles where nothing is
  // queued, as it did before it was gated. word2 loads in most cycles and
  // keeps the ungated clock.
  assign word0_load = seg_start || swap;
  assign word1_load = seg_start || swap || buffered == 2'd0;

  ris_clock_gate u_word0_gate (
    .clk        (chip_clk),
    .enable     (word0_load),
    .test_enable(test_mode),
    .gated_clk  (word0_clk)
  );

  ris_clock_gate u_word1_gate (
    .clk        (chip_clk),
    .enable     (word1_load),
    .test_enable(test_mode),
    .gated_clk  (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    if (seg_start) begin
      word0 <= stream_position[3] ? prime_words[1] : prime_words[0];
    end else begin
      word0 <= queue_head;
    end
  end

  always_ff @(posedge word1_clk) begin
    if (seg_start) begin
      word1 <= stream_position[3] ? prime_words[2] : prime_words[1];
    end else if (swap) begin
      word1 <= queue_second;
    end else begin
      word1 <= queue_head;
    end
  end

  always_ff @(posedge chip_clk) begin
    if (seg_start) begin
      if (!stream_position[3]) begin
        word2 <= prime_words[2];
      end
    end else if (!swap) begin
      word2 <= queue_second;
    end
  end

  // group clocks, gated while the group has no segment at the lanes
  assign stream_enable = (seg_start && next_valid) || run;

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      lanes_live <= 1'b0;
    end else begin
      lanes_live <= stream_enable;
    end
  end

  ris_clock_gate u_stream_gate (
    .clk        (chip_clk),
    .enable     (stream_enable),
    .test_enable(test_mode),
    .gated_clk  (stream_clk)
  );

  ris_clock_gate u_lane_gate (
    .clk        (chip_clk),
    .enable     (lanes_live),
    .test_enable(test_mode),
    .gated_clk  (lane_clk)
  );

  ris_clock_gate u_dump_gate (
    .clk        (chip_clk),
    .enable     (seg_dump && lanes_live),
    .test_enable(test_mode),
    .gated_clk  (dump_clk)
  );

  // channel sum copy and code delay line
  for (genvar i = 0; i < LPG; i++) begin : g_load
    assign delay_load[i] = prime_bits[32'(next_start[2:0]) + LPG - 1 - i];
  end

  always_ff @(posedge stream_clk) begin
    sum_i <= corr_sum_i;
    sum_q <= corr_sum_q;
    first <= seg_start;
    if (seg_start) begin
      delay_line <= delay_load;
    end else begin
      delay_line <= {delay_line[LPG-2:0], word0[bit_position]};
    end
  end

  // lanes
  for (genvar i = 0; i < LPG; i++) begin : g_lane
    ris_corr_lane u_lane (
      .lane_clk(lane_clk),
      .dump_clk(dump_clk),
      .first   (first),
      .code_bit(delay_line[i]),
      .sum_i   (sum_i),
      .sum_q   (sum_q),
      .dump_i  (dump_i[i]),
      .dump_q  (dump_q[i])
    );
  end

  // priming completes before the segment starts, and the stream never runs dry
  assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    seg_start && next_valid |-> prime_landed == 2'd3);

  assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    swap |-> queued != 2'd0);

  assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
    land |-> buffered != 2'd2);

  // readout
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int i = 0; i < LPG; i++) begin
      if (read_lane == 3'(i)) begin
        read_i = dump_i[i];
        read_q = dump_q[i];
      end
    end
  end

endmodule
