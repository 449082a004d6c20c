diff --git a/rtl/daruma_ris.sv b/rtl/daruma_ris.sv
index ea7e684..b798b5c 100644
--- a/rtl/daruma_ris.sv
+++ b/rtl/daruma_ris.sv
@@ -91,11 +91,14 @@ module daruma_ris #(
   logic        code_ack;
   logic [7:0]  code_rdata;
   logic [1:0]  set_busy;
+  logic        restart_take;
+  logic        settling;
   logic        report_valid;
   ris_report_t report;
   logic        report_busy;
 
   logic        config_go;
+  logic        settle_go;
   ris_config_t bus_config;
   logic        config_busy;
   logic        code_req_h;
@@ -109,6 +112,7 @@ module daruma_ris #(
   logic        configured_h;
   logic [1:0]  set_busy_h;
   logic        chip_set_h;
+  logic        settling_h;
   logic        report_new_h;
   ris_report_t report_h;
 
@@ -226,6 +230,7 @@ module daruma_ris #(
     .announce_bank  (announce_bank),
     .announce_config(announce_config),
     .period_abort   (period_abort),
+    .restart_take   (restart_take),
     .corr_valid     (corr_valid),
     .corr_index     (corr_index),
     .corr_bank      (corr_bank),
@@ -246,6 +251,7 @@ module daruma_ris #(
     .code_ack       (code_ack),
     .code_rdata     (code_rdata),
     .set_busy       (set_busy),
+    .settling       (settling),
     .report_valid   (report_valid),
     .report         (report),
     .report_busy    (report_busy)
@@ -270,6 +276,7 @@ module daruma_ris #(
     .ahb_hresp    (ahb_hresp),
     .irq          (irq),
     .config_go    (config_go),
+    .settle_go    (settle_go),
     .bus_config   (bus_config),
     .config_busy  (config_busy),
     .code_req_h   (code_req_h),
@@ -283,6 +290,7 @@ module daruma_ris #(
     .configured_h (configured_h),
     .set_busy_h   (set_busy_h),
     .chip_set_h   (chip_set_h),
+    .settling_h   (settling_h),
     .report_new_h (report_new_h),
     .report_h     (report_h)
   );
@@ -296,6 +304,7 @@ module daruma_ris #(
     .chip_rst_port_n(chip_rst_n),
     .test_mode      (test_mode),
     .config_go      (config_go),
+    .settle_go      (settle_go),
     .bus_config     (bus_config),
     .config_busy    (config_busy),
     .code_req_h     (code_req_h),
@@ -309,10 +318,13 @@ module daruma_ris #(
     .configured_h   (configured_h),
     .set_busy_h     (set_busy_h),
     .chip_set_h     (chip_set_h),
+    .settling_h     (settling_h),
     .report_new_h   (report_new_h),
     .report_h       (report_h),
     .chip_config    (chip_config),
     .configured     (configured),
+    .restart_take   (restart_take),
+    .settling       (settling),
     .code_req       (code_req),
     .code_write     (code_write),
     .code_addr      (code_addr),
