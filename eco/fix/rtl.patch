diff -ruN base/rtl/coriander.sv rtl/coriander.sv
--- a/rtl/coriander.sv
+++ b/rtl/coriander.sv
@@ -336,7 +336,10 @@
 
   // tracking buffer
   logic [TRACK_ENTRIES-1:0] live;
+  logic [TRACK_ENTRIES-1:0] flush_range;
+  logic [TRACK_ENTRIES-1:0] live_unflushed;
   logic [TRACK_ENTRIES-1:0] retire_free;
+  logic [TRACK_ENTRIES-1:0] retire_freed;
   logic [TRACK_ENTRIES-1:0] verify_select_0;
   logic [TRACK_ENTRIES-1:0] verify_select_1;
   logic [VALUE_W-1:0]       verify_value_0;
@@ -385,7 +388,10 @@
     .rob_flush              (rob_flush),
     .rob_flush_id           (rob_flush_id),
     .flush_cancel           (flush_cancel),
+    .flush_range            (flush_range),
+    .live_unflushed         (live_unflushed),
     .retire_free            (retire_free),
+    .retire_freed           (retire_freed),
     .live                   (live),
     .lookup_0               (lookup_0),
     .lookup_1               (lookup_1),
@@ -430,7 +436,9 @@
     .lsu_id_1        (lsu_id_1),
     .lsu_value_0     (lsu_value_0),
     .lsu_value_1     (lsu_value_1),
-    .live            (live),
+    .live_unflushed  (live_unflushed),
+    .flush_apply     (flush_cancel),
+    .flush_range     (flush_range),
     .read_select_0   (verify_select_0),
     .read_select_1   (verify_select_1),
     .read_value_0    (verify_value_0),
@@ -473,6 +481,8 @@
   table_write_t alloc_tag_write_1;
   table_write_t blacklist_write_0;
   table_write_t blacklist_write_1;
