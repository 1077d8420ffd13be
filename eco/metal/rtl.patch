--- a/rtl/coriander.sv
+++ b/rtl/coriander.sv
@@ -128,6 +128,7 @@
   logic                   predict_enable;
   logic [ACC_COUNT_W-1:0] accuracy_threshold;
   logic [COMPONENTS-1:0]  component_disable;
+  logic                   alloc_disable;
   logic [15:0]            dropped_writes;
   logic [31:0]            squash_count;
 
@@ -147,6 +148,7 @@
     .predict_enable    (predict_enable),
     .accuracy_threshold(accuracy_threshold),
     .component_disable (component_disable),
+    .alloc_disable     (alloc_disable),
     .tables_ready      (tables_ready),
     .bist_running      (bist_running),
     .dropped_writes    (dropped_writes),
@@ -517,6 +519,7 @@
     .prob_zero              (prob_zero),
     .prob_stride            (prob_stride),
     .accuracy_threshold     (accuracy_threshold),
+    .alloc_disable          (alloc_disable),
     .random                 (random),
     .acc_update_valid       (acc_update_valid),
     .acc_update_index_0     (acc_update_index_0),
--- a/rtl/cvp_reg_port.sv
+++ b/rtl/cvp_reg_port.sv
@@ -17,6 +17,7 @@
   output logic        predict_enable,
   output logic [3:0]  accuracy_threshold,
   output logic [COMPONENTS-1:0] component_disable,
+  output logic        alloc_disable,
   input  logic        tables_ready,
   input  logic        bist_running,
   input  logic [15:0] dropped_writes,
@@ -134,7 +135,7 @@
       unique case (held_addr)
         ADDR_PROB_ZERO:   core_rdata <= prob_zero;
         ADDR_PROB_STRIDE: core_rdata <= prob_stride;
-        ADDR_CONTROL:     core_rdata <= {18'b0, component_disable, accuracy_threshold, 3'b0, predict_enable};
+        ADDR_CONTROL:     core_rdata <= {17'b0, alloc_disable, component_disable, accuracy_threshold, 3'b0, predict_enable};
         ADDR_STATUS:      core_rdata <= status;
         ADDR_SQUASHES:    core_rdata <= squash_count;
         default:          core_rdata <= '0;
@@ -149,6 +150,7 @@
       predict_enable <= 1'b1;
       accuracy_threshold <= 4'd8;
       component_disable <= '0;
+      alloc_disable <= 1'b0;
     end else if (access && held_write) begin
       unique case (held_addr)
         ADDR_PROB_ZERO:   prob_zero <= held_wdata;
@@ -157,6 +159,7 @@
           predict_enable <= held_wdata[0];
           accuracy_threshold <= held_wdata[7:4];
           component_disable <= held_wdata[13:8];
+          alloc_disable <= held_wdata[14];
         end
         default: ;
       endcase
--- a/rtl/cvp_trainer.sv
+++ b/rtl/cvp_trainer.sv
@@ -51,6 +51,7 @@
   input  logic [31:0]             prob_zero,
   input  logic [31:0]             prob_stride,
   input  logic [ACC_COUNT_W-1:0]  accuracy_threshold,
+  input  logic                    alloc_disable,
   // only the two low bytes are drawn, one for each lane
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]             random,
@@ -312,7 +313,7 @@
 
     assign train = stage2_valid & resulted;
     assign train_provider = train & stage2_snap.hit;
-    assign train_alloc = train & (mismatch | !stage2_snap.hit) & stage2_snap.alloc_valid;
+    assign train_alloc = train & (mismatch | !stage2_snap.hit) & stage2_snap.alloc_valid & !alloc_disable;
 
     // new stride on 26 bits
     logic [STRIDE_W+1:0] stride_sum;
