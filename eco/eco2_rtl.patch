diff -ru a/rtl/acq_regs.sv b/rtl/acq_regs.sv
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -37,6 +37,8 @@
   input  logic [3:0][1:0] best_phase,
   input  logic [3:0][2:0] best_comb,
   input  logic [3:0][31:0] best_score,
+  input  logic            bist_done,
+  input  logic            bist_fail,
   output logic            cmd_npss_start,
   output logic            cmd_nsss_start,
   output logic            abort,
@@ -377,6 +379,50 @@
     end
   end
 
+  // BIST result, synchronized into hclk
+  // bist_done and bist_fail are core-domain levels that change in the same core_clk cycle and hold otherwise. Each
+  // takes its own two-stage synchronizer. The done view is three samples of 1 in a row (stages 2, 3 and 4), and
+  // bist_fail is read at its stage 3, the sample taken between two edges at which bist_done was seen high, so that
+  // the view never pairs bist_done with a bist_fail other than the BIST's result, whatever each first stage resolves.
+  logic bist_done_sync;
+  logic bist_fail_sync;
+  logic bist_done_s3;
+  logic bist_done_s4;
+  logic bist_fail_s3;
+  logic bist_done_host;
+  logic bist_fail_host;
+
+  acq_sync #(.WIDTH(1)) u_sync_bist_done (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (bist_done),
+    .q     (bist_done_sync)
+  );
+
+  acq_sync #(.WIDTH(1)) u_sync_bist_fail (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (bist_fail),
+    .q     (bist_fail_sync)
+  );
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      bist_done_s3 <= 1'b0;
+      bist_done_s4 <= 1'b0;
+      bist_fail_s3 <= 1'b0;
+    end else begin
+      bist_done_s3 <= bist_done_sync;
+      bist_done_s4 <= bist_done_s3;
+      bist_fail_s3 <= bist_fail_sync;
+    end
+  end
+
+  always_comb begin
+    bist_done_host = bist_done_sync && bist_done_s3 && bist_done_s4;
+    bist_fail_host = bist_fail_s3 && bist_done_host;
+  end
+
   // read data
   logic [1:0] nsss_phase_host;
   logic [1:0] best_entry;
@@ -387,8 +433,8 @@
     ahb_hrdata = '0;
     if (data_read_q) begin
       case (data_word_q)
-        WORD_ID: ahb_hrdata = {16'hBA17, 8'h00, 8'(LANES)};
-        WORD_STATUS: ahb_hrdata = {24'd0, nsss_valid_q, npss_valid_q, nsss_phase_host, 1'b0, status_sync[2], status_sync[1], ready_host};
+        WORD_ID: ahb_hrdata = {16'hBA17, 8'h01, 8'(LANES)};
+        WORD_STATUS: ahb_hrdata = {22'd0, bist_fail_host, bist_done_host, nsss_valid_q, npss_valid_q, nsss_phase_host, 1'b0, status_sync[2], status_sync[1], ready_host};
         WORD_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status_q};
         WORD_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable_q};
         WORD_NCO_STEP: ahb_hrdata = {8'd0, nco_step_q};
diff -ru a/rtl/baltrum_acq.sv b/rtl/baltrum_acq.sv
--- a/rtl/baltrum_acq.sv
+++ b/rtl/baltrum_acq.sv
@@ -388,6 +388,8 @@
     .best_phase     (best_phase),
     .best_comb      (best_comb),
     .best_score     (best_score),
+    .bist_done      (bist_done),
+    .bist_fail      (bist_fail),
     .cmd_npss_start (cmd_npss_start),
     .cmd_nsss_start (cmd_nsss_start),
     .abort          (abort),