+  logic [63:0]  provider_marked_word_0;
+  logic [63:0]  provider_marked_word_1;
 
   cvp_lfsr lfsr (
     .clk       (clk),
@@ -488,8 +498,11 @@
     .rob_id_1               (rob_id_1),
     .rob_level_0            (rob_level_0),
     .rob_level_1            (rob_level_1),
-    .live                   (live),
+    .live_unflushed         (live_unflushed),
+    .flush_apply            (flush_cancel),
+    .flush_range            (flush_range),
     .retire_free            (retire_free),
+    .retire_freed           (retire_freed),
     .read_select_0          (train_select_0),
     .read_select_1          (train_select_1),
     .read_value_0           (train_value_0),
@@ -536,7 +549,9 @@
     .alloc_tag_write_0      (alloc_tag_write_0),
     .alloc_tag_write_1      (alloc_tag_write_1),
     .blacklist_write_0      (blacklist_write_0),
-    .blacklist_write_1      (blacklist_write_1)
+    .blacklist_write_1      (blacklist_write_1),
+    .provider_marked_word_0 (provider_marked_word_0),
+    .provider_marked_word_1 (provider_marked_word_1)
   );
 
   cvp_write_sched write_sched (
@@ -555,6 +570,8 @@
     .alloc_tag_write_1     (alloc_tag_write_1),
     .blacklist_write_0     (blacklist_write_0),
     .blacklist_write_1     (blacklist_write_1),
+    .provider_marked_word_0(provider_marked_word_0),
+    .provider_marked_word_1(provider_marked_word_1),
     .table_write           (table_write),
     .bl_write              (bl_write),
     .clear_write_0         (clear_write_0),
diff -ruN base/rtl/cvp_reg_port.sv rtl/cvp_reg_port.sv
--- a/rtl/cvp_reg_port.sv
+++ b/rtl/cvp_reg_port.sv
@@ -39,6 +39,7 @@
   // request side on reg_clk
   port_state_t port_state;
   logic        core_req;
+  logic        core_req_gated;
   logic        held_write;
   logic [3:0]  held_addr;
   logic [31:0] held_wdata;
@@ -107,31 +108,36 @@
   assign reg_ack = ack & reg_rst_n;
   assign reg_rdata = rdata & {32{reg_rst_n}};
 
+  // The request is held low while the register side is in reset, because its
+  // flops are random until reg_clk has run in reset.
+  assign core_req_gated = core_req & reg_rst_n;
+
   // core side on clk
+  // The request synchronizer and the acknowledge are kept out of the core
+  // reset, so that an access performed before a core reset is acknowledged
+  // and not performed again, and its read data stand still until the request
+  // has been seen low.
   cvp_sync req_sync (
     .clk  (clk),
-    .rst_n(rst_n),
-    .d    (core_req),
+    .rst_n(1'b1),
+    .d    (core_req_gated),
     .q    (core_req_synced)
   );
 
   assign status = {dropped_writes, 14'b0, bist_running, tables_ready};
 
-  assign access = core_req_synced & !core_ack;
+  assign access = core_req_synced & !core_ack & rst_n;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      core_ack <= 1'b0;
-    end else if (access) begin
+    if (access) begin
       core_ack <= 1'b1;
     end else if (!core_req_synced) begin
       core_ack <= 1'b0;
     end
   end
 
-  // kept out of the reset because a read hit by a core reset after its acknowledge must still return what it read
   always_ff @(posedge clk) begin
-    if (rst_n && access) begin
+    if (access) begin
       unique case (held_addr)
         ADDR_PROB_ZERO:   core_rdata <= prob_zero;
         ADDR_PROB_STRIDE: core_rdata <= prob_stride;
diff -ruN base/rtl/cvp_track_buffer.sv rtl/cvp_track_buffer.sv
--- a/rtl/cvp_track_buffer.sv
+++ b/rtl/cvp_track_buffer.sv
@@ -17,7 +17,10 @@
   input  logic                rob_flush,
   input  logic [ID_W-1:0]     rob_flush_id,
   output logic                flush_cancel,
+  output logic [ENTRIES-1:0]  flush_range,
+  output logic [ENTRIES-1:0]  live_unflushed,
   input  logic [ENTRIES-1:0]  retire_free,
+  input  logic [ENTRIES-1:0]  retire_freed,
   output logic [ENTRIES-1:0]  live,
 
   // lookup writes
@@ -93,7 +96,7 @@
   logic [ID_W-1:0]    flush_id;
   logic [ENTRIES-1:0] tail_select;
   logic [ENTRIES-1:0] flush_select;
-  logic [ENTRIES-1:0] flush_range;
+  logic [ENTRIES-1:0] flush_free;
   logic               flush_apply;
   logic               tail_free_0;
   logic               tail_free_1;
@@ -116,9 +119,11 @@
 
   // flush range, from rob_flush_id up to the youngest
   // A live flush_id equal to tail means the buffer is full, and the range is then every entry.
+  // A retire of flush_id at the flush edge is ignored, so the entry it freed
+  // still counts as live here.
   assign tail_select = decode(tail);
   assign flush_select = decode(flush_id);
-  assign flush_apply = flush_pending & |(flush_select & live);
+  assign flush_apply = flush_pending & |(flush_select & (live | retire_freed));
   assign flush_cancel = flush_apply;
 
   always_comb begin
@@ -145,7 +150,9 @@
   assign alloc_id_1 = next_id(base_id);
 
   assign alloc_set = ({ENTRIES{alloc_tracked[0]}} & base_select) | ({ENTRIES{alloc_tracked[1]}} & rotate(base_select));
-  assign live_kept = live & ~retire_free & ~({ENTRIES{flush_apply}} & flush_range);
+  assign flush_free = {ENTRIES{flush_apply}} & flush_range;
+  assign live_unflushed = live & ~flush_free;
+  assign live_kept = live & ~retire_free & ~flush_free;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
diff -ruN base/rtl/cvp_trainer.sv rtl/cvp_trainer.sv
--- a/rtl/cvp_trainer.sv
+++ b/rtl/cvp_trainer.sv
@@ -12,8 +12,11 @@
   input  logic [ID_W-1:0]         rob_id_1,
   input  logic [CLASS_W-1:0]      rob_level_0,
   input  logic [CLASS_W-1:0]      rob_level_1,
-  input  logic [ENTRIES-1:0]      live,
+  input  logic [ENTRIES-1:0]      live_unflushed,
+  input  logic                    flush_apply,
+  input  logic [ENTRIES-1:0]      flush_range,
   output logic [ENTRIES-1:0]      retire_free,
+  output logic [ENTRIES-1:0]      retire_freed,
 
   // buffer read
   output logic [ENTRIES-1:0]      read_select_0,
@@ -75,7 +78,9 @@
   output table_write_t            alloc_tag_write_0,
   output table_write_t            alloc_tag_write_1,
   output table_write_t            blacklist_write_0,
-  output table_write_t            blacklist_write_1
+  output table_write_t            blacklist_write_1,
+  output logic [63:0]             provider_marked_word_0,
+  output logic [63:0]             provider_marked_word_1
 );
 
   localparam int LANES = 2;
@@ -105,11 +110,17 @@
 
   for (genvar k = 0; k < LANES; k++) begin : gen_input
     assign input_select[k] = {ENTRIES{rob_valid[k]}} & decode(input_id[k]);
-    assign input_live[k] = |(input_select[k] & live);
+    assign input_live[k] = |(input_select[k] & live_unflushed);
   end
 
   assign retire_free = input_select[0] | input_select[1];
 
+  // A retire at the edge that accepts a flush is found in the range one
+  // cycle later. Its entry counts as live for the flush's own test.
+  logic [ENTRIES-1:0] stage1_live_select [LANES];
+
+  assign retire_freed = stage1_live_select[0] | stage1_live_select[1];
+
   // verification lanes seen by the forwarding
   logic [ID_W-1:0]    verify_stage1_id [LANES];
   logic [ID_W-1:0]    verify_write_id [LANES];
@@ -164,6 +175,7 @@
   table_write_t alloc_value_write [LANES];
   table_write_t alloc_tag_write [LANES];
   table_write_t blacklist_write [LANES];
+  tag_word_t    provider_marked_word [LANES];
 
   assign provider_value_write_0 = provider_value_write[0];
   assign provider_value_write_1 = provider_value_write[1];
@@ -175,6 +187,8 @@
   assign alloc_tag_write_1 = alloc_tag_write[1];
   assign blacklist_write_0 = blacklist_write[0];
   assign blacklist_write_1 = blacklist_write[1];
+  assign provider_marked_word_0 = provider_marked_word[0];
+  assign provider_marked_word_1 = provider_marked_word[1];
 
   for (genvar k = 0; k < LANES; k++) begin : gen_lane
     logic [CLASS_W-1:0] level;
@@ -201,6 +215,11 @@
       stage1_level <= level;
     end
 
+    logic stage1_flushed;
+
+    assign stage1_live_select[k] = {ENTRIES{stage1_valid}} & stage1_select[k];
+    assign stage1_flushed = flush_apply & |(stage1_select[k] & flush_range);
+
     // Results one edge older than the retire are in the verification write
     // registers during update cycle 1, and results of the same edge reach them
     // in update cycle 2. Lane 1 of verification is the later result.
@@ -260,7 +279,7 @@
         stage2_valid <= 1'b0;
         stage2_forward <= 2'b00;
       end else begin
-        stage2_valid <= stage1_valid;
+        stage2_valid <= stage1_valid & !stage1_flushed;
         stage2_forward <= stage2_forward_next;
       end
     end
@@ -449,6 +468,10 @@
       provider_word.useful = late_mark ? stage3_useful_marked : stage3_useful;
       provider_word.stride = stage3_stride;
 
+      provider_marked_word[k] = '0;
+      provider_marked_word[k].useful = stage3_useful_marked;
+      provider_marked_word[k].stride = stage3_stride;
+
       alloc_word = '0;
       if (stage3_decay) begin
         alloc_word.useful = stage3_alloc_useful;
diff -ruN base/rtl/cvp_verify.sv rtl/cvp_verify.sv
--- a/rtl/cvp_verify.sv
+++ b/rtl/cvp_verify.sv
@@ -12,7 +12,9 @@
   input  logic [ID_W-1:0]     lsu_id_1,
   input  logic [VALUE_W-1:0]  lsu_value_0,
   input  logic [VALUE_W-1:0]  lsu_value_1,
-  input  logic [ENTRIES-1:0]  live,
+  input  logic [ENTRIES-1:0]  live_unflushed,
+  input  logic                flush_apply,
+  input  logic [ENTRIES-1:0]  flush_range,
 
   // buffer read
   output logic [ENTRIES-1:0]  read_select_0,
@@ -68,8 +70,8 @@
 
   assign input_select_0 = {ENTRIES{lsu_valid[0]}} & decode(lsu_id_0);
   assign input_select_1 = {ENTRIES{lsu_valid[1]}} & decode(lsu_id_1);
-  assign input_live[0] = |(input_select_0 & live);
-  assign input_live[1] = |(input_select_1 & live);
+  assign input_live[0] = |(input_select_0 & live_unflushed);
+  assign input_live[1] = |(input_select_1 & live_unflushed);
 
   // Forwarding selects are found at the input, so that cycle 1 has only a mux
   // behind the read. A second result of one ID is compared with the value that
@@ -188,8 +190,15 @@
     end
   end
 
-  assign squash[0] = stage1_valid[0] & mismatch[0] & read_used_0;
-  assign squash[1] = stage1_valid[1] & mismatch[1] & read_used_1;
+  // A result at the edge that accepts a flush is found in the range one cycle
+  // later. The late flush_apply comes in last, after the select of the range.
+  logic [1:0] stage1_kept;
+
+  assign stage1_kept[0] = stage1_valid[0] & !(flush_apply & |(read_select_0 & flush_range));
+  assign stage1_kept[1] = stage1_valid[1] & !(flush_apply & |(read_select_1 & flush_range));
+
+  assign squash[0] = stage1_kept[0] & mismatch[0] & read_used_0;
+  assign squash[1] = stage1_kept[1] & mismatch[1] & read_used_1;
 
   // stage 2 registers
   logic [1:0]  write_squash;
@@ -203,10 +212,10 @@
       write_select_0 <= '0;
       write_select_1 <= '0;
     end else begin
-      write_valid <= stage1_valid;
+      write_valid <= stage1_kept;
       write_squash <= squash;
-      write_select_0 <= {ENTRIES{stage1_valid[0]}} & read_select_0;
-      write_select_1 <= {ENTRIES{stage1_valid[1]}} & read_select_1;
+      write_select_0 <= {ENTRIES{stage1_kept[0]}} & read_select_0;
+      write_select_1 <= {ENTRIES{stage1_kept[1]}} & read_select_1;
     end
   end
 
diff -ruN base/rtl/cvp_write_sched.sv rtl/cvp_write_sched.sv
--- a/rtl/cvp_write_sched.sv
+++ b/rtl/cvp_write_sched.sv
@@ -20,6 +20,8 @@
   input  table_write_t  alloc_tag_write_1,
   input  table_write_t  blacklist_write_0,
   input  table_write_t  blacklist_write_1,
+  input  logic [63:0]   provider_marked_word_0,
+  input  logic [63:0]   provider_marked_word_1,
 
   // macro write ports
   output ram_write_t    table_write [24],
@@ -39,15 +41,140 @@
   localparam int TAG_BASE = BANKS * COMPONENTS;
   localparam int BL_COPIES = 2;
 
-  // requests in priority order, first wins
+  // requesters of each macro, in their order after reset
   localparam int TAG_REQUESTS = 6;
   localparam int VALUE_REQUESTS = 4;
   localparam int BL_REQUESTS = 2;
+  localparam int TAG_PAIRS = TAG_REQUESTS * (TAG_REQUESTS - 1) / 2;
+  localparam int VALUE_PAIRS = VALUE_REQUESTS * (VALUE_REQUESTS - 1) / 2;
+
+  function automatic logic same_word(input table_write_t a, input table_write_t b);
+    same_word = (a.bank == b.bank) & (a.comp == b.comp) & (a.index == b.index);
+  endfunction
+
+  function automatic logic same_clear_word(input conf_clear_t a, input table_write_t b);
+    same_clear_word = (a.bank == b.bank) & (a.comp == b.comp) & (a.index == b.index);
+  endfunction
+
+  // position of the pair i < j in an order of n requesters
+  function automatic int pair(input int i, input int j, input int n);
+    pair = i * n - i * (i + 1) / 2 + j - i - 1;
+  endfunction
+
+  // requests taken, none while the tables are busy
+  logic clear_valid_0;
+  logic clear_valid_1;
+  logic provider_valid_0;
+  logic provider_valid_1;
+  logic provider_value_valid_0;
+  logic provider_value_valid_1;
+  logic alloc_valid_0;
+  logic alloc_valid_1;
+  logic alloc_value_valid_0;
+  logic alloc_value_valid_1;
+  logic blacklist_valid_0;
+  logic blacklist_valid_1;
+
+  assign clear_valid_0 = clear_request_0.valid & !tables_busy;
+  assign clear_valid_1 = clear_request_1.valid & !tables_busy;
+  assign provider_valid_0 = provider_tag_write_0.valid & !tables_busy;
+  assign provider_valid_1 = provider_tag_write_1.valid & !tables_busy;
+  assign provider_value_valid_0 = provider_value_write_0.valid & !tables_busy;
+  assign provider_value_valid_1 = provider_value_write_1.valid & !tables_busy;
+  assign alloc_valid_0 = alloc_tag_write_0.valid & !tables_busy;
+  assign alloc_valid_1 = alloc_tag_write_1.valid & !tables_busy;
+  assign alloc_value_valid_0 = alloc_value_write_0.valid & !tables_busy;
+  assign alloc_value_valid_1 = alloc_value_write_1.valid & !tables_busy;
+  assign blacklist_valid_0 = blacklist_write_0.valid & !tables_busy;
+  assign blacklist_valid_1 = blacklist_write_1.valid & !tables_busy;
+
+  // joining of requests for one word
+  // Two clears of one word are one request in lane 0's place. Of two requests
+  // of one kind for one word, lane 1 is kept.
+  logic clears_joined;
+  logic provider_joined;
+  logic alloc_joined;
+  logic blacklist_joined;
+
+  assign clears_joined = clear_valid_0 & clear_valid_1 & (clear_request_0.bank == clear_request_1.bank) &
+                         (clear_request_0.comp == clear_request_1.comp) & (clear_request_0.index == clear_request_1.index);
+  assign provider_joined = provider_valid_0 & provider_valid_1 & same_word(provider_tag_write_0, provider_tag_write_1);
+  assign alloc_joined = alloc_valid_0 & alloc_valid_1 & same_word(alloc_tag_write_0, alloc_tag_write_1);
+  assign blacklist_joined = blacklist_valid_0 & blacklist_valid_1 & same_word(blacklist_write_0, blacklist_write_1) &
+                            (blacklist_write_0.mask[0] == blacklist_write_1.mask[0]);
+
+  // The two entries of one blacklist word are one write of both halves, in
+  // lane 1's place.
+  logic blacklist_halves;
+
+  assign blacklist_halves = blacklist_valid_0 & blacklist_valid_1 & same_word(blacklist_write_0, blacklist_write_1) &
+                            (blacklist_write_0.mask[0] != blacklist_write_1.mask[0]);
+
+  // A clear goes with every trainer write of its word that is left after the
+  // joining above, and is written when one of them is.
+  conf_clear_t        clear_request [2];
+  logic [1:0]         clear_taken;
+  logic [TAG_REQUESTS-1:2] trainer_valid;
+  logic [TAG_REQUESTS-1:2] clear_join [2];
+  logic [TAG_REQUESTS-1:2] clear_joined;
+
+  assign clear_request[0] = clear_request_0;
+  assign clear_request[1] = clear_request_1;
+  assign clear_taken[0] = clear_valid_0;
+  assign clear_taken[1] = clear_valid_1 & !clears_joined;
+
+  assign trainer_valid[2] = provider_valid_1;
+  assign trainer_valid[3] = provider_valid_0 & !provider_joined;
+  assign trainer_valid[4] = alloc_valid_1;
+  assign trainer_valid[5] = alloc_valid_0 & !alloc_joined;
 
   table_write_t tag_request [TAG_REQUESTS];
   table_write_t value_request [VALUE_REQUESTS];
   table_write_t bl_request [BL_REQUESTS];
 
+  for (genvar c = 0; c < 2; c++) begin : gen_clear_join
+    logic [TAG_REQUESTS-1:2] match;
+
+    for (genvar j = 2; j < TAG_REQUESTS; j++) begin : gen_match
+      assign match[j] = clear_taken[c] & trainer_valid[j] & same_clear_word(clear_request[c], tag_request[j]);
+    end
+
+    assign clear_join[c][2] = match[2];
+    assign clear_join[c][3] = match[3];
+    assign clear_join[c][4] = match[4];
+    assign clear_join[c][5] = match[5];
+  end
+
+  assign clear_joined = clear_join[0] | clear_join[1];
+
+  // requests after joining
+  logic [TAG_REQUESTS-1:0]   tag_valid;
+  logic [VALUE_REQUESTS-1:0] value_valid;
+  logic [BL_REQUESTS-1:0]    bl_valid;
+
+  assign tag_valid[0] = clear_taken[0] & !(|clear_join[0]);
+  assign tag_valid[1] = clear_taken[1] & !(|clear_join[1]);
+  assign tag_valid[TAG_REQUESTS-1:2] = trainer_valid;
+
+  assign value_valid[0] = provider_value_valid_1;
+  assign value_valid[1] = provider_value_valid_0 & !provider_joined;
+  assign value_valid[2] = alloc_value_valid_1;
+  assign value_valid[3] = alloc_value_valid_0 & !alloc_joined;
+
+  assign bl_valid[0] = blacklist_valid_1;
+  assign bl_valid[1] = blacklist_valid_0 & !blacklist_joined & !blacklist_halves;
+
+  // A joined provider update takes its marked word, and every joined write
+  // takes the confidence field.
+  table_write_t tag_joined [TAG_REQUESTS-1:2];
+
+  assign tag_joined[2] = '{1'b1, provider_tag_write_1.bank, provider_tag_write_1.comp, provider_tag_write_1.index, provider_marked_word_1, provider_tag_write_1.mask | CONF_MASK};
+  assign tag_joined[3] = '{1'b1, provider_tag_write_0.bank, provider_tag_write_0.comp, provider_tag_write_0.index, provider_marked_word_0, provider_tag_write_0.mask | CONF_MASK};
+  assign tag_joined[4] = '{1'b1, alloc_tag_write_1.bank, alloc_tag_write_1.comp, alloc_tag_write_1.index, alloc_tag_write_1.data, alloc_tag_write_1.mask | CONF_MASK};
+  assign tag_joined[5] = '{1'b1, alloc_tag_write_0.bank, alloc_tag_write_0.comp, alloc_tag_write_0.index, alloc_tag_write_0.data, alloc_tag_write_0.mask | CONF_MASK};
+
+  table_write_t tag_write [TAG_REQUESTS];
+
   assign tag_request[0] = '{clear_request_0.valid, clear_request_0.bank, clear_request_0.comp, clear_request_0.index, '0, CONF_MASK};
   assign tag_request[1] = '{clear_request_1.valid, clear_request_1.bank, clear_request_1.comp, clear_request_1.index, '0, CONF_MASK};
   assign tag_request[2] = provider_tag_write_1;
