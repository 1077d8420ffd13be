diff -ru a/rtl/coriander.sv b3/rtl/coriander.sv
--- a/rtl/coriander.sv
+++ b3/rtl/coriander.sv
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
diff -ru a/rtl/cvp_bank.sv b3/rtl/cvp_bank.sv
--- a/rtl/cvp_bank.sv
+++ b3/rtl/cvp_bank.sv
@@ -24,6 +24,9 @@
   input  logic [BL_TAG_W-1:0]                   bl_tag,
   input  logic [BL_COUNT_W-1:0]                 bl_count,
 
+  // CONTROL bits 13:8
+  input  logic [COMPONENTS-1:0]                 component_disable,
+
   // flush and confidence clears
   input  logic                                  flush_cancel,
   input  conf_clear_t                           clear_done_0,
@@ -63,6 +66,18 @@
     end
   end
 
+  // the bank's own copy of the disable bits, one cycle behind CONTROL, so that the tag compare
+  // reads them from nearby rather than across the block
+  logic [COMPONENTS-1:0] disabled;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      disabled <= '0;
+    end else begin
+      disabled <= component_disable;
+    end
+  end
+
   always_ff @(posedge clk) begin
     younger <= issue_younger;
     id <= issue_id;
@@ -107,11 +122,7 @@
   // tag compare
   logic [COMPONENTS-1:0] hit;
   logic [COMPONENTS-1:0] useless;
-  logic [COMPONENTS-1:0] above;
   logic [COMPONENTS-1:0] provider;
-  logic [COMPONENTS-1:0] candidate;
-  logic [COMPONENTS-1:0] first_candidate;
-  logic [COMPONENTS-1:0] first_above;
   logic [COMPONENTS-1:0] target;
   logic [COMPONENTS-1:0] clear_match;
 
@@ -119,36 +130,55 @@
     logic clear_match_0;
     logic clear_match_1;
 
-    assign hit[c] = tag_word[c].valid & (tag_word[c].tag == tag[c]);
+    assign hit[c] = !disabled[c] & tag_word[c].valid & (tag_word[c].tag == tag[c]);
     assign useless[c] = tag_word[c].useful == '0;
 
-    // above the provider: no hit in this or any longer component
-    assign above[c] = ~|hit[COMPONENTS-1:c];
-
     if (c == COMPONENTS - 1) begin : g_longest
       assign provider[c] = hit[c];
     end else begin : g_shorter
       assign provider[c] = hit[c] & ~|hit[COMPONENTS-1:c+1];
     end
 
-    assign candidate[c] = above[c] & useless[c];
-
-    if (c == 0) begin : g_first
-      assign first_candidate[c] = candidate[c];
-      assign first_above[c] = above[c];
-    end else begin : g_later
-      assign first_candidate[c] = candidate[c] & ~|candidate[c-1:0];
-      assign first_above[c] = above[c] & !above[c-1];
-    end
-
     // confidence clears of this component and index
     assign clear_match_0 = clear_done_0.valid & (clear_done_0.bank == 1'(BANK)) & (clear_done_0.comp == 3'(c + 1)) & (clear_done_0.index == index[c]);
     assign clear_match_1 = clear_done_1.valid & (clear_done_1.bank == 1'(BANK)) & (clear_done_1.comp == 3'(c + 1)) & (clear_done_1.index == index[c]);
     assign clear_match[c] = clear_match_0 | clear_match_1;
   end
 
-  // allocation target: lowest useless component above the provider, else decay the next one up
-  assign target = (|candidate) ? first_candidate : first_above;
+  // allocation target for each provider p (0 for none), from usefulness and the disable bits alone, so
+  // that only the provider select is late: the lowest useless enabled component above p, else the lowest
+  // enabled one above p, marked for decay
+  logic [COMPONENTS:0]                 provider_or_none;
+  logic [COMPONENTS:0][COMPONENTS-1:0] target_for;
+  logic [COMPONENTS:0]                 open_for;
+  logic [COMPONENTS:0]                 useless_for;
+
+  assign provider_or_none = {provider, ~|hit};
+
+  for (genvar p = 0; p <= COMPONENTS; p++) begin : g_target
+    logic [COMPONENTS-1:0] open;
+    logic [COMPONENTS-1:0] candidate;
+
+    for (genvar c = 0; c < COMPONENTS; c++) begin : g_above
+      if (c >= p) begin : g_open
+        assign open[c] = !disabled[c];
+      end else begin : g_closed
+        assign open[c] = 1'b0;
+      end
+    end
+
+    assign candidate = open & useless;
+    assign target_for[p] = (|candidate) ? (candidate & (~candidate + 1'b1)) : (open & (~open + 1'b1));
+    assign open_for[p] = |open;
+    assign useless_for[p] = |candidate;
+  end
+
+  always_comb begin
+    target = '0;
+    for (int p = 0; p <= COMPONENTS; p++) begin
+      target = target | ({COMPONENTS{provider_or_none[p]}} & target_for[p]);
+    end
+  end
 
   // provider and target fields, one-hot and-or selects
   snapshot_t          snap;
@@ -175,8 +205,8 @@
         snap.alloc_useful = snap.alloc_useful | tag_word[c].useful;
       end
     end
-    snap.alloc_valid = !hit[COMPONENTS-1];
-    snap.alloc_decay = ~|candidate & !hit[COMPONENTS-1];
+    snap.alloc_valid = |(provider_or_none & open_for);
+    snap.alloc_decay = |(provider_or_none & open_for & ~useless_for);
     snap.bl_hit = bl_hit;
     snap.bl_way = bl_way;
     snap.bl_index = bl_index;
diff -ru a/rtl/cvp_reg_port.sv b3/rtl/cvp_reg_port.sv
--- a/rtl/cvp_reg_port.sv
+++ b3/rtl/cvp_reg_port.sv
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
