module ris_ahb_slave (
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 test_mode,

  // size, burst, protection and the byte lanes of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,
  output logic                 irq,

  output logic                 config_go,
  output logic                 settle_go,
  output ris_pkg::ris_config_t bus_config,
  input  logic                 config_busy,
  output logic                 code_req_h,
  output logic                 code_write_h,
  output logic [9:0]           code_addr_h,
  output logic [7:0]           code_wdata_h,
  input  logic                 code_done_h,
  input  logic                 code_error_h,
  input  logic [7:0]           code_rdata_h,
  input  logic                 chip_ready_h,
  input  logic                 configured_h,
  input  logic [1:0]           set_busy_h,
  input  logic                 chip_set_h,
  input  logic                 settling_h,
  input  logic                 report_new_h,
  input  ris_pkg::ris_report_t report_h
);

  typedef enum logic [1:0] {
    DATA_IDLE,
    CODE_WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  localparam logic [9:0] ADDR_REP_SEQ = 10'h040;

  phase_t     phase;
  logic       taken;
  logic       code_window;
  logic       code_allowed;
  logic       shadow_set;
  logic       report_take;
  logic       data_write;
  logic       data_read;
  logic       code_issue;
  logic       code_write_q;
  logic [9:0] data_addr;
  logic [31:0] reg_rdata;

  // address phase
  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign code_window = ahb_haddr[11];
  assign report_take = taken & ~ahb_hwrite & (ahb_haddr[11:2] == ADDR_REP_SEQ);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase        <= DATA_IDLE;
      data_write   <= 1'b0;
      data_read    <= 1'b0;
      code_issue   <= 1'b0;
      code_write_q <= 1'b0;
      data_addr    <= 10'd0;
    end else begin
      data_write <= taken & ~code_window & ahb_hwrite;
      data_read  <= taken & ~code_window & ~ahb_hwrite;
      code_issue <= taken & code_window & code_allowed;
      if (taken) begin
        data_addr    <= ahb_haddr[11:2];
        code_write_q <= ahb_hwrite;
      end

      if (taken) begin
        if (!code_window) begin
          phase <= DATA_IDLE;
        end else if (code_allowed) begin
          phase <= CODE_WAIT;
        end else begin
          phase <= ERROR_FIRST;
        end
      end else begin
        case (phase)
          CODE_WAIT: begin
            if (code_error_h) begin
              phase <= ERROR_FIRST;
            end else if (code_done_h) begin
              phase <= DATA_IDLE;
            end
          end
          ERROR_FIRST: phase <= ERROR_LAST;
          ERROR_LAST:  phase <= DATA_IDLE;
          default:     phase <= DATA_IDLE;
        endcase
      end
    end
  end

  // data phase
  always_comb begin
    case (phase)
      CODE_WAIT:   ahb_hreadyout = code_done_h & ~code_error_h;
      ERROR_FIRST: ahb_hreadyout = 1'b0;
      default:     ahb_hreadyout = 1'b1;
    endcase
  end

  assign ahb_hresp = (phase == ERROR_FIRST) | (phase == ERROR_LAST);

  always_comb begin
    if (data_read) begin
      ahb_hrdata = reg_rdata;
    end else if (phase == CODE_WAIT && code_done_h && !code_write_q) begin
      ahb_hrdata = {24'd0, code_rdata_h};
    end else begin
      ahb_hrdata = 32'd0;
    end
  end

  // code window
  assign code_req_h = code_issue;
  assign code_write_h = code_write_q;
  assign code_addr_h = {shadow_set, data_addr[8:0]};
  assign code_wdata_h = ahb_hwdata[7:0];

  ris_regs u_regs (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .test_mode   (test_mode),
    .reg_write   (data_write),
    .reg_addr    (data_addr),
    .reg_wdata   (ahb_hwdata[23:0]),
    .reg_rdata   (reg_rdata),
    .report_take (report_take),
    .code_allowed(code_allowed),
    .shadow_set  (shadow_set),
    .irq         (irq),
    .config_go   (config_go),
    .settle_go   (settle_go),
    .bus_config  (bus_config),
    .config_busy (config_busy),
    .chip_ready_h(chip_ready_h),
    .configured_h(configured_h),
    .set_busy_h  (set_busy_h),
    .chip_set_h  (chip_set_h),
    .settling_h  (settling_h),
    .report_new_h(report_new_h),
    .report_h    (report_h)
  );

endmodule
