module ris_ingress (
  input  logic                      chip_clk,
  input  logic                      chip_rst_n,
  input  logic                      test_mode,

  input  logic                      in_valid,
  input  logic                      in_start,
  input  logic [95:0]               in_data,

  input  logic                      configured,
  input  ris_pkg::ris_config_t      chip_config,

  output logic                      write_en,
  output logic [8:0]                write_index,
  output logic                      write_bank,
  output logic [95:0]               write_data,
  output logic                      period_done,

  output logic [1:0]                bank_blank_en,
  output logic [1:0]                bank_whole_seg,
  output logic [1:0]                bank_notch_en,
  output logic [1:0]                bank_adapt_en,
  output logic [1:0][4:0]           bank_mu,

  output logic                      seg_announce,
  output logic [2:0]                seg_index,
  output logic                      announce_bank,
  output ris_pkg::ris_config_t      announce_config,
  output logic                      period_abort,

  output logic                      corr_valid,
  output logic [8:0]                corr_index,
  output logic                      corr_bank,
  output logic signed [13:0]        corr_sum_i,
  output logic signed [13:0]        corr_sum_q,

  output logic                      flag_we,
  output logic [8:0]                flag_index,
  output logic                      flag_bank,
  output logic                      flag_value
);

  import ris_pkg::*;

  localparam int DELAY = 64;

  logic        valid_q;
  logic        start_q;
  logic [95:0] data_q;

  logic        in_period;
  logic [8:0]  next_index;
  logic        bank;
  ris_config_t period_config;
  logic        config_clk;

  logic        accept_start;
  logic        chip_ok;
  logic [8:0]  chip_index;
  logic        chip_done;

  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  logic               sum_valid;
  logic               sum_start;
  logic [8:0]         sum_index;
  logic               sum_bank;
  logic signed [13:0] sum_i_q;
  logic signed [13:0] sum_q_q;
  logic [14:0]        magnitude;

  logic [DELAY-2:1]        line_valid;
  logic [DELAY-2:1]        line_start;
  logic [DELAY-2:1][13:0]  line_sum_i;
  logic [DELAY-2:1][13:0]  line_sum_q;

  // ingress register
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_start;
    end
  end

  always_ff @(posedge chip_clk) begin
    data_q <= in_data;
  end

  // framing
  assign accept_start = valid_q & start_q & configured;
  assign chip_ok      = accept_start | (valid_q & ~start_q & in_period);
  assign chip_index   = accept_start ? 9'd0 : next_index;
  assign chip_done    = chip_ok & (chip_index == 9'd511);

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      in_period  <= 1'b0;
      next_index <= 9'd0;
      bank       <= 1'b0;
    end else begin
      in_period <= chip_ok & ~chip_done;
      if (chip_ok) begin
        next_index <= chip_index + 9'd1;
      end
      if (chip_done) begin
        bank <= ~bank;
      end
    end
  end

  assign write_en     = chip_ok;
  assign write_index  = chip_index;
  assign write_bank   = bank;
  assign write_data   = data_q;
  assign period_done  = chip_done;
  assign period_abort = in_period & (~valid_q | start_q);

  // per-period configuration
  ris_clock_gate u_config_gate (
    .clk        (chip_clk),
    .enable     (accept_start),
    .test_enable(test_mode),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      period_config  <= CONFIG_RESET;
      bank_blank_en  <= '0;
      bank_whole_seg <= '0;
      bank_notch_en  <= '0;
      bank_adapt_en  <= '0;
      bank_mu        <= '0;
    end else begin
      period_config        <= chip_config;
      bank_blank_en[bank]  <= chip_config.blank_en;
      bank_whole_seg[bank] <= chip_config.whole_seg;
      bank_notch_en[bank]  <= chip_config.notch_en;
      bank_adapt_en[bank]  <= chip_config.adapt_en;
      bank_mu[bank]        <= chip_config.mu;
    end
  end

  // segment announcement
  assign seg_announce    = chip_ok & (chip_index[5:0] == 6'd0);
  assign seg_index       = chip_index[8:6];
  assign announce_bank   = bank;
  assign announce_config = accept_start ? chip_config : period_config;

  // channel sums
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int c = 0; c < 4; c++) begin
      sum_i = sum_i + 14'(signed'(data_q[24*c +: 12]));
      sum_q = sum_q + 14'(signed'(data_q[24*c+12 +: 12]));
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
    end else begin
      sum_valid <= chip_ok;
      sum_start <= accept_start;
    end
  end

  always_ff @(posedge chip_clk) begin
    sum_index <= chip_index;
    sum_bank  <= bank;
    sum_i_q   <= sum_i;
    sum_q_q   <= sum_q;
  end

  // chip flag
  // period_config already holds the period of chip 0 when its sum gets here
  assign magnitude = 15'(sum_i_q < 0 ? -sum_i_q : sum_i_q) + 15'(sum_q_q < 0 ? -sum_q_q : sum_q_q);

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      flag_we <= 1'b0;
    end else begin
      flag_we <= sum_valid;
    end
  end

  always_ff @(posedge chip_clk) begin
    flag_index <= sum_index;
    flag_bank  <= sum_bank;
    flag_value <= magnitude > period_config.chip_thr;
  end

  // correlator stream delay
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      line_valid <= '0;
      line_start <= '0;
      corr_valid <= 1'b0;
      corr_index <= 9'd0;
      corr_bank  <= 1'b0;
    end else begin
      line_valid <= {line_valid[DELAY-3:1], sum_valid};
      line_start <= {line_start[DELAY-3:1], sum_start};
      corr_valid <= line_valid[DELAY-2];
      if (line_valid[DELAY-2]) begin
        corr_index <= line_start[DELAY-2] ? 9'd0 : corr_index + 9'd1;
      end
      if (corr_valid & (corr_index == 9'd511)) begin
        corr_bank <= ~corr_bank;
      end
    end
  end

  always_ff @(posedge chip_clk) begin
    line_sum_i <= {line_sum_i[DELAY-3:1], sum_i_q};
    line_sum_q <= {line_sum_q[DELAY-3:1], sum_q_q};
    corr_sum_i <= line_sum_i[DELAY-2];
    corr_sum_q <= line_sum_q[DELAY-2];
  end

endmodule