@@ -55,12 +182,22 @@
   assign tag_request[4] = alloc_tag_write_1;
   assign tag_request[5] = alloc_tag_write_0;
 
+  assign tag_write[0] = tag_request[0];
+  assign tag_write[1] = tag_request[1];
+
+  for (genvar j = 2; j < TAG_REQUESTS; j++) begin : gen_tag_write
+    assign tag_write[j] = clear_joined[j] ? tag_joined[j] : tag_request[j];
+  end
+
   assign value_request[0] = provider_value_write_1;
   assign value_request[1] = provider_value_write_0;
   assign value_request[2] = alloc_value_write_1;
   assign value_request[3] = alloc_value_write_0;
 
-  assign bl_request[0] = blacklist_write_1;
+  assign bl_request[0] = blacklist_halves ? '{blacklist_write_1.valid, blacklist_write_1.bank, blacklist_write_1.comp, blacklist_write_1.index,
+                                               (blacklist_write_1.data & blacklist_write_1.mask) | (blacklist_write_0.data & blacklist_write_0.mask),
+                                               blacklist_write_1.mask | blacklist_write_0.mask}
+                                           : blacklist_write_1;
   assign bl_request[1] = blacklist_write_0;
 
   // target macro of each request, one-hot over the bank and component
@@ -79,60 +216,153 @@
   endfunction
 
   for (genvar j = 0; j < TAG_REQUESTS; j++) begin : gen_tag_target
