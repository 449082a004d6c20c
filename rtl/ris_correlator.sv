module ris_correlator #(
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
  input  logic signed [13:0]   corr_sum_i,
  input  logic signed [13:0]   corr_sum_q,

  input  logic                 flag_we,
  input  logic [8:0]           flag_index,
  input  logic                 flag_bank,
  input  logic                 flag_value,

  input  logic [8:0]           mask_index,
  input  logic                 mask_bank,
  output logic                 mask_detect,
  output logic                 mask_flag,

  input  logic                 code_req,
  input  logic                 code_write,
  input  logic [9:0]           code_addr,
  input  logic [7:0]           code_wdata,
  output logic                 code_ack,
  output logic [7:0]           code_rdata,
  output logic [1:0]           set_busy,
  output logic                 settling,

  output logic                 report_valid,
  output ris_pkg::ris_report_t report,
  input  logic                 report_busy
);

  localparam int LPG = LANES / 8;

  logic [7:0]       stream_grant;
  logic [7:0]       stream_req;
  logic [7:0][9:0]  stream_addr;
  logic [7:0]       stream_data;
  logic [7:0]       stream_data_valid;
  logic [7:0]       prime_grant;
  logic [7:0]       prime_req;
  logic [7:0][9:0]  prime_addr;
  logic [7:0]       prime_data;
  logic [7:0]       prime_data_valid;

  logic             assign_load;
  logic [7:0]       assign_valid;
  logic [7:0][2:0]  assign_code;
  logic [7:0][8:0]  assign_base;
  logic             assign_set;
  logic [2:0]       assign_segment;

  logic             seg_start;
  logic             seg_run;
  logic             seg_dump;

  logic [2:0]       read_lane;
  logic [7:0][19:0] read_i;
  logic [7:0][19:0] read_q;

  ris_code_bank u_code_bank (
    .chip_clk         (chip_clk),
    .chip_rst_n       (chip_rst_n),
    .test_mode        (test_mode),
    .stream_grant     (stream_grant),
    .stream_req       (stream_req),
    .stream_addr      (stream_addr),
    .stream_data      (stream_data),
    .stream_data_valid(stream_data_valid),
    .prime_grant      (prime_grant),
    .prime_req        (prime_req),
    .prime_addr       (prime_addr),
    .prime_data       (prime_data),
    .prime_data_valid (prime_data_valid),
    .code_req         (code_req),
    .code_write       (code_write),
    .code_addr        (code_addr),
    .code_wdata       (code_wdata),
    .code_ack         (code_ack),
    .code_rdata       (code_rdata)
  );

  for (genvar g = 0; g < 8; g++) begin : g_group
    ris_corr_group #(
      .LPG(LPG)
    ) u_group (
      .chip_clk         (chip_clk),
      .chip_rst_n       (chip_rst_n),
      .test_mode        (test_mode),
      .assign_load      (assign_load),
      .assign_valid     (assign_valid[g]),
      .assign_code      (assign_code[g]),
      .assign_base      (assign_base[g]),
      .assign_set       (assign_set),
      .assign_segment   (assign_segment),
      .seg_start        (seg_start),
      .seg_run          (seg_run),
      .seg_dump         (seg_dump),
      .corr_sum_i       (corr_sum_i),
      .corr_sum_q       (corr_sum_q),
      .stream_grant     (stream_grant[g]),
      .stream_req       (stream_req[g]),
      .stream_addr      (stream_addr[g]),
      .stream_data      (stream_data),
      .stream_data_valid(stream_data_valid[g]),
      .prime_grant      (prime_grant[g]),
      .prime_req        (prime_req[g]),
      .prime_addr       (prime_addr[g]),
      .prime_data       (prime_data),
      .prime_data_valid (prime_data_valid[g]),
      .read_lane        (read_lane),
      .read_i           (read_i[g]),
      .read_q           (read_q[g])
    );
  end

  ris_detector #(
    .LANES(LANES)
  ) u_detector (
    .chip_clk       (chip_clk),
    .chip_rst_n     (chip_rst_n),
    .test_mode      (test_mode),
    .seg_announce   (seg_announce),
    .seg_index      (seg_index),
    .announce_bank  (announce_bank),
    .announce_config(announce_config),
    .period_abort   (period_abort),
    .restart_take   (restart_take),
    .corr_valid     (corr_valid),
    .corr_index     (corr_index),
    .corr_bank      (corr_bank),
    .flag_we        (flag_we),
    .flag_index     (flag_index),
    .flag_bank      (flag_bank),
    .flag_value     (flag_value),
    .mask_index     (mask_index),
    .mask_bank      (mask_bank),
    .mask_detect    (mask_detect),
    .mask_flag      (mask_flag),
    .set_busy       (set_busy),
    .settling       (settling),
    .report_valid   (report_valid),
    .report         (report),
    .report_busy    (report_busy),
    .assign_load    (assign_load),
    .assign_valid   (assign_valid),
    .assign_code    (assign_code),
    .assign_base    (assign_base),
    .assign_set     (assign_set),
    .assign_segment (assign_segment),
    .seg_start      (seg_start),
    .seg_run        (seg_run),
    .seg_dump       (seg_dump),
    .read_lane      (read_lane),
    .read_i         (read_i),
    .read_q         (read_q)
  );

endmodule
