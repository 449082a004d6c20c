module ris_notch (
  input  logic               chip_clk,

  input  logic               notch_en,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic signed [11:0] zp_i,
  input  logic signed [11:0] zp_q,

  input  logic signed [15:0] w_r,
  input  logic signed [15:0] w_i,

  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q
);

  // each part sums z * 2^14 + 2^14 - 1 and the booth rows of -(w z'), so bits
  // 28..14 of the total are z - ((w z') >>> 14) with no separate subtraction
  localparam int WIDTH  = 29;
  localparam int DIGITS = 6;
  localparam int ROWS   = 2 * DIGITS + 1;

  function automatic logic [WIDTH-1:0] booth_row(logic signed [15:0] multiplicand, logic one, logic two,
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

  logic [DIGITS-1:0] digit_one_r;
  logic [DIGITS-1:0] digit_two_r;
  logic [DIGITS-1:0] digit_neg_r;
  logic [DIGITS-1:0] digit_one_i;
  logic [DIGITS-1:0] digit_two_i;
  logic [DIGITS-1:0] digit_neg_i;
  logic [DIGITS-1:0] encode_one_r;
  logic [DIGITS-1:0] encode_two_r;
  logic [DIGITS-1:0] encode_one_i;
  logic [DIGITS-1:0] encode_two_i;
  logic [12:0]       previous_r;
  logic [12:0]       previous_i;
  logic [WIDTH-1:0]  correction_r;
  logic [WIDTH-1:0]  correction_i;
  logic [WIDTH-1:0]  offset_r;
  logic [WIDTH-1:0]  offset_i;

  logic [1:0][ROWS-1:0][WIDTH-1:0] products;
  logic [1:0][1:0][WIDTH-1:0] reduced;
  logic [1:0][WIDTH-1:2] sum_row;
  logic [1:0][WIDTH-1:2] carry_row;
  logic [1:0][WIDTH-1:2] total;

  // booth encoding of z'
  assign previous_r = {zp_i, 1'b0};
  assign previous_i = {zp_q, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      encode_one_r[j] = notch_en & (previous_r[2*j+1] ^ previous_r[2*j]);
      encode_two_r[j] = notch_en & (previous_r[2*j+2] ? ~previous_r[2*j+1] & ~previous_r[2*j]
                                                      : previous_r[2*j+1] & previous_r[2*j]);
      encode_one_i[j] = notch_en & (previous_i[2*j+1] ^ previous_i[2*j]);
      encode_two_i[j] = notch_en & (previous_i[2*j+2] ? ~previous_i[2*j+1] & ~previous_i[2*j]
                                                      : previous_i[2*j+1] & previous_i[2*j]);
    end
  end

  // row offsets with the +1 of every negated row
  always_comb begin
    correction_r = '0;
    correction_i = '0;
    for (int j = 0; j < DIGITS; j++) begin
      correction_r[2*j+1] = ~previous_r[2*j+2] & previous_i[2*j+2];
      correction_r[2*j]   = ~previous_r[2*j+2] ^ previous_i[2*j+2];
      correction_i[2*j+1] = ~previous_i[2*j+2] & ~previous_r[2*j+2];
      correction_i[2*j]   = ~previous_i[2*j+2] ^ ~previous_r[2*j+2];
    end
  end

  always_ff @(posedge chip_clk) begin
    digit_one_r <= encode_one_r;
    digit_two_r <= encode_two_r;
    digit_one_i <= encode_one_i;
    digit_two_i <= encode_two_i;
    for (int j = 0; j < DIGITS; j++) begin
      digit_neg_r[j] <= previous_r[2*j+2];
      digit_neg_i[j] <= previous_i[2*j+2];
    end
    offset_r <= (WIDTH'(z_i) << 14) + WIDTH'(14'h3fff) + correction_r;
    offset_i <= (WIDTH'(z_q) << 14) + WIDTH'(14'h3fff) + correction_i;
  end

  // products in carry-save form
  // real part: -wr zr' + wi zi', imaginary part: -wr zi' - wi zr'
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    assign products[0][2*j]   = booth_row(w_r, digit_one_r[j], digit_two_r[j], ~digit_neg_r[j], 2*j);
    assign products[0][2*j+1] = booth_row(w_i, digit_one_i[j], digit_two_i[j], digit_neg_i[j], 2*j);
    assign products[1][2*j]   = booth_row(w_r, digit_one_i[j], digit_two_i[j], ~digit_neg_i[j], 2*j);
    assign products[1][2*j+1] = booth_row(w_i, digit_one_r[j], digit_two_r[j], ~digit_neg_r[j], 2*j);
  end

  assign products[0][ROWS-1] = offset_r;
  assign products[1][ROWS-1] = offset_i;

  // Bits 1 and 0 of the carry row are always zero, so those of the sum row
  // never carry into the result. Neither pair is registered.
  for (genvar part = 0; part < 2; part++) begin : g_part
    ris_csa_tree #(
      .OPERANDS(ROWS),
      .WIDTH   (WIDTH),
      .RESULTS (2)
    ) u_tree (
      .operands(products[part]),
      .results (reduced[part])
    );

    always_ff @(posedge chip_clk) begin
      sum_row[part]   <= reduced[part][0][WIDTH-1:2];
      carry_row[part] <= reduced[part][1][WIDTH-1:2];
    end

    assign total[part] = sum_row[part] + carry_row[part];
  end

  // saturation
  always_comb begin
    y_i = total[0][25:14];
    y_q = total[1][25:14];
    if (total[0][28:25] != {4{total[0][28]}}) begin
      y_i = total[0][28] ? -12'sd2048 : 12'sd2047;
    end
    if (total[1][28:25] != {4{total[1][28]}}) begin
      y_q = total[1][28] ? -12'sd2048 : 12'sd2047;
    end
  end

endmodule