-    assign tag_target[j] = target(tag_request[j].valid & !tables_busy, tag_request[j].bank, tag_request[j].comp);
+    assign tag_target[j] = target(tag_valid[j], tag_request[j].bank, tag_request[j].comp);
   end
 
   for (genvar j = 0; j < VALUE_REQUESTS; j++) begin : gen_value_target
-    assign value_target[j] = target(value_request[j].valid & !tables_busy, value_request[j].bank, value_request[j].comp);
+    assign value_target[j] = target(value_valid[j], value_request[j].bank, value_request[j].comp);
   end
 
   for (genvar j = 0; j < BL_REQUESTS; j++) begin : gen_bl_target
-    assign bl_target[j] = {BL_WAYS{bl_request[j].valid & !tables_busy}} & {bl_request[j].comp[0], !bl_request[j].comp[0]};
+    assign bl_target[j] = {BL_WAYS{bl_valid[j]}} & {bl_request[j].comp[0], !bl_request[j].comp[0]};
   end
 
-  // first request of each macro
+  // requester orders, one bit for each pair, set while the lower requester is ahead
+  logic [TAG_PAIRS-1:0]   tag_order [GROUP];
+  logic [VALUE_PAIRS-1:0] value_order [GROUP];
+  logic                   bl_order [BL_WAYS];
+
+  // requests of each macro and the first of them in its order
+  logic [TAG_REQUESTS-1:0]   tag_meet [GROUP];
+  logic [VALUE_REQUESTS-1:0] value_meet [GROUP];
+  logic [BL_REQUESTS-1:0]    bl_meet [BL_WAYS];
   logic [TAG_REQUESTS-1:0]   tag_select [GROUP];
   logic [VALUE_REQUESTS-1:0] value_select [GROUP];
   logic [BL_REQUESTS-1:0]    bl_select [BL_WAYS];
