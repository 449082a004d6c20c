module ris_regs (
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 test_mode,

  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [23:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  input  logic                 report_take,
  output logic                 code_allowed,
  output logic                 shadow_set,
  output logic                 irq,

  output logic                 config_go,
  output logic                 settle_go,
  output ris_pkg::ris_config_t bus_config,
  input  logic                 config_busy,
  input  logic                 chip_ready_h,
  input  logic                 configured_h,
  input  logic [1:0]           set_busy_h,
  input  logic                 chip_set_h,
  input  logic                 settling_h,
  input  logic                 report_new_h,
  input  ris_pkg::ris_report_t report_h
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_CHIP_THR   = 10'h002;
  localparam logic [9:0] ADDR_RATIO      = 10'h003;
  localparam logic [9:0] ADDR_FLOOR_MIN  = 10'h004;
  localparam logic [9:0] ADDR_ADAPT      = 10'h005;
  localparam logic [9:0] ADDR_IRQ_CFG    = 10'h006;
  localparam logic [9:0] ADDR_COMMIT     = 10'h007;
  localparam logic [9:0] ADDR_STATUS     = 10'h008;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
  localparam logic [9:0] ADDR_REP_MISSED = 10'h00a;
  localparam logic [9:0] ADDR_REP_SEQ    = 10'h040;
  localparam logic [9:0] ADDR_REP_DETECT = 10'h041;
  localparam logic [9:0] ADDR_REP_COUNT  = 10'h042;
  localparam logic [9:0] ADDR_REP_FLOOR  = 10'h043;
  localparam logic [9:0] ADDR_REP_STATE  = 10'h044;
  localparam logic [9:0] ADDR_REP_PEAK   = 10'h04c;

  localparam logic [31:0] ID_VALUE = 32'h52495330;
  localparam logic [20:0] FLOOR_MIN_LOW = 21'd16;

  // write decode
  logic working_write;
  logic working_enable;
  logic commit_enable;
  logic write_ctrl;
  logic write_chip_thr;
  logic write_ratio;
  logic write_floor_min;
  logic write_adapt;
  logic write_irq_cfg;
  logic commit_write;
  logic irq_clear_write;

  assign write_ctrl = reg_write & (reg_addr == ADDR_CTRL);
  assign write_chip_thr = reg_write & (reg_addr == ADDR_CHIP_THR);
  assign write_ratio = reg_write & (reg_addr == ADDR_RATIO);
  assign write_floor_min = reg_write & (reg_addr == ADDR_FLOOR_MIN);
  assign write_adapt = reg_write & (reg_addr == ADDR_ADAPT);
  assign write_irq_cfg = reg_write & (reg_addr == ADDR_IRQ_CFG);
  assign working_write = write_ctrl | write_chip_thr | write_ratio | write_floor_min | write_adapt | write_irq_cfg;
  assign commit_write = reg_write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
  assign irq_clear_write = reg_write & (reg_addr == ADDR_IRQ_STATUS);

  // The gates are held open in reset, so that the banks also reset where
  // a simulation starts with the reset already low and sees no edge.
  assign working_enable = working_write | ~hrst_n;
  assign commit_enable = commit_write | ~hrst_n;

  // working registers
  logic                 working_clk;
  ris_pkg::ris_config_t working;
  logic                 irq_on_lock;
  logic                 irq_on_loss;
  logic                 irq_on_det;
  logic [7:0]           irq_det_min;
  logic [7:0]           irq_every;

  ris_clock_gate u_working_gate (
    .clk        (hclk),
    .enable     (working_enable),
    .test_enable(test_mode),
    .gated_clk  (working_clk)
  );

  always_ff @(posedge working_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      working     <= ris_pkg::CONFIG_RESET;
      irq_on_lock <= 1'b0;
      irq_on_loss <= 1'b0;
      irq_on_det  <= 1'b0;
      irq_det_min <= 8'd0;
      irq_every   <= 8'd0;
    end else begin
      if (write_ctrl) begin
        working.blank_en   <= reg_wdata[0];
        working.whole_seg  <= reg_wdata[1];
        working.notch_en   <= reg_wdata[2];
        working.adapt_en   <= reg_wdata[3];
        working.active_set <= reg_wdata[4];
        working.group_en   <= reg_wdata[15:8];
      end
      if (write_chip_thr) begin
        working.chip_thr <= reg_wdata[14:0];
      end
      if (write_ratio) begin
        working.ratio <= reg_wdata[7:0];
      end
      if (write_floor_min) begin
        working.floor_min <= (reg_wdata[20:0] < FLOOR_MIN_LOW) ? FLOOR_MIN_LOW : reg_wdata[20:0];
      end
      if (write_adapt) begin
        working.mu         <= reg_wdata[4:0];
        working.miss_limit <= (reg_wdata[11:8] == 4'd0) ? 4'd1 : reg_wdata[11:8];
      end
      if (write_irq_cfg) begin
        irq_on_lock <= reg_wdata[0];
        irq_on_loss <= reg_wdata[1];
        irq_on_det  <= reg_wdata[2];
        irq_det_min <= reg_wdata[15:8];
        irq_every   <= reg_wdata[23:16];
      end
    end
  end

  // ON_MISSED is kept out of the gated working bank, on hclk itself, because
  // it is built from a spare flip-flop that sits on the ungated clock.
  logic irq_on_missed;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_on_missed <= 1'b0;
    end else if (write_irq_cfg) begin
      irq_on_missed <= reg_wdata[4];
    end
  end

  // committed configuration
  logic committed_clk;

  ris_clock_gate u_committed_gate (
    .clk        (hclk),
    .enable     (commit_enable),
    .test_enable(test_mode),
    .gated_clk  (committed_clk)
  );

  // the clock gate is the only enable
  always_ff @(posedge committed_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      bus_config <= ris_pkg::CONFIG_RESET;
    end else begin
      bus_config <= working;
    end
  end

  // The go pulse follows the copy by one cycle, so the crossing always
  // takes the new values.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      config_go <= 1'b0;
      settle_go <= 1'b0;
    end else begin
      config_go <= commit_write;
      settle_go <= commit_write & reg_wdata[1];
    end
  end

  // code window
  // The permission is registered because chip_ready_h and set_busy_h fall
  // between edges under chip_rst_n, and the slave needs one decision for
  // its phase and its request.
  logic code_ready;

  assign shadow_set = ~chip_set_h;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      code_ready <= 1'b0;
    end else begin
      code_ready <= chip_ready_h & ~set_busy_h[shadow_set] & ~config_busy & ~config_go & ~commit_write;
    end
  end

  assign code_allowed = code_ready & ~commit_write;

  // report buffers
  logic                 pending_clk;
  logic                 front_clk;
  logic                 front_load;
  logic                 pending_valid;
  logic                 front_valid;
  logic                 report_loaded;
  logic                 report_arrived;
  logic [15:0]          rep_missed;
  logic                 missed_event;
  ris_pkg::ris_report_t pending;
  ris_pkg::ris_report_t front;

  assign front_load = report_take & pending_valid;
  assign missed_event = report_new_h & pending_valid & ~report_take;

  ris_clock_gate u_pending_gate (
    .clk        (hclk),
    .enable     (report_new_h),
    .test_enable(test_mode),
    .gated_clk  (pending_clk)
  );

  ris_clock_gate u_front_gate (
    .clk        (hclk),
    .enable     (front_load),
    .test_enable(test_mode),
    .gated_clk  (front_clk)
  );

  // Neither buffer has a reset, because reads are masked until the front
  // holds a report and the pending copy is used only while it is valid.
  always_ff @(posedge pending_clk) begin
    pending <= report_h;
  end

  always_ff @(posedge front_clk) begin
    front <= pending;
  end

  // A loaded report counts as arrived one cycle later, and only if
  // chip_rst_n has not cleared the correlator's copy under the load by then.
  // Only report_arrived samples chip_ready_h, so every user agrees.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      pending_valid  <= 1'b0;
      front_valid    <= 1'b0;
      report_loaded  <= 1'b0;
      report_arrived <= 1'b0;
      rep_missed     <= 16'd0;
    end else begin
      pending_valid  <= report_arrived | (pending_valid & ~report_take & ~report_new_h);
      report_loaded  <= report_new_h;
      report_arrived <= report_loaded & chip_ready_h;
      if (front_load) begin
        front_valid <= 1'b1;
      end
      if (missed_event && rep_missed != 16'hffff) begin
        rep_missed <= rep_missed + 16'd1;
      end
    end
  end

  // interrupt
  // Events are judged one cycle after arrival, from the pending copy, so
  // that the report enters hclk through a single qualified register.
  logic [3:0] detect_count;
  logic [7:0] report_count;
  logic       every_hit;
  logic [3:0] irq_event;
  logic [4:0] irq_status;

  always_comb begin
    detect_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      detect_count = detect_count + {3'd0, pending.detect[i]};
    end
  end

  assign every_hit = (irq_every != 8'd0) && ({1'b0, report_count} + 9'd1 >= {1'b0, irq_every});

  assign irq_event[0] = irq_on_lock & (pending.locks != 8'd0);
  assign irq_event[1] = irq_on_loss & (pending.losses != 8'd0);
  assign irq_event[2] = irq_on_det & ({4'd0, detect_count} >= irq_det_min);
  assign irq_event[3] = every_hit;

  // A write to IRQ_CFG restarts the report count for EVERY.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      report_count <= 8'd0;
    end else if (write_irq_cfg) begin
      report_count <= 8'd0;
    end else if (report_arrived) begin
      report_count <= every_hit ? 8'd0 : report_count + 8'd1;
    end
  end

  // A clear and a new event on one bit in the same cycle leave it set.
  // MISSED is set at the load into the pending copy, two cycles ahead of the
  // other bits, at the edge at which REP_MISSED counts.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_status <= 5'd0;
    end else begin
      irq_status[3:0] <= (irq_status[3:0] & ~(irq_clear_write ? reg_wdata[3:0] : 4'd0)) | (report_arrived ? irq_event : 4'd0);
      irq_status[4]   <= (irq_status[4] & ~(irq_clear_write & reg_wdata[4])) | (irq_on_missed & missed_event);
    end
  end

  assign irq = |irq_status;

  // read data
  // REP_STATE0 and REP_PEAK0 both sit at a word address ending in 4, so the
  // group is the low address bits with bit 2 inverted.
  logic [31:0] report_word;
  logic [2:0]  group;

  assign group = {~reg_addr[2], reg_addr[1:0]};

  always_comb begin
    report_word = 32'd0;
    if (reg_addr == ADDR_REP_SEQ) begin
      report_word = {front.dropped, front.seq};
    end else if (reg_addr == ADDR_REP_DETECT) begin
      report_word = {6'd0, front.masked, 8'd0, front.detect};
    end else if (reg_addr == ADDR_REP_COUNT) begin
      report_word = {front.losses, front.locks, front.aborted};
    end else if (reg_addr == ADDR_REP_FLOOR) begin
      report_word = {11'd0, front.floor_level};
    end else if (reg_addr >= ADDR_REP_STATE && reg_addr < ADDR_REP_PEAK) begin
      report_word = {15'd0, front.tracking[group], 1'b0, front.code[group], 3'd0, front.phase[group]};
    end else if (reg_addr >= ADDR_REP_PEAK && reg_addr < ADDR_REP_PEAK + 10'd8) begin
      report_word = {11'd0, front.peak[group]};
    end
    if (!front_valid) begin
      report_word = 32'd0;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = ID_VALUE;
      ADDR_CTRL:       reg_rdata = {16'd0, working.group_en, 3'd0, working.active_set, working.adapt_en, working.notch_en, working.whole_seg, working.blank_en};
      ADDR_CHIP_THR:   reg_rdata = {17'd0, working.chip_thr};
      ADDR_RATIO:      reg_rdata = {24'd0, working.ratio};
      ADDR_FLOOR_MIN:  reg_rdata = {11'd0, working.floor_min};
      ADDR_ADAPT:      reg_rdata = {20'd0, working.miss_limit, 3'd0, working.mu};
      ADDR_IRQ_CFG:    reg_rdata = {8'd0, irq_every, irq_det_min, 3'd0, irq_on_missed, 1'b0, irq_on_det, irq_on_loss, irq_on_lock};
      ADDR_COMMIT:     reg_rdata = {30'd0, configured_h, config_busy | config_go};
      ADDR_STATUS:     reg_rdata = {28'd0, settling_h, set_busy_h, chip_ready_h};
      ADDR_IRQ_STATUS: reg_rdata = {27'd0, irq_status};
      ADDR_REP_MISSED: reg_rdata = {16'd0, rep_missed};
      default:         reg_rdata = report_word;
    endcase
  end

endmodule
