module ris_canceller (
  input  logic            chip_clk,
  input  logic            chip_rst_n,
  input  logic            test_mode,

  input  logic            lookup_valid,
  input  logic            lookup_start,
  input  logic [8:0]      lookup_index,
  input  logic            lookup_bank,

  output logic [8:0]      mask_index,
  output logic            mask_bank,
  input  logic            mask_detect,
  input  logic            mask_flag,

  input  logic [1:0]      bank_blank_en,
  input  logic [1:0]      bank_whole_seg,
  input  logic [1:0]      bank_notch_en,
  input  logic [1:0]      bank_adapt_en,
  input  logic [1:0][4:0] bank_mu,

  input  logic            read_valid,
  input  logic            read_start,
  input  logic [95:0]     read_data,

  output logic            result_valid,
  output logic            result_start,
  output logic [95:0]     result_data
);

  logic        blank_en;
  logic        whole_seg;
  logic        notch_en;
  logic        adapt_en;
  logic [4:0]  mu;
  logic        mask;

  logic [95:0] zeroed;
  logic [95:0] previous;
  logic        zero_valid;
  logic        zero_start;
  logic        zero_notch;
  logic        zero_live;
  logic [4:0]  zero_mu;

  logic [3:0][11:0] z_i;
  logic [3:0][11:0] z_q;
  logic [3:0][11:0] zp_i;
  logic [3:0][11:0] zp_q;
  logic [3:0][11:0] y_i;
  logic [3:0][11:0] y_q;
  logic signed [15:0] w_r;
  logic signed [15:0] w_i;

  logic [6:5]  valid;
  logic [6:5]  start;

  // mask lookup
  assign mask_index = lookup_index;
  assign mask_bank  = lookup_bank;

  // period settings
  // taken as chip 0 enters the zeroing stage, later stages carry them per chip
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      blank_en  <= 1'b0;
      whole_seg <= 1'b0;
      notch_en  <= 1'b0;
      adapt_en  <= 1'b0;
      mu        <= 5'd0;
    end else if (lookup_valid & lookup_start) begin
      blank_en  <= bank_blank_en[lookup_bank];
      whole_seg <= bank_whole_seg[lookup_bank];
      notch_en  <= bank_notch_en[lookup_bank];
      adapt_en  <= bank_adapt_en[lookup_bank];
      mu        <= bank_mu[lookup_bank];
    end
  end

  // zeroing
  assign mask = blank_en & mask_detect & (mask_flag | whole_seg);

  always_ff @(posedge chip_clk) begin
    zeroed   <= mask ? 96'd0 : read_data;
    previous <= (read_valid & ~read_start) ? zeroed : 96'd0;
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      zero_valid <= 1'b0;
      zero_start <= 1'b0;
      zero_notch <= 1'b0;
      zero_live  <= 1'b0;
      zero_mu    <= 5'd0;
    end else begin
      zero_valid <= read_valid;
      zero_start <= read_start;
      zero_notch <= notch_en;
      zero_live  <= read_valid & notch_en & adapt_en & ~mask;
      zero_mu    <= mu;
    end
  end

  // notch per channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign z_i[c]  = zeroed[24*c +: 12];
    assign z_q[c]  = zeroed[24*c+12 +: 12];
    assign zp_i[c] = previous[24*c +: 12];
    assign zp_q[c] = previous[24*c+12 +: 12];

    ris_notch u_notch (
      .chip_clk(chip_clk),
      .notch_en(zero_notch),
      .z_i     (z_i[c]),
      .z_q     (z_q[c]),
      .zp_i    (zp_i[c]),
      .zp_q    (zp_q[c]),
      .w_r     (w_r),
      .w_i     (w_i),
      .y_i     (y_i[c]),
      .y_q     (y_q[c])
    );
  end

  ris_notch_adapt u_notch_adapt (
    .chip_clk  (chip_clk),
    .chip_rst_n(chip_rst_n),
    .test_mode (test_mode),
    .chip_valid(zero_valid),
    .chip_live (zero_live),
    .chip_mu   (zero_mu),
    .zp_i      (zp_i),
    .zp_q      (zp_q),
    .y_i       (y_i),
    .y_q       (y_q),
    .w_r       (w_r),
    .w_i       (w_i)
  );

  // result
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      valid        <= '0;
      start        <= '0;
      result_valid <= 1'b0;
      result_start <= 1'b0;
    end else begin
      valid        <= {valid[5], zero_valid};
      start        <= {start[5], zero_start};
      result_valid <= valid[6];
      result_start <= start[6];
    end
  end

  always_ff @(posedge chip_clk) begin
    for (int c = 0; c < 4; c++) begin
      result_data[24*c +: 24] <= {y_q[c], y_i[c]};
    end
  end

endmodule