-  logic [TAG_REQUESTS-1:0]   tag_drop;
-  logic [VALUE_REQUESTS-1:0] value_drop;
-  logic [BL_REQUESTS-1:0]    bl_drop;
 
   always_comb begin
-    tag_drop = '0;
-    value_drop = '0;
-    bl_drop = '0;
-
     for (int m = 0; m < GROUP; m++) begin
-      logic taken;
-      taken = 1'b0;
       for (int j = 0; j < TAG_REQUESTS; j++) begin
-        tag_select[m][j] = tag_target[j][m] & !taken;
-        tag_drop[j] = tag_drop[j] | (tag_target[j][m] & taken);
-        taken = taken | tag_target[j][m];
+        tag_meet[m][j] = tag_target[j][m];
+      end
+      for (int j = 0; j < VALUE_REQUESTS; j++) begin
+        value_meet[m][j] = value_target[j][m];
+      end
+
+      for (int j = 0; j < TAG_REQUESTS; j++) begin
+        tag_select[m][j] = tag_meet[m][j];
+        for (int k = 0; k < TAG_REQUESTS; k++) begin
+          if (k < j) begin
+            tag_select[m][j] = tag_select[m][j] & (!tag_meet[m][k] | !tag_order[m][pair(k, j, TAG_REQUESTS)]);
+          end else if (k > j) begin
+            tag_select[m][j] = tag_select[m][j] & (!tag_meet[m][k] | tag_order[m][pair(j, k, TAG_REQUESTS)]);
+          end
+        end
       end
 
