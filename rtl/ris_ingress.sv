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

  localparam int ROWS   = DELAY - 2;
  localparam int GROUPS = (ROWS + 7) / 8;

  logic [5:0]              line_row;
  logic [ROWS-1:0]         line_valid;
  logic [ROWS-1:0]         line_start;
  logic [ROWS-1:0][13:0]   line_sum_i;
  logic [ROWS-1:0][13:0]   line_sum_q;
  logic                    line_out_valid;
  logic                    line_out_start;
  logic [13:0]             line_out_i;
  logic [13:0]             line_out_q;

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
  // The delay is a ring of rows rather than a shift register. One row is
  // written a cycle and read back when the row pointer comes round again,
  // so only the gate of the row pointer's group passes clock edges.
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      line_row <= 6'd0;
    end else begin
      line_row <= (line_row == 6'(ROWS - 1)) ? 6'd0 : line_row + 6'd1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_line_group
    localparam int FIRST = 8 * g;
    localparam int LAST  = (8 * g + 7 < ROWS) ? 8 * g + 7 : ROWS - 1;

    logic group_clk;

    ris_clock_gate u_line_gate (
      .clk        (chip_clk),
      .enable     (line_row[5:3] == 3'(g)),
      .test_enable(test_mode),
      .gated_clk  (group_clk)
    );

    for (genvar r = FIRST; r <= LAST; r++) begin : g_row
      always_ff @(posedge group_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
          line_valid[r] <= 1'b0;
          line_start[r] <= 1'b0;
        end else if (line_row[2:0] == 3'(r - FIRST)) begin
          line_valid[r] <= sum_valid;
          line_start[r] <= sum_start;
        end
      end

      always_ff @(posedge group_clk) begin
        if (line_row[2:0] == 3'(r - FIRST)) begin
          line_sum_i[r] <= sum_i_q;
          line_sum_q[r] <= sum_q_q;
        end
      end
    end
  end

  // row read
  always_comb begin
    line_out_valid = 1'b0;
    line_out_start = 1'b0;
    line_out_i     = '0;
    line_out_q     = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (line_row == 6'(r)) begin
        line_out_valid = line_valid[r];
        line_out_start = line_start[r];
        line_out_i     = line_sum_i[r];
        line_out_q     = line_sum_q[r];
      end
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      corr_valid <= 1'b0;
      corr_index <= 9'd0;
      corr_bank  <= 1'b0;
    end else begin
      corr_valid <= line_out_valid;
      if (line_out_valid) begin
        corr_index <= line_out_start ? 9'd0 : corr_index + 9'd1;
      end
      if (corr_valid & (corr_index == 9'd511)) begin
        corr_bank <= ~corr_bank;
      end
    end
  end

  always_ff @(posedge chip_clk) begin
    corr_sum_i <= line_out_i;
    corr_sum_q <= line_out_q;
  end

endmodule