diff --git a/rtl/ris_ahb_slave.sv b/rtl/ris_ahb_slave.sv
index 62ecfc9..51ffaaa 100644
--- a/rtl/ris_ahb_slave.sv
+++ b/rtl/ris_ahb_slave.sv
@@ -21,6 +21,7 @@ module ris_ahb_slave (
   output logic                 irq,
 
   output logic                 config_go,
+  output logic                 settle_go,
   output ris_pkg::ris_config_t bus_config,
   input  logic                 config_busy,
   output logic                 code_req_h,
@@ -34,6 +35,7 @@ module ris_ahb_slave (
   input  logic                 configured_h,
   input  logic [1:0]           set_busy_h,
   input  logic                 chip_set_h,
+  input  logic                 settling_h,
   input  logic                 report_new_h,
   input  ris_pkg::ris_report_t report_h
 );
@@ -147,12 +149,14 @@ module ris_ahb_slave (
     .shadow_set  (shadow_set),
     .irq         (irq),
     .config_go   (config_go),
+    .settle_go   (settle_go),
     .bus_config  (bus_config),
     .config_busy (config_busy),
     .chip_ready_h(chip_ready_h),
     .configured_h(configured_h),
     .set_busy_h  (set_busy_h),
     .chip_set_h  (chip_set_h),
+    .settling_h  (settling_h),
     .report_new_h(report_new_h),
     .report_h    (report_h)
   );
diff --git a/rtl/ris_cdc.sv b/rtl/ris_cdc.sv
index f22feb2..8326a51 100644
--- a/rtl/ris_cdc.sv
+++ b/rtl/ris_cdc.sv
@@ -8,6 +8,7 @@ module ris_cdc (
   input  logic                 test_mode,
 
   input  logic                 config_go,
+  input  logic                 settle_go,
   input  ris_pkg::ris_config_t bus_config,
   output logic                 config_busy,
   input  logic                 code_req_h,
@@ -21,11 +22,14 @@ module ris_cdc (
   output logic                 configured_h,
   output logic [1:0]           set_busy_h,
   output logic                 chip_set_h,
+  output logic                 settling_h,
   output logic                 report_new_h,
   output ris_pkg::ris_report_t report_h,
 
   output ris_pkg::ris_config_t chip_config,
   output logic                 configured,
+  output logic                 restart_take,
+  input  logic                 settling,
   output logic                 code_req,
   output logic                 code_write,
   output logic [9:0]           code_addr,
@@ -110,6 +114,8 @@ module ris_cdc (
   logic                 config_in_flight;
   logic                 config_start;
   ris_pkg::ris_config_t config_held;
+  logic                 settle_pending;
+  logic                 settle_held;
 
   assign config_in_flight = config_req ^ config_ack_h;
   assign config_start = (config_pending | config_go) & chip_ready_h & bus_ready_h & ~config_in_flight;
@@ -123,15 +129,20 @@ module ris_cdc (
     if (!hrst_n) begin
       config_resend  <= 1'b1;
       config_pending <= 1'b0;
+      settle_pending <= 1'b0;
     end else begin
       config_resend  <= 1'b0;
       config_pending <= (config_resend | config_pending | config_go | ~chip_ready_h) & ~config_start;
+      settle_pending <= (settle_pending | settle_go) & ~config_start;
     end
   end
 
+  // A settle request waits for the next transfer and is held with its
+  // configuration, so the chip side takes both or neither.
   always_ff @(posedge hclk) begin
     if (config_start) begin
       config_held <= bus_config;
+      settle_held <= settle_pending | settle_go;
     end
   end
 
@@ -160,6 +171,7 @@ module ris_cdc (
   );
 
   assign config_arrive = (config_req_c ^ config_seen) & bus_ready_c;
+  assign restart_take  = config_arrive & settle_held;
 
   always_ff @(posedge chip_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
@@ -410,12 +422,15 @@ module ris_cdc (
   // These follow the chip side only, so hrst_n alone does not hide a set
   // that the correlators still read.
   logic [1:0] set_busy_chip;
+  logic       settling_chip;
 
   always_ff @(posedge chip_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
       set_busy_chip <= 2'b00;
+      settling_chip <= 1'b0;
     end else begin
       set_busy_chip <= set_busy;
+      settling_chip <= settling;
     end
   end
 
@@ -440,10 +455,19 @@ module ris_cdc (
     .q    (configured_h)
   );
 
+  ris_sync u_settling_sync (
+    .clk  (hclk),
+    .rst_n(chip_reset_h_n),
+    .d    (settling_chip),
+    .q    (settling_h)
+  );
+
   // held data
   /* verilator lint_off SYNCASYNCNET */
   config_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
     $past(config_in_flight) && config_in_flight |-> $stable(config_held));
+  settle_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
+    $past(config_in_flight) && config_in_flight |-> $stable(settle_held));
   code_held_stable: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
     $past(code_busy) && code_busy |-> $stable({code_write_held, code_addr_held, code_wdata_held}));
   report_held_stable: assert property (@(posedge chip_clk) disable iff (!link_rst_c_n)
@@ -452,6 +476,10 @@ module ris_cdc (
   // code window
   code_outside_commit: assert property (@(posedge hclk) disable iff (!link_rst_h_n)
     code_start |-> !config_busy);
+
+  // settle request
+  settle_with_go: assert property (@(posedge hclk) disable iff (!hrst_n)
+    settle_go |-> config_go);
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
diff --git a/rtl/ris_correlator.sv b/rtl/ris_correlator.sv
index a1f251d..43c0680 100644
--- a/rtl/ris_correlator.sv
+++ b/rtl/ris_correlator.sv
@@ -10,6 +10,7 @@ module ris_correlator #(
   input  logic                 announce_bank,
   input  ris_pkg::ris_config_t announce_config,
   input  logic                 period_abort,
+  input  logic                 restart_take,
 
   input  logic                 corr_valid,
   input  logic [8:0]           corr_index,
@@ -34,6 +35,7 @@ module ris_correlator #(
   output logic                 code_ack,
   output logic [7:0]           code_rdata,
   output logic [1:0]           set_busy,
+  output logic                 settling,
 
   output logic                 report_valid,
   output ris_pkg::ris_report_t report,
@@ -134,6 +136,7 @@ module ris_correlator #(
     .announce_bank  (announce_bank),
     .announce_config(announce_config),
     .period_abort   (period_abort),
+    .restart_take   (restart_take),
     .corr_valid     (corr_valid),
     .corr_index     (corr_index),
     .corr_bank      (corr_bank),
@@ -146,6 +149,7 @@ module ris_correlator #(
     .mask_detect    (mask_detect),
     .mask_flag      (mask_flag),
     .set_busy       (set_busy),
+    .settling       (settling),
     .report_valid   (report_valid),
     .report         (report),
     .report_busy    (report_busy),
diff --git a/rtl/ris_detector.sv b/rtl/ris_detector.sv
index a1024eb..8784ce3 100644
--- a/rtl/ris_detector.sv
+++ b/rtl/ris_detector.sv
@@ -10,6 +10,7 @@ module ris_detector #(
   input  logic                 announce_bank,
   input  ris_pkg::ris_config_t announce_config,
   input  logic                 period_abort,
+  input  logic                 restart_take,
 
   input  logic                 corr_valid,
   input  logic [8:0]           corr_index,
@@ -26,6 +27,7 @@ module ris_detector #(
   output logic                 mask_flag,
 
   output logic [1:0]           set_busy,
+  output logic                 settling,
 
   output logic                 report_valid,
   output ris_pkg::ris_report_t report,
@@ -152,6 +154,15 @@ module ris_detector #(
   logic        settled;
   logic        dec_settled;
 
+  // settling restart
+  logic        restart_request;
+  logic        next_restart;
+  logic        restart_armed;
+  logic        restart_now;
+  logic        floor_reload;
+  logic        restarted;
+  logic        uncounted;
+
   // readout
   logic        readout_clk;
   logic        readout_enable;
@@ -310,8 +321,9 @@ module ris_detector #(
     end
   end
 
+  // a restart returns the groups and the sweep pointer as a set change does
   always_ff @(posedge chip_clk) begin
-    pipe_change  <= {pipe_change[DELAY-2:0], set_change};
+    pipe_change  <= {pipe_change[DELAY-2:0], set_change | restart_request};
     pipe_set     <= {pipe_set[DELAY-2:0], announce_config.active_set};
     pipe_segment <= {pipe_segment[DELAY-2:0], seg_index};
     pipe_enable  <= {pipe_enable[DELAY-2:0], announce_config.group_en};
@@ -508,15 +520,66 @@ module ris_detector #(
       settle_count <= '0;
       dec_settled  <= 1'b0;
     end else begin
-      if (r3_valid && r3_sweep && !settled) begin
+      if (restart_now) begin
+        settle_count <= '0;
+      end else if (r3_valid && r3_sweep && !settled && !uncounted) begin
         settle_count <= settle_count + 7'd1;
       end
-      if (complete) begin
+      if (restart_now) begin
+        dec_settled <= 1'b0;
+      end else if (complete) begin
         dec_settled <= settled;
       end
     end
   end
 
+  // settling restart
+  // The load lane and, from the first restart on, lanes of zero magnitude are
+  // not counted, so that a restart made on muted input waits for the input.
+  assign restart_now = complete && restart_armed;
+  assign uncounted   = floor_reload || (restarted && r3_mag == 21'd0);
+  assign settling    = restart_request || next_restart || restart_armed || floor_reload || !settled;
+
+  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
+      restart_request <= 1'b0;
+      next_restart    <= 1'b0;
+      restart_armed   <= 1'b0;
+      floor_reload    <= 1'b0;
+      restarted       <= 1'b0;
+    end else begin
+      restart_request <= restart_take || (restart_request && !seg_announce);
+      if (seg_announce && restart_request) begin
+        next_restart <= 1'b1;
+      end else if (seg_start) begin
+        next_restart <= 1'b0;
+      end
+      if (seg_start && next_restart) begin
+        restart_armed <= 1'b1;
+      end else if (complete) begin
+        restart_armed <= 1'b0;
+      end
+      if (restart_now) begin
+        floor_reload <= 1'b1;
+      end else if (r3_valid) begin
+        floor_reload <= 1'b0;
+      end
+      if (restart_now) begin
+        restarted <= 1'b1;
+      end
+    end
+  end
+
+  // set and clear of the restart flags never meet
+  restart_between_segments: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
+    !(seg_start && complete));
+  reload_before_complete: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
+    complete |-> !floor_reload);
+
+  // the report of the segment before still shows the floor before the load
+  load_after_commit: assert property (@(posedge chip_clk) disable iff (!chip_rst_n)
+    r3_valid && floor_reload |-> stage_valid[3:0] == '0);
+
   // readout, one lane per cycle
   assign readout_enable = read_active || r1_valid || r2_valid || r3_valid;
 
@@ -583,6 +646,8 @@ module ris_detector #(
   always_ff @(posedge chip_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
       floor_level <= ris_pkg::CONFIG_RESET.floor_min;
+    end else if (r3_valid && floor_reload) begin
+      floor_level <= dec_floor_min;
     end else if (r3_valid && r3_sweep) begin
       floor_level <= floor_step < dec_floor_min ? dec_floor_min : floor_step;
     end
diff --git a/rtl/ris_regs.sv b/rtl/ris_regs.sv
index c5e574d..6c539e6 100644
--- a/rtl/ris_regs.sv
+++ b/rtl/ris_regs.sv
@@ -13,12 +13,14 @@ module ris_regs (
   output logic                 irq,
 
   output logic                 config_go,
+  output logic                 settle_go,
   output ris_pkg::ris_config_t bus_config,
   input  logic                 config_busy,
   input  logic                 chip_ready_h,
   input  logic                 configured_h,
   input  logic [1:0]           set_busy_h,
   input  logic                 chip_set_h,
+  input  logic                 settling_h,
   input  logic                 report_new_h,
   input  ris_pkg::ris_report_t report_h
 );
@@ -152,8 +154,10 @@ module ris_regs (
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       config_go <= 1'b0;
+      settle_go <= 1'b0;
     end else begin
       config_go <= commit_write;
+      settle_go <= commit_write & reg_wdata[1];
     end
   end
 
@@ -319,7 +323,7 @@ module ris_regs (
       ADDR_ADAPT:      reg_rdata = {20'd0, working.miss_limit, 3'd0, working.mu};
       ADDR_IRQ_CFG:    reg_rdata = {8'd0, irq_every, irq_det_min, 5'd0, irq_on_det, irq_on_loss, irq_on_lock};
       ADDR_COMMIT:     reg_rdata = {30'd0, configured_h, config_busy | config_go};
-      ADDR_STATUS:     reg_rdata = {29'd0, set_busy_h, chip_ready_h};
+      ADDR_STATUS:     reg_rdata = {28'd0, settling_h, set_busy_h, chip_ready_h};
       ADDR_IRQ_STATUS: reg_rdata = {28'd0, irq_status};
       ADDR_REP_MISSED: reg_rdata = {16'd0, rep_missed};
       default:         reg_rdata = report_word;
