--- a/rtl/ris_regs.sv
+++ b/rtl/ris_regs.sv
@@ -130,6 +130,18 @@
     end
   end
 
+  // ON_MISSED is kept out of the gated working bank, on hclk itself, because
+  // it is built from a spare flip-flop that sits on the ungated clock.
+  logic irq_on_missed;
+
+  always_ff @(posedge hclk or negedge hrst_n) begin
+    if (!hrst_n) begin
+      irq_on_missed <= 1'b0;
+    end else if (write_irq_cfg) begin
+      irq_on_missed <= reg_wdata[4];
+    end
+  end
+
   // committed configuration
   logic committed_clk;
 
@@ -188,10 +200,12 @@
   logic                 report_loaded;
   logic                 report_arrived;
   logic [15:0]          rep_missed;
+  logic                 missed_event;
   ris_pkg::ris_report_t pending;
   ris_pkg::ris_report_t front;
 
   assign front_load = report_take & pending_valid;
+  assign missed_event = report_new_h & pending_valid & ~report_take;
 
   ris_clock_gate u_pending_gate (
     .clk        (hclk),
@@ -234,7 +248,7 @@
       if (front_load) begin
         front_valid <= 1'b1;
       end
-      if (report_new_h && pending_valid && !report_take && rep_missed != 16'hffff) begin
+      if (missed_event && rep_missed != 16'hffff) begin
         rep_missed <= rep_missed + 16'd1;
       end
     end
@@ -247,7 +261,7 @@
   logic [7:0] report_count;
   logic       every_hit;
   logic [3:0] irq_event;
-  logic [3:0] irq_status;
+  logic [4:0] irq_status;
 
   always_comb begin
     detect_count = 4'd0;
@@ -275,11 +289,14 @@
   end
 
   // A clear and a new event on one bit in the same cycle leave it set.
+  // MISSED is set at the load into the pending copy, two cycles ahead of the
+  // other bits, at the edge at which REP_MISSED counts.
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
     end else begin
-      irq_status <= (irq_status & ~(irq_clear_write ? reg_wdata[3:0] : 4'd0)) | (report_arrived ? irq_event : 4'd0);
+      irq_status[3:0] <= (irq_status[3:0] & ~(irq_clear_write ? reg_wdata[3:0] : 4'd0)) | (report_arrived ? irq_event : 4'd0);
+      irq_status[4]   <= (irq_status[4] & ~(irq_clear_write & reg_wdata[4])) | (irq_on_missed & missed_event);
     end
   end
 
@@ -321,10 +338,10 @@
       ADDR_RATIO:      reg_rdata = {24'd0, working.ratio};
       ADDR_FLOOR_MIN:  reg_rdata = {11'd0, working.floor_min};
       ADDR_ADAPT:      reg_rdata = {20'd0, working.miss_limit, 3'd0, working.mu};
-      ADDR_IRQ_CFG:    reg_rdata = {8'd0, irq_every, irq_det_min, 5'd0, irq_on_det, irq_on_loss, irq_on_lock};
+      ADDR_IRQ_CFG:    reg_rdata = {8'd0, irq_every, irq_det_min, 3'd0, irq_on_missed, 1'b0, irq_on_det, irq_on_loss, irq_on_lock};
       ADDR_COMMIT:     reg_rdata = {30'd0, configured_h, config_busy | config_go};
       ADDR_STATUS:     reg_rdata = {28'd0, settling_h, set_busy_h, chip_ready_h};
-      ADDR_IRQ_STATUS: reg_rdata = {28'd0, irq_status};
+      ADDR_IRQ_STATUS: reg_rdata = {27'd0, irq_status};
       ADDR_REP_MISSED: reg_rdata = {16'd0, rep_missed};
       default:         reg_rdata = report_word;
     endcase