-      taken = 1'b0;
       for (int j = 0; j < VALUE_REQUESTS; j++) begin
-        value_select[m][j] = value_target[j][m] & !taken;
-        value_drop[j] = value_drop[j] | (value_target[j][m] & taken);
-        taken = taken | value_target[j][m];
+        value_select[m][j] = value_meet[m][j];
+        for (int k = 0; k < VALUE_REQUESTS; k++) begin
+          if (k < j) begin
+            value_select[m][j] = value_select[m][j] & (!value_meet[m][k] | !value_order[m][pair(k, j, VALUE_REQUESTS)]);
+          end else if (k > j) begin
+            value_select[m][j] = value_select[m][j] & (!value_meet[m][k] | value_order[m][pair(j, k, VALUE_REQUESTS)]);
+          end
+        end
       end
     end
 
     for (int w = 0; w < BL_WAYS; w++) begin
-      logic taken;
-      taken = 1'b0;
       for (int j = 0; j < BL_REQUESTS; j++) begin
-        bl_select[w][j] = bl_target[j][w] & !taken;
-        bl_drop[j] = bl_drop[j] | (bl_target[j][w] & taken);
-        taken = taken | bl_target[j][w];
+        bl_meet[w][j] = bl_target[j][w];
+      end
+      bl_select[w][0] = bl_meet[w][0] & (!bl_meet[w][1] | bl_order[w]);
+      bl_select[w][1] = bl_meet[w][1] & (!bl_meet[w][0] | !bl_order[w]);
+    end
+  end
+
+  // meetings, two or more requests on one macro
+  // They are found from the requests alone, beside the select, to keep the
+  // order update off the end of the select.
+  logic [GROUP-1:0] tag_meeting;
+  logic [GROUP-1:0] value_meeting;
+
+  always_comb begin
+    for (int m = 0; m < GROUP; m++) begin
+      tag_meeting[m] = 1'b0;
+      for (int i = 0; i < TAG_REQUESTS; i++) begin
+        for (int j = i + 1; j < TAG_REQUESTS; j++) begin
+          tag_meeting[m] = tag_meeting[m] | (tag_meet[m][i] & tag_meet[m][j]);
+        end
+      end
+
+      value_meeting[m] = 1'b0;
+      for (int i = 0; i < VALUE_REQUESTS; i++) begin
+        for (int j = i + 1; j < VALUE_REQUESTS; j++) begin
+          value_meeting[m] = value_meeting[m] | (value_meet[m][i] & value_meet[m][j]);
+        end
       end
     end
