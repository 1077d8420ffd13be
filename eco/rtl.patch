diff -ru a/rtl/coriander.sv b/rtl/coriander.sv
--- a/rtl/coriander.sv
+++ b/rtl/coriander.sv
@@ -127,6 +127,7 @@
   logic [31:0]            prob_stride;
   logic                   predict_enable;
   logic [ACC_COUNT_W-1:0] accuracy_threshold;
+  logic [COMPONENTS-1:0]  component_disable;
   logic [15:0]            dropped_writes;
   logic [31:0]            squash_count;
 
@@ -145,6 +146,7 @@
     .prob_stride       (prob_stride),
     .predict_enable    (predict_enable),
     .accuracy_threshold(accuracy_threshold),
+    .component_disable (component_disable),
     .tables_ready      (tables_ready),
     .bist_running      (bist_running),
     .dropped_writes    (dropped_writes),
@@ -240,6 +242,7 @@
       .bl_index        (bl_index[b]),
       .bl_tag          (bl_tag[b]),
       .bl_count        (bl_count[b]),
+      .component_disable(component_disable),
       .flush_cancel    (flush_cancel),
       .clear_done_0    (clear_done_0),
       .clear_done_1    (clear_done_1),
diff -ru a/rtl/cvp_bank.sv b/rtl/cvp_bank.sv
--- a/rtl/cvp_bank.sv
+++ b/rtl/cvp_bank.sv
@@ -24,6 +24,9 @@
   input  logic [BL_TAG_W-1:0]                   bl_tag,
   input  logic [BL_COUNT_W-1:0]                 bl_count,
 
+  // CONTROL bits 13:8, applied at the tag compare
+  input  logic [COMPONENTS-1:0]                 component_disable,
+
   // flush and confidence clears
   input  logic                                  flush_cancel,
   input  conf_clear_t                           clear_done_0,
@@ -108,6 +111,7 @@
   logic [COMPONENTS-1:0] hit;
   logic [COMPONENTS-1:0] useless;
   logic [COMPONENTS-1:0] above;
+  logic [COMPONENTS-1:0] open_above;
   logic [COMPONENTS-1:0] provider;
   logic [COMPONENTS-1:0] candidate;
   logic [COMPONENTS-1:0] first_candidate;
@@ -119,7 +123,7 @@
     logic clear_match_0;
     logic clear_match_1;
 
-    assign hit[c] = tag_word[c].valid & (tag_word[c].tag == tag[c]);
+    assign hit[c] = !component_disable[c] & tag_word[c].valid & (tag_word[c].tag == tag[c]);
     assign useless[c] = tag_word[c].useful == '0;
 
     // above the provider: no hit in this or any longer component
@@ -131,14 +135,15 @@
       assign provider[c] = hit[c] & ~|hit[COMPONENTS-1:c+1];
     end
 
-    assign candidate[c] = above[c] & useless[c];
+    assign open_above[c] = above[c] & !component_disable[c];
+    assign candidate[c] = open_above[c] & useless[c];
 
     if (c == 0) begin : g_first
       assign first_candidate[c] = candidate[c];
-      assign first_above[c] = above[c];
+      assign first_above[c] = open_above[c];
     end else begin : g_later
       assign first_candidate[c] = candidate[c] & ~|candidate[c-1:0];
-      assign first_above[c] = above[c] & !above[c-1];
+      assign first_above[c] = open_above[c] & ~|open_above[c-1:0];
     end
 
     // confidence clears of this component and index
@@ -147,7 +152,7 @@
     assign clear_match[c] = clear_match_0 | clear_match_1;
   end
 
-  // allocation target: lowest useless component above the provider, else decay the next one up
+  // allocation target: lowest useless enabled component above the provider, else decay the lowest enabled one
   assign target = (|candidate) ? first_candidate : first_above;
 
   // provider and target fields, one-hot and-or selects
@@ -175,8 +180,8 @@
         snap.alloc_useful = snap.alloc_useful | tag_word[c].useful;
       end
     end
-    snap.alloc_valid = !hit[COMPONENTS-1];
-    snap.alloc_decay = ~|candidate & !hit[COMPONENTS-1];
+    snap.alloc_valid = |open_above;
+    snap.alloc_decay = ~|candidate & |open_above;
     snap.bl_hit = bl_hit;
     snap.bl_way = bl_way;
     snap.bl_index = bl_index;
diff -ru a/rtl/cvp_reg_port.sv b/rtl/cvp_reg_port.sv
--- a/rtl/cvp_reg_port.sv
+++ b/rtl/cvp_reg_port.sv
@@ -16,6 +16,7 @@
   output logic [31:0] prob_stride,
   output logic        predict_enable,
   output logic [3:0]  accuracy_threshold,
+  output logic [COMPONENTS-1:0] component_disable,
   input  logic        tables_ready,
   input  logic        bist_running,
   input  logic [15:0] dropped_writes,
@@ -133,7 +134,7 @@
       unique case (held_addr)
         ADDR_PROB_ZERO:   core_rdata <= prob_zero;
         ADDR_PROB_STRIDE: core_rdata <= prob_stride;
-        ADDR_CONTROL:     core_rdata <= {24'b0, accuracy_threshold, 3'b0, predict_enable};
+        ADDR_CONTROL:     core_rdata <= {18'b0, component_disable, accuracy_threshold, 3'b0, predict_enable};
         ADDR_STATUS:      core_rdata <= status;
         ADDR_SQUASHES:    core_rdata <= squash_count;
         default:          core_rdata <= '0;
@@ -147,6 +148,7 @@
       prob_stride <= 32'hFFFF_FFFF;
       predict_enable <= 1'b1;
       accuracy_threshold <= 4'd8;
+      component_disable <= '0;
     end else if (access && held_write) begin
       unique case (held_addr)
         ADDR_PROB_ZERO:   prob_zero <= held_wdata;
@@ -154,6 +156,7 @@
         ADDR_CONTROL: begin
           predict_enable <= held_wdata[0];
           accuracy_threshold <= held_wdata[7:4];
+          component_disable <= held_wdata[13:8];
         end
         default: ;
       endcase
