diff -ru a/rtl/acq_bist.sv b/rtl/acq_bist.sv
--- a/rtl/acq_bist.sv
+++ b/rtl/acq_bist.sv
@@ -8,7 +8,7 @@
   input  logic             gate_test_en,
   input  logic             bist_mode,
   input  logic [UNITS-1:0] unit_fail,
-  output logic             bist_en,
+  output logic             bist_mem_en,
   output logic             bist_we,
   output logic             bist_re,
   output logic [8:0]       bist_addr,
@@ -27,6 +27,7 @@
   localparam logic [2:0] ELEM_R0 = 3'd5;
 
   logic       gclk;
+  logic       bist_en;
   logic       running_q;
   logic       finished_q;
   logic [2:0] elem_q;
@@ -122,6 +123,11 @@
     end
   end
 
+  // release the memories when bist_mode falls
+  // The clock gate is shut once bist_done is high, so bist_en keeps the value that bist_mode had then, and the memories
+  // go back to their functional ports only through this gate on bist_mode itself.
+  assign bist_mem_en = bist_en & bist_mode;
+
   // report after the last compare
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/baltrum_acq.sv b/rtl/baltrum_acq.sv
--- a/rtl/baltrum_acq.sv
+++ b/rtl/baltrum_acq.sv
@@ -410,7 +410,7 @@
     .gate_test_en (gate_test_en),
     .bist_mode    (bist_mode),
     .unit_fail    (unit_fail),
-    .bist_en      (bist_en),
+    .bist_mem_en  (bist_en),
     .bist_we      (bist_we),
     .bist_re      (bist_re),
     .bist_addr    (bist_addr),