+  end
+
+  // The written requester moves behind every other at a meeting. A lone
+  // request leaves the order as it is.
+  always_ff @(posedge clk) begin
+    for (int m = 0; m < GROUP; m++) begin
+      if (!rst_sync_n) begin
+        tag_order[m] <= '1;
+        value_order[m] <= '1;
+      end else begin
+        if (tag_meeting[m]) begin
+          for (int i = 0; i < TAG_REQUESTS; i++) begin
+            for (int j = i + 1; j < TAG_REQUESTS; j++) begin
+              if (tag_select[m][i]) begin
+                tag_order[m][pair(i, j, TAG_REQUESTS)] <= 1'b0;
+              end else if (tag_select[m][j]) begin
+                tag_order[m][pair(i, j, TAG_REQUESTS)] <= 1'b1;
+              end
+            end
+          end
+        end
 
-    // Two clears of one word are written once and count as one request.
-    if (tag_request[1].index == tag_request[0].index) begin
-      tag_drop[1] = 1'b0;
+        if (value_meeting[m]) begin
+          for (int i = 0; i < VALUE_REQUESTS; i++) begin
+            for (int j = i + 1; j < VALUE_REQUESTS; j++) begin
+              if (value_select[m][i]) begin
+                value_order[m][pair(i, j, VALUE_REQUESTS)] <= 1'b0;
+              end else if (value_select[m][j]) begin
+                value_order[m][pair(i, j, VALUE_REQUESTS)] <= 1'b1;
+              end
+            end
+          end
+        end
+      end
+    end
+
+    for (int w = 0; w < BL_WAYS; w++) begin
+      if (!rst_sync_n) begin
+        bl_order[w] <= 1'b1;
+      end else if (&bl_meet[w]) begin
+        bl_order[w] <= bl_select[w][1];
+      end
+    end
+  end
+
+  // requests written, on any macro
+  logic [TAG_REQUESTS-1:0]   tag_written;
+  logic [VALUE_REQUESTS-1:0] value_written;
+  logic [BL_REQUESTS-1:0]    bl_written;
+
+  always_comb begin
+    tag_written = '0;
+    value_written = '0;
+    bl_written = '0;
+    for (int m = 0; m < GROUP; m++) begin
+      tag_written = tag_written | tag_select[m];
+      value_written = value_written | value_select[m];
+    end
+    for (int w = 0; w < BL_WAYS; w++) begin
+      bl_written = bl_written | bl_select[w];
     end
   end
 
@@ -155,7 +385,7 @@
       end
       for (int j = 0; j < TAG_REQUESTS; j++) begin
         if (tag_select[m][j]) begin
-          table_next[TAG_BASE + m] = table_next[TAG_BASE + m] | port(tag_request[j].index, tag_request[j].data, tag_request[j].mask);
+          table_next[TAG_BASE + m] = table_next[TAG_BASE + m] | port(tag_write[j].index, tag_write[j].data, tag_write[j].mask);
         end
       end
     end
@@ -185,7 +415,7 @@
   logic [TAG_FIELDS-1:0]   tag_mask [GROUP];
   logic                    bl_en [BL_WAYS];
   logic [INDEX_W-2:0]      bl_addr [BL_WAYS];
-  logic [31:0]             bl_entry [BL_WAYS];
+  logic [63:0]             bl_entry [BL_WAYS];
   logic [1:0]              bl_half [BL_WAYS];
 
   always_ff @(posedge clk) begin
