module daruma_ris #(
  parameter int LANES = 16
) (
  input  logic         chip_clk,
  input  logic         chip_rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [95:0]  in_data,
  output logic         out_valid,
  output logic         out_start,
  output logic [95:0]  out_data,

  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import ris_pkg::*;

  logic        chip_rst_root_n;
  logic        hrst_root_n;

  ris_config_t chip_config;
  logic        configured;

  logic        write_en;
  logic [8:0]  write_index;
  logic        write_bank;
  logic [95:0] write_data;
  logic        period_done;

  logic [1:0]  bank_blank_en;
  logic [1:0]  bank_whole_seg;
  logic [1:0]  bank_notch_en;
  logic [1:0]  bank_adapt_en;
  logic [1:0][4:0] bank_mu;

  logic        seg_announce;
  logic [2:0]  seg_index;
  logic        announce_bank;
  ris_config_t announce_config;
  logic        period_abort;
  logic        corr_valid;
  logic [8:0]  corr_index;
  logic        corr_bank;
  logic signed [13:0] corr_sum_i;
  logic signed [13:0] corr_sum_q;
  logic        flag_we;
  logic [8:0]  flag_index;
  logic        flag_bank;
  logic        flag_value;

  logic        lookup_valid;
  logic        lookup_start;
  logic [8:0]  lookup_index;
  logic        lookup_bank;
  logic        read_valid;
  logic        read_start;
  logic [95:0] read_data;

  logic [8:0]  mask_index;
  logic        mask_bank;
  logic        mask_detect;
  logic        mask_flag;

  logic        result_valid;
  logic        result_start;
  logic [95:0] result_data;

  logic        code_req;
  logic        code_write;
  logic [9:0]  code_addr;
  logic [7:0]  code_wdata;
  logic        code_ack;
  logic [7:0]  code_rdata;
  logic [1:0]  set_busy;
  logic        restart_take;
  logic        settling;
  logic        report_valid;
  ris_report_t report;
  logic        report_busy;

  logic        config_go;
  logic        settle_go;
  ris_config_t bus_config;
  logic        config_busy;
  logic        code_req_h;
  logic        code_write_h;
  logic [9:0]  code_addr_h;
  logic [7:0]  code_wdata_h;
  logic        code_done_h;
  logic        code_error_h;
  logic [7:0]  code_rdata_h;
  logic        chip_ready_h;
  logic        configured_h;
  logic [1:0]  set_busy_h;
  logic        chip_set_h;
  logic        settling_h;
  logic        report_new_h;
  ris_report_t report_h;

  // reset roots
  // Each reset port also feeds the other domain's synchronizer in ris_cdc
  // directly, ahead of this buffer and its tree, to keep recovery into
  // that synchronizer short.
  ris_reset_buffer u_chip_reset_root (
    .rst_n    (chip_rst_n),
    .rst_out_n(chip_rst_root_n)
  );

  ris_reset_buffer u_bus_reset_root (
    .rst_n    (hrst_n),
    .rst_out_n(hrst_root_n)
  );

  // sample path
  ris_ingress u_ingress (
    .chip_clk       (chip_clk),
    .chip_rst_n     (chip_rst_root_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .configured     (configured),
    .chip_config    (chip_config),
    .write_en       (write_en),
    .write_index    (write_index),
    .write_bank     (write_bank),
    .write_data     (write_data),
    .period_done    (period_done),
    .bank_blank_en  (bank_blank_en),
    .bank_whole_seg (bank_whole_seg),
    .bank_notch_en  (bank_notch_en),
    .bank_adapt_en  (bank_adapt_en),
    .bank_mu        (bank_mu),
    .seg_announce   (seg_announce),
    .seg_index      (seg_index),
    .announce_bank  (announce_bank),
    .announce_config(announce_config),
    .period_abort   (period_abort),
    .corr_valid     (corr_valid),
    .corr_index     (corr_index),
    .corr_bank      (corr_bank),
    .corr_sum_i     (corr_sum_i),
    .corr_sum_q     (corr_sum_q),
    .flag_we        (flag_we),
    .flag_index     (flag_index),
    .flag_bank      (flag_bank),
    .flag_value     (flag_value)
  );

  ris_buffer u_buffer (
    .chip_clk    (chip_clk),
    .chip_rst_n  (chip_rst_root_n),
    .test_mode   (test_mode),
    .write_en    (write_en),
    .write_index (write_index),
    .write_bank  (write_bank),
    .write_data  (write_data),
    .period_done (period_done),
    .lookup_valid(lookup_valid),
    .lookup_start(lookup_start),
    .lookup_index(lookup_index),
    .lookup_bank (lookup_bank),
    .read_valid  (read_valid),
    .read_start  (read_start),
    .read_data   (read_data)
  );

  ris_canceller u_canceller (
    .chip_clk      (chip_clk),
    .chip_rst_n    (chip_rst_root_n),
    .test_mode     (test_mode),
    .lookup_valid  (lookup_valid),
    .lookup_start  (lookup_start),
    .lookup_index  (lookup_index),
    .lookup_bank   (lookup_bank),
    .mask_index    (mask_index),
    .mask_bank     (mask_bank),
    .mask_detect   (mask_detect),
    .mask_flag     (mask_flag),
    .bank_blank_en (bank_blank_en),
    .bank_whole_seg(bank_whole_seg),
    .bank_notch_en (bank_notch_en),
    .bank_adapt_en (bank_adapt_en),
    .bank_mu       (bank_mu),
    .read_valid    (read_valid),
    .read_start    (read_start),
    .read_data     (read_data),
    .result_valid  (result_valid),
    .result_start  (result_start),
    .result_data   (result_data)
  );

  ris_egress u_egress (
    .chip_clk    (chip_clk),
    .chip_rst_n  (chip_rst_root_n),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data (result_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data)
  );

  // screening
  ris_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .chip_clk       (chip_clk),
    .chip_rst_n     (chip_rst_root_n),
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
    .corr_sum_i     (corr_sum_i),
    .corr_sum_q     (corr_sum_q),
    .flag_we        (flag_we),
    .flag_index     (flag_index),
    .flag_bank      (flag_bank),
    .flag_value     (flag_value),
    .mask_index     (mask_index),
    .mask_bank      (mask_bank),
    .mask_detect    (mask_detect),
    .mask_flag      (mask_flag),
    .code_req       (code_req),
    .code_write     (code_write),
    .code_addr      (code_addr),
    .code_wdata     (code_wdata),
    .code_ack       (code_ack),
    .code_rdata     (code_rdata),
    .set_busy       (set_busy),
    .settling       (settling),
    .report_valid   (report_valid),
    .report         (report),
    .report_busy    (report_busy)
  );

  // bus side and crossings
  ris_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hrst_n       (hrst_root_n),
    .test_mode    (test_mode),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .config_go    (config_go),
    .settle_go    (settle_go),
    .bus_config   (bus_config),
    .config_busy  (config_busy),
    .code_req_h   (code_req_h),
    .code_write_h (code_write_h),
    .code_addr_h  (code_addr_h),
    .code_wdata_h (code_wdata_h),
    .code_done_h  (code_done_h),
    .code_error_h (code_error_h),
    .code_rdata_h (code_rdata_h),
    .chip_ready_h (chip_ready_h),
    .configured_h (configured_h),
    .set_busy_h   (set_busy_h),
    .chip_set_h   (chip_set_h),
    .settling_h   (settling_h),
    .report_new_h (report_new_h),
    .report_h     (report_h)
  );

  ris_cdc u_cdc (
    .hclk           (hclk),
    .hrst_n         (hrst_root_n),
    .hrst_port_n    (hrst_n),
    .chip_clk       (chip_clk),
    .chip_rst_n     (chip_rst_root_n),
    .chip_rst_port_n(chip_rst_n),
    .test_mode      (test_mode),
    .config_go      (config_go),
    .settle_go      (settle_go),
    .bus_config     (bus_config),
    .config_busy    (config_busy),
    .code_req_h     (code_req_h),
    .code_write_h   (code_write_h),
    .code_addr_h    (code_addr_h),
    .code_wdata_h   (code_wdata_h),
    .code_done_h    (code_done_h),
    .code_error_h   (code_error_h),
    .code_rdata_h   (code_rdata_h),
    .chip_ready_h   (chip_ready_h),
    .configured_h   (configured_h),
    .set_busy_h     (set_busy_h),
    .chip_set_h     (chip_set_h),
    .settling_h     (settling_h),
    .report_new_h   (report_new_h),
    .report_h       (report_h),
    .chip_config    (chip_config),
    .configured     (configured),
    .restart_take   (restart_take),
    .settling       (settling),
    .code_req       (code_req),
    .code_write     (code_write),
    .code_addr      (code_addr),
    .code_wdata     (code_wdata),
    .code_ack       (code_ack),
    .code_rdata     (code_rdata),
    .set_busy       (set_busy),
    .report_valid   (report_valid),
    .report         (report),
    .report_busy    (report_busy)
  );

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 8'h00;

endmodule
