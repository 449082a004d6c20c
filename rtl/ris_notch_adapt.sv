module ris_notch_adapt (
  input  logic                   chip_clk,
  input  logic                   chip_rst_n,
  input  logic                   test_mode,

  input  logic                   chip_valid,
  input  logic                   chip_live,
  input  logic [4:0]             chip_mu,
  input  logic [3:0][11:0]       zp_i,
  input  logic [3:0][11:0]       zp_q,

  input  logic [3:0][11:0]       y_i,
  input  logic [3:0][11:0]       y_q,

  output logic signed [15:0]     w_r,
  output logic signed [15:0]     w_i
);

  localparam int WIDTH  = 29;
  localparam int DIGITS = 7;
  localparam int ROWS   = 4 * DIGITS + 1;
  localparam int SLOTS  = 4;

  // Low bits that the tree always leaves at zero in each of its four rows.
  // They follow from the row shifts and the order of the adders, so a change
  // to either needs new values here.
  function automatic int zero_bits(int row);
    case (row)
      1:       return 5;
      2:       return 11;
      3:       return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(logic [14:0] multiplicand, logic one, logic two,
                                                 logic negate, int shift);
    logic [WIDTH-1:0] magnitude;
    magnitude = '0;
    if (one) begin
      magnitude = WIDTH'(multiplicand);
    end else if (two) begin
      magnitude = WIDTH'(multiplicand) << 1;
    end
    return (magnitude ^ {WIDTH{negate}}) << shift;
  endfunction

  function automatic logic [15:0] saturate16(logic [18:0] sum);
    if (sum[18:15] == {4{sum[18]}}) begin
      return sum[15:0];
    end
    return sum[18] ? 16'h8000 : 16'h7fff;
  endfunction

  logic        adapt_clk;
  logic        adapt_enable;

  logic [9:5]  valid;
  logic [9:5]  live;
  logic [2:0]  held;
  logic [2:0]  held_next;
  logic        empty;
  logic [SLOTS-1:0] slot_live;

  logic [8:5][4:0] mu;
  logic [1:0]      fine_mu;

  logic [13:0] channel_sum_r;
  logic [13:0] channel_sum_i;
  logic [13:0] previous_sum_r;
  logic [13:0] previous_sum_i;
  logic [13:0] delayed_sum_r;
  logic [13:0] delayed_sum_i;
  logic [15:0] scaled_r;
  logic [15:0] scaled_i;
  logic [15:0] booth_r;
  logic [15:0] booth_i;

  logic [DIGITS-1:0] encode_one_r;
  logic [DIGITS-1:0] encode_two_r;
  logic [DIGITS-1:0] encode_one_i;
  logic [DIGITS-1:0] encode_two_i;
  logic [DIGITS-1:0] digit_one_r;
  logic [DIGITS-1:0] digit_two_r;
  logic [DIGITS-1:0] digit_neg_r;
  logic [DIGITS-1:0] digit_one_i;
  logic [DIGITS-1:0] digit_two_i;
  logic [DIGITS-1:0] digit_neg_i;
  logic [2*DIGITS-1:0] negated_r;
  logic [2*DIGITS-1:0] negated_i;
  logic [WIDTH-1:0] correction_r;
  logic [WIDTH-1:0] correction_i;
  logic [WIDTH-1:1] offset_r;
  logic [WIDTH-1:1] offset_i;

  logic [1:0][11:0] first_sum;
  logic [1:0][12:0] first_carry;
  logic [1:0][12:0] second_sum;
  logic [1:0][13:0] second_carry;
  logic [1:0][12:0] error_low;
  logic [1:0][12:1] error_high;
  logic [1:0][14:0] error_sum;
  logic [1:0][14:0] error_carry;

  logic [1:0][ROWS-1:0][WIDTH-1:0] products;
  logic [1:0][3:0][WIDTH-1:0] reduced;
  logic [1:0][3:0][WIDTH-1:0] partial;
  logic [1:0][WIDTH-1:0] full_step;
  logic [1:0][WIDTH-1:0] step;

  logic [SLOTS-1:0][17:0] slot_r;
  logic [SLOTS-1:0][17:0] slot_i;
  logic [1:0][WIDTH-1:0] fine_step;
  logic [1:0]  oversize;
  logic [1:0][17:0] fresh;
  logic [17:0] head_r;
  logic [17:0] head_i;
  logic [18:0] sum_r;
  logic [18:0] sum_i;
  logic        head_live;
  logic        consume;
  logic        produce;
  logic [1:0]  write_slot;

  // the clock runs while a live chip or step is in the datapath, and entries
  // not flagged live are read as zero, so data left behind a stopped clock is harmless
  assign adapt_enable = chip_live | (|live) | (|slot_live);

  ris_clock_gate u_clock_gate (
    .clk        (chip_clk),
    .enable     (adapt_enable),
    .test_enable(test_mode),
    .gated_clk  (adapt_clk)
  );

  // chip flags
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      valid <= '0;
      live  <= '0;
    end else begin
      valid <= {valid[8:5], chip_valid};
      live  <= {live[8:5], chip_live};
    end
  end

  always_ff @(posedge adapt_clk) begin
    mu <= {mu[7:5], chip_mu};
  end

  // channel sum of z'
  always_comb begin
    channel_sum_r = '0;
    channel_sum_i = '0;
    for (int c = 0; c < 4; c++) begin
      channel_sum_r = channel_sum_r + 14'(signed'(zp_i[c]));
      channel_sum_i = channel_sum_i + 14'(signed'(zp_q[c]));
    end
  end

  always_ff @(posedge adapt_clk) begin
    previous_sum_r <= channel_sum_r;
    previous_sum_i <= channel_sum_i;
    delayed_sum_r  <= previous_sum_r;
    delayed_sum_i  <= previous_sum_i;
    scaled_r       <= -(16'(signed'(previous_sum_r)) + 16'(signed'(previous_sum_i)));
    scaled_i       <= -(16'(signed'(previous_sum_r)) - 16'(signed'(previous_sum_i)));
  end

  // booth encoding of the channel sum
  assign booth_r = {delayed_sum_r[13], delayed_sum_r, 1'b0};
  assign booth_i = {delayed_sum_i[13], delayed_sum_i, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      encode_one_r[j] = booth_r[2*j+1] ^ booth_r[2*j];
      encode_two_r[j] = booth_r[2*j+2] ? ~booth_r[2*j+1] & ~booth_r[2*j] : booth_r[2*j+1] & booth_r[2*j];
      encode_one_i[j] = booth_i[2*j+1] ^ booth_i[2*j];
      encode_two_i[j] = booth_i[2*j+2] ? ~booth_i[2*j+1] & ~booth_i[2*j] : booth_i[2*j+1] & booth_i[2*j];
      negated_r[2*j+1] = booth_r[2*j+2] & booth_i[2*j+2];
      negated_r[2*j]   = booth_r[2*j+2] ^ booth_i[2*j+2];
      negated_i[2*j+1] = booth_r[2*j+2] & ~booth_i[2*j+2];
      negated_i[2*j]   = booth_r[2*j+2] ^ ~booth_i[2*j+2];
    end
  end

  // errors arrive offset by 2048 per channel, hence the -8192 s' terms, and
  // each digit's +1 appears twice
  assign correction_r = (WIDTH'(signed'(scaled_r)) << 13) + (WIDTH'(negated_r) << 1);
  assign correction_i = (WIDTH'(signed'(scaled_i)) << 13) + (WIDTH'(negated_i) << 1);

  always_ff @(posedge adapt_clk) begin
    digit_one_r <= encode_one_r;
    digit_two_r <= encode_two_r;
    digit_one_i <= encode_one_i;
    digit_two_i <= encode_two_i;
    for (int j = 0; j < DIGITS; j++) begin
      digit_neg_r[j] <= booth_r[2*j+2];
      digit_neg_i[j] <= booth_i[2*j+2];
    end
    offset_r    <= correction_r[WIDTH-1:1];
    offset_i    <= correction_i[WIDTH-1:1];
  end

  assign products[0][ROWS-1] = {offset_r, 1'b0};
  assign products[1][ROWS-1] = {offset_i, 1'b0};

  // error in carry-save form
  // y + 2048 is unsigned, so the two vectors add up exactly to e + 8192
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic [3:0][11:0] offset;
      for (int c = 0; c < 4; c++) begin
        offset[c] = part == 0 ? {~y_i[c][11], y_i[c][10:0]} : {~y_q[c][11], y_q[c][10:0]};
      end
      first_sum[part]    = offset[0] ^ offset[1] ^ offset[2];
      first_carry[part]  = {(offset[0] & offset[1]) | (offset[0] & offset[2]) | (offset[1] & offset[2]), 1'b0};
      second_sum[part]   = {1'b0, first_sum[part]} ^ first_carry[part] ^ {1'b0, offset[3]};
      second_carry[part] = {({1'b0, first_sum[part]} & first_carry[part])
                            | ({1'b0, first_sum[part]} & {1'b0, offset[3]})
                            | (first_carry[part] & {1'b0, offset[3]}), 1'b0};
    end
  end

  // the top carry and bit 0 of the carry vector are always zero
  always_ff @(posedge adapt_clk) begin
    for (int part = 0; part < 2; part++) begin
      error_low[part]  <= second_sum[part];
      error_high[part] <= second_carry[part][12:1];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_error
    assign error_sum[part]   = 15'(error_low[part]);
    assign error_carry[part] = {2'b00, error_high[part], 1'b0};
  end

  // step products
  // real part: e_r s'_r + e_i s'_i, imaginary part: e_i s'_r - e_r s'_i
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    assign products[0][4*j]   = booth_row(error_sum[0], digit_one_r[j], digit_two_r[j], digit_neg_r[j], 2*j);
    assign products[0][4*j+1] = booth_row(error_carry[0], digit_one_r[j], digit_two_r[j], digit_neg_r[j], 2*j);
    assign products[0][4*j+2] = booth_row(error_sum[1], digit_one_i[j], digit_two_i[j], digit_neg_i[j], 2*j);
    assign products[0][4*j+3] = booth_row(error_carry[1], digit_one_i[j], digit_two_i[j], digit_neg_i[j], 2*j);
    assign products[1][4*j]   = booth_row(error_sum[1], digit_one_r[j], digit_two_r[j], digit_neg_r[j], 2*j);
    assign products[1][4*j+1] = booth_row(error_carry[1], digit_one_r[j], digit_two_r[j], digit_neg_r[j], 2*j);
    assign products[1][4*j+2] = booth_row(error_sum[0], digit_one_i[j], digit_two_i[j], ~digit_neg_i[j], 2*j);
    assign products[1][4*j+3] = booth_row(error_carry[0], digit_one_i[j], digit_two_i[j], ~digit_neg_i[j], 2*j);
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    ris_csa_tree #(
      .OPERANDS(ROWS),
      .WIDTH   (WIDTH),
      .RESULTS (4)
    ) u_tree (
      .operands(products[part]),
      .results (reduced[part])
    );

    for (genvar k = 0; k < 4; k++) begin : g_partial
      logic [WIDTH-1:zero_bits(k)] row;

      always_ff @(posedge adapt_clk) begin
        row <= reduced[part][k][WIDTH-1:zero_bits(k)];
      end

      assign partial[part][k] = WIDTH'(row) << zero_bits(k);
    end

    assign full_step[part] = partial[part][0] + partial[part][1] + partial[part][2] + partial[part][3];

    // shift by mu, split between this stage and the next to balance the loop
    always_ff @(posedge adapt_clk) begin
      step[part] <= WIDTH'($signed(full_step[part]) >>> {mu[8][4:2], 2'b00});
    end

    assign fine_step[part] = WIDTH'($signed(step[part]) >>> fine_mu);
    assign oversize[part]     = fine_step[part][WIDTH-1:17] != {(WIDTH-17){fine_step[part][WIDTH-1]}};
    assign fresh[part]     = oversize[part] ? {fine_step[part][WIDTH-1], {17{~fine_step[part][WIDTH-1]}}}
                                         : fine_step[part][17:0];
  end

  always_ff @(posedge adapt_clk) begin
    fine_mu <= mu[8][1:0];
  end

  // step queue
  // each released chip entering the products adds the step of the chip four
  // released chips before it, whatever the gap, so the queue starts with four zeros
  assign consume    = valid[5];
  assign produce    = valid[9];
  assign head_r     = empty ? fine_step[0][17:0] : slot_r[0];
  assign head_i     = empty ? fine_step[1][17:0] : slot_i[0];
  assign head_live  = empty ? live[9] : slot_live[0];
  assign held_next  = held + 3'(produce) - 3'(consume);
  assign write_slot = consume ? held[1:0] - 2'd1 : held[1:0];

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      held      <= 3'(SLOTS);
      empty     <= 1'b0;
      slot_live <= '0;
    end else begin
      if (consume & (held != 3'd0)) begin
        slot_live <= {1'b0, slot_live[SLOTS-1:1]};
      end
      if (produce & ~(consume & empty)) begin
        slot_live[write_slot] <= live[9];
      end
      held  <= held_next;
      empty <= held_next == 3'd0;
    end
  end

  always_ff @(posedge adapt_clk) begin
    if (consume & (held != 3'd0)) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        slot_r[s] <= slot_r[s+1];
        slot_i[s] <= slot_i[s+1];
      end
    end
    if (produce & ~(consume & empty)) begin
      slot_r[write_slot] <= fresh[0];
      slot_i[write_slot] <= fresh[1];
    end
  end

  // coefficient
  // queued steps are clamped to 18 bits, a step taken straight from the
  // shifter that does not fit in 18 bits saturates w by its sign alone
  assign sum_r = 19'(signed'(w_r)) + 19'(signed'(head_r));
  assign sum_i = 19'(signed'(w_i)) + 19'(signed'(head_i));

  always_ff @(posedge adapt_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      w_r <= '0;
      w_i <= '0;
    end else if (consume & head_live) begin
      w_r <= empty & oversize[0] ? {fine_step[0][WIDTH-1], {15{~fine_step[0][WIDTH-1]}}} : saturate16(sum_r);
      w_i <= empty & oversize[1] ? {fine_step[1][WIDTH-1], {15{~fine_step[1][WIDTH-1]}}} : saturate16(sum_i);
    end
  end

endmodule
