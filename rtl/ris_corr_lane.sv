module ris_corr_lane (
  input  logic               lane_clk,
  input  logic               dump_clk,
  input  logic               first,
  input  logic               code_bit,
  input  logic signed [13:0] sum_i,
  input  logic signed [13:0] sum_q,
  output logic signed [19:0] dump_i,
  output logic signed [19:0] dump_q
);

  logic signed [19:0] acc_i;
  logic signed [19:0] acc_q;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic signed [19:0] next_i;
  logic signed [19:0] next_q;

  // negate as invert plus carry in, so one adder does both
  assign base_i = first ? 20'sd0 : acc_i;
  assign base_q = first ? 20'sd0 : acc_q;
  assign term_i = 20'(sum_i) ^ {20{code_bit}};
  assign term_q = 20'(sum_q) ^ {20{code_bit}};
  assign next_i = base_i + term_i + 20'(code_bit);
  assign next_q = base_q + term_q + 20'(code_bit);

  always_ff @(posedge lane_clk) begin
    acc_i <= next_i;
    acc_q <= next_q;
  end

  always_ff @(posedge dump_clk) begin
    dump_i <= next_i;
    dump_q <= next_q;
  end

endmodule