@@ -211,7 +441,7 @@
         bl_en[w] <= bl_next[w].en;
       end
       bl_addr[w] <= bl_next[w].addr[INDEX_W-2:0];
-      bl_entry[w] <= bl_next[w].data[31:0];
+      bl_entry[w] <= bl_next[w].data;
       bl_half[w] <= {bl_next[w].mask[32], bl_next[w].mask[0]};
     end
   end
@@ -227,19 +457,17 @@
   // both copies of a way take the same write
   for (genvar w = 0; w < BL_WAYS; w++) begin : gen_bl_port
     for (genvar k = 0; k < BL_COPIES; k++) begin : gen_copy
-      assign bl_write[BL_COPIES * w + k] = '{bl_en[w], {1'b0, bl_addr[w]}, {bl_entry[w], bl_entry[w]}, {{32{bl_half[w][1]}}, {32{bl_half[w][0]}}}};
+      assign bl_write[BL_COPIES * w + k] = '{bl_en[w], {1'b0, bl_addr[w]}, bl_entry[w], {{32{bl_half[w][1]}}, {32{bl_half[w][0]}}}};
     end
   end
 
-  // clears being written, and one cycle later for the lookup side
-  logic clear_written_1;
+  // clears due, and one cycle later for the lookup side
+  // A clear marks when it is due, written or dropped. It is written alone or
+  // with one of the writes that it goes with.
+  logic [1:0] clear_written;
 
-  always_comb begin
-    clear_written_1 = 1'b0;
-    for (int m = 0; m < GROUP; m++) begin
-      clear_written_1 = clear_written_1 | tag_select[m][1];
-    end
-  end
+  assign clear_written[0] = tag_written[0] | (|(clear_join[0] & tag_written[TAG_REQUESTS-1:2]));
+  assign clear_written[1] = clears_joined ? clear_written[0] : tag_written[1] | (|(clear_join[1] & tag_written[TAG_REQUESTS-1:2]));
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
@@ -248,39 +476,44 @@
       clear_done_0 <= '0;
       clear_done_1 <= '0;
     end else begin
-      clear_write_0 <= '{|tag_target[0], clear_request_0.bank, clear_request_0.comp, clear_request_0.index};
-      clear_write_1 <= '{clear_written_1, clear_request_1.bank, clear_request_1.comp, clear_request_1.index};
+      clear_write_0 <= '{clear_valid_0, clear_request_0.bank, clear_request_0.comp, clear_request_0.index};
+      clear_write_1 <= '{clear_valid_1, clear_request_1.bank, clear_request_1.comp, clear_request_1.index};
       clear_done_0 <= clear_write_0;
       clear_done_1 <= clear_write_1;
     end
   end
 
-  // dropped requests, counted one cycle behind
-  logic [3:0] drop_step;
-  logic [3:0] drop_count;
-  logic [16:0] dropped_sum;
+  // dropped writes, one flag for each request and macro, counted one cycle behind
+  // A clear counts once, when neither it nor a write that it goes with is
+  // written, and the requests that a joining dropped count here too.
+  localparam int DROP_FLAGS = 2 + (TAG_REQUESTS - 2) + VALUE_REQUESTS + BL_REQUESTS;
+
+  logic [DROP_FLAGS-1:0] drop_next;
+  logic [DROP_FLAGS-1:0] drop_flags;
+  logic [4:0]            drop_count;
+  logic [16:0]           dropped_sum;
+
+  assign drop_next = {clear_taken & ~clear_written,
+                      {alloc_valid_0, alloc_valid_1, provider_valid_0, provider_valid_1} & ~tag_written[TAG_REQUESTS-1:2],
+                      {alloc_value_valid_0, alloc_value_valid_1, provider_value_valid_0, provider_value_valid_1} & ~value_written,
+                      blacklist_valid_0 & !blacklist_halves & !bl_written[1],
+                      blacklist_valid_1 & !bl_written[0]};
 
   always_comb begin
     drop_count = '0;
-    for (int j = 0; j < TAG_REQUESTS; j++) begin
-      drop_count = drop_count + 4'(tag_drop[j]);
-    end
-    for (int j = 0; j < VALUE_REQUESTS; j++) begin
-      drop_count = drop_count + 4'(value_drop[j]);
-    end
-    for (int j = 0; j < BL_REQUESTS; j++) begin
-      drop_count = drop_count + 4'(bl_drop[j]);
+    for (int j = 0; j < DROP_FLAGS; j++) begin
+      drop_count = drop_count + 5'(drop_flags[j]);
     end
   end
 
-  assign dropped_sum = {1'b0, dropped_writes} + {13'd0, drop_step};
+  assign dropped_sum = {1'b0, dropped_writes} + {12'd0, drop_count};
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      drop_step <= '0;
+      drop_flags <= '0;
       dropped_writes <= '0;
     end else begin
-      drop_step <= drop_count;
+      drop_flags <= drop_next;
       dropped_writes <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
     end
   end
