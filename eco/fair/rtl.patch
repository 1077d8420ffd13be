diff -ruN base/rtl/coriander.sv rtl/coriander.sv
--- a/rtl/coriander.sv
+++ b/rtl/coriander.sv
@@ -558,6 +558,7 @@
     .clk                   (clk),
     .rst_sync_n            (rst_sync_n),
     .tables_busy           (tables_busy),
+    .choice_random         (random[23:17]),
     .clear_request_0       (clear_request_0),
     .clear_request_1       (clear_request_1),
     .provider_value_write_0(provider_value_write_0),
diff -ruN base/rtl/cvp_write_sched.sv rtl/cvp_write_sched.sv
--- a/rtl/cvp_write_sched.sv
+++ b/rtl/cvp_write_sched.sv
@@ -4,6 +4,7 @@
   input  logic          clk,
   input  logic          rst_sync_n,
   input  logic          tables_busy,
+  input  logic [6:0]    choice_random,
 
   // confidence clears
   input  conf_clear_t   clear_request_0,
@@ -41,12 +42,11 @@
   localparam int TAG_BASE = BANKS * COMPONENTS;
   localparam int BL_COPIES = 2;
 
-  // requesters of each macro, in their order after reset
+  // requesters of each macro, by place; a value macro takes tag places 2 to 5
   localparam int TAG_REQUESTS = 6;
   localparam int VALUE_REQUESTS = 4;
+  localparam int VALUE_PLACE = 2;
   localparam int BL_REQUESTS = 2;
-  localparam int TAG_PAIRS = TAG_REQUESTS * (TAG_REQUESTS - 1) / 2;
-  localparam int VALUE_PAIRS = VALUE_REQUESTS * (VALUE_REQUESTS - 1) / 2;
 
   function automatic logic same_word(input table_write_t a, input table_write_t b);
     same_word = (a.bank == b.bank) & (a.comp == b.comp) & (a.index == b.index);
@@ -56,11 +56,6 @@
     same_clear_word = (a.bank == b.bank) & (a.comp == b.comp) & (a.index == b.index);
   endfunction
 
-  // position of the pair i < j in an order of n requesters
-  function automatic int pair(input int i, input int j, input int n);
-    pair = i * n - i * (i + 1) / 2 + j - i - 1;
-  endfunction
-
   // requests taken, none while the tables are busy
   logic clear_valid_0;
   logic clear_valid_1;
@@ -89,19 +84,32 @@
   assign blacklist_valid_1 = blacklist_write_1.valid & !tables_busy;
 
   // joining of requests for one word
-  // Two clears of one word are one request in lane 0's place. Of two requests
-  // of one kind for one word, lane 1 is kept.
+  // Two clears of one word are one request in lane 0's place. Of two provider
+  // updates or two decays of one word lane 1 is kept, and an allocation is
+  // kept over a decay. Two allocations of one word, and two blacklist writes
+  // of one entry, keep the lane that a random bit gives.
+  logic join_random;
   logic clears_joined;
   logic provider_joined;
-  logic alloc_joined;
+  logic alloc_same_word;
+  logic alloc_drop_0;
+  logic alloc_drop_1;
   logic blacklist_joined;
+  logic blacklist_drop_0;
+  logic blacklist_drop_1;
+
+  assign join_random = choice_random[6];
 
   assign clears_joined = clear_valid_0 & clear_valid_1 & (clear_request_0.bank == clear_request_1.bank) &
                          (clear_request_0.comp == clear_request_1.comp) & (clear_request_0.index == clear_request_1.index);
   assign provider_joined = provider_valid_0 & provider_valid_1 & same_word(provider_tag_write_0, provider_tag_write_1);
-  assign alloc_joined = alloc_valid_0 & alloc_valid_1 & same_word(alloc_tag_write_0, alloc_tag_write_1);
+  assign alloc_same_word = alloc_valid_0 & alloc_valid_1 & same_word(alloc_tag_write_0, alloc_tag_write_1);
+  assign alloc_drop_1 = alloc_same_word & alloc_value_write_0.valid & (!alloc_value_write_1.valid | join_random);
+  assign alloc_drop_0 = alloc_same_word & !alloc_drop_1;
   assign blacklist_joined = blacklist_valid_0 & blacklist_valid_1 & same_word(blacklist_write_0, blacklist_write_1) &
                             (blacklist_write_0.mask[0] == blacklist_write_1.mask[0]);
+  assign blacklist_drop_0 = blacklist_joined & !join_random;
+  assign blacklist_drop_1 = blacklist_joined & join_random;
 
   // The two entries of one blacklist word are one write of both halves, in
   // lane 1's place.
@@ -125,8 +133,8 @@
 
   assign trainer_valid[2] = provider_valid_1;
   assign trainer_valid[3] = provider_valid_0 & !provider_joined;
-  assign trainer_valid[4] = alloc_valid_1;
-  assign trainer_valid[5] = alloc_valid_0 & !alloc_joined;
+  assign trainer_valid[4] = alloc_valid_1 & !alloc_drop_1;
+  assign trainer_valid[5] = alloc_valid_0 & !alloc_drop_0;
 
   table_write_t tag_request [TAG_REQUESTS];
   table_write_t value_request [VALUE_REQUESTS];
@@ -158,11 +166,11 @@
 
   assign value_valid[0] = provider_value_valid_1;
   assign value_valid[1] = provider_value_valid_0 & !provider_joined;
-  assign value_valid[2] = alloc_value_valid_1;
-  assign value_valid[3] = alloc_value_valid_0 & !alloc_joined;
+  assign value_valid[2] = alloc_value_valid_1 & !alloc_drop_1;
+  assign value_valid[3] = alloc_value_valid_0 & !alloc_drop_0;
 
-  assign bl_valid[0] = blacklist_valid_1;
-  assign bl_valid[1] = blacklist_valid_0 & !blacklist_joined & !blacklist_halves;
+  assign bl_valid[0] = blacklist_valid_1 & !blacklist_drop_1;
+  assign bl_valid[1] = blacklist_valid_0 & !blacklist_drop_0 & !blacklist_halves;
 
   // A joined provider update takes its marked word, and every joined write
   // takes the confidence field.
@@ -227,18 +235,52 @@
     assign bl_target[j] = {BL_WAYS{bl_valid[j]}} & {bl_request[j].comp[0], !bl_request[j].comp[0]};
   end
 
-  // requester orders, one bit for each pair, set while the lower requester is ahead
-  logic [TAG_PAIRS-1:0]   tag_order [GROUP];
-  logic [VALUE_PAIRS-1:0] value_order [GROUP];
-  logic                   bl_order [BL_WAYS];
+  // lead place and direction of this cycle
+  // The choices take LFSR bits 23:17, which no update lane's random byte of
+  // this cycle or the one before takes.
+  logic [TAG_REQUESTS-1:0] lead;
+  logic                    down;
+  logic                    bl_lead;
+
+  always_comb begin
+    for (int l = 0; l < TAG_REQUESTS; l++) begin
+      lead[l] = (int'(choice_random[3:0]) % TAG_REQUESTS) == l;
+    end
+  end
+
+  assign down = choice_random[4];
+  assign bl_lead = choice_random[5];
+
+  // first request from the lead place, up or down, wrapping
+  function automatic logic [TAG_REQUESTS-1:0] first_from(input logic [TAG_REQUESTS-1:0] requests,
+                                                         input logic [TAG_REQUESTS-1:0] start,
+                                                         input logic                    downwards);
+    logic [TAG_REQUESTS-1:0] pick;
+    logic                    found;
+    int                      place;
+    first_from = '0;
+    for (int l = 0; l < TAG_REQUESTS; l++) begin
+      pick = '0;
+      found = 1'b0;
+      for (int k = 0; k < TAG_REQUESTS; k++) begin
+        place = downwards ? (l + TAG_REQUESTS - k) % TAG_REQUESTS : (l + k) % TAG_REQUESTS;
+        if (!found && requests[place]) begin
+          pick[place] = 1'b1;
+          found = 1'b1;
+        end
+      end
+      first_from = first_from | ({TAG_REQUESTS{start[l]}} & pick);
+    end
+  endfunction
 
-  // requests of each macro and the first of them in its order
+  // requests of each macro and the one written
   logic [TAG_REQUESTS-1:0]   tag_meet [GROUP];
   logic [VALUE_REQUESTS-1:0] value_meet [GROUP];
   logic [BL_REQUESTS-1:0]    bl_meet [BL_WAYS];
   logic [TAG_REQUESTS-1:0]   tag_select [GROUP];
   logic [VALUE_REQUESTS-1:0] value_select [GROUP];
   logic [BL_REQUESTS-1:0]    bl_select [BL_WAYS];
+  logic [TAG_REQUESTS-1:0]   value_first [GROUP];
 
   always_comb begin
     for (int m = 0; m < GROUP; m++) begin
@@ -249,102 +291,17 @@
         value_meet[m][j] = value_target[j][m];
       end
 
-      for (int j = 0; j < TAG_REQUESTS; j++) begin
-        tag_select[m][j] = tag_meet[m][j];
-        for (int k = 0; k < TAG_REQUESTS; k++) begin
-          if (k < j) begin
-            tag_select[m][j] = tag_select[m][j] & (!tag_meet[m][k] | !tag_order[m][pair(k, j, TAG_REQUESTS)]);
-          end else if (k > j) begin
-            tag_select[m][j] = tag_select[m][j] & (!tag_meet[m][k] | tag_order[m][pair(j, k, TAG_REQUESTS)]);
-          end
-        end
-      end
-
-      for (int j = 0; j < VALUE_REQUESTS; j++) begin
-        value_select[m][j] = value_meet[m][j];
-        for (int k = 0; k < VALUE_REQUESTS; k++) begin
-          if (k < j) begin
-            value_select[m][j] = value_select[m][j] & (!value_meet[m][k] | !value_order[m][pair(k, j, VALUE_REQUESTS)]);
-          end else if (k > j) begin
-            value_select[m][j] = value_select[m][j] & (!value_meet[m][k] | value_order[m][pair(j, k, VALUE_REQUESTS)]);
-          end
-        end
-      end
+      tag_select[m] = first_from(tag_meet[m], lead, down);
+      value_first[m] = first_from({value_meet[m], {VALUE_PLACE{1'b0}}}, lead, down);
+      value_select[m] = value_first[m][TAG_REQUESTS-1:VALUE_PLACE];
     end
 
     for (int w = 0; w < BL_WAYS; w++) begin
       for (int j = 0; j < BL_REQUESTS; j++) begin
         bl_meet[w][j] = bl_target[j][w];
       end
-      bl_select[w][0] = bl_meet[w][0] & (!bl_meet[w][1] | bl_order[w]);
-      bl_select[w][1] = bl_meet[w][1] & (!bl_meet[w][0] | !bl_order[w]);
-    end
-  end
-
-  // meetings, two or more requests on one macro
-  // They are found from the requests alone, beside the select, to keep the
-  // order update off the end of the select.
-  logic [GROUP-1:0] tag_meeting;
-  logic [GROUP-1:0] value_meeting;
-
-  always_comb begin
-    for (int m = 0; m < GROUP; m++) begin
-      tag_meeting[m] = 1'b0;
-      for (int i = 0; i < TAG_REQUESTS; i++) begin
-        for (int j = i + 1; j < TAG_REQUESTS; j++) begin
-          tag_meeting[m] = tag_meeting[m] | (tag_meet[m][i] & tag_meet[m][j]);
-        end
-      end
-
-      value_meeting[m] = 1'b0;
-      for (int i = 0; i < VALUE_REQUESTS; i++) begin
-        for (int j = i + 1; j < VALUE_REQUESTS; j++) begin
-          value_meeting[m] = value_meeting[m] | (value_meet[m][i] & value_meet[m][j]);
-        end
-      end
-    end
-  end
-
-  // The written requester moves behind every other at a meeting. A lone
-  // request leaves the order as it is.
-  always_ff @(posedge clk) begin
-    for (int m = 0; m < GROUP; m++) begin
-      if (!rst_sync_n) begin
-        tag_order[m] <= '1;
-        value_order[m] <= '1;
-      end else begin
-        if (tag_meeting[m]) begin
-          for (int i = 0; i < TAG_REQUESTS; i++) begin
-            for (int j = i + 1; j < TAG_REQUESTS; j++) begin
-              if (tag_select[m][i]) begin
-                tag_order[m][pair(i, j, TAG_REQUESTS)] <= 1'b0;
-              end else if (tag_select[m][j]) begin
-                tag_order[m][pair(i, j, TAG_REQUESTS)] <= 1'b1;
-              end
-            end
-          end
-        end
-
-        if (value_meeting[m]) begin
-          for (int i = 0; i < VALUE_REQUESTS; i++) begin
-            for (int j = i + 1; j < VALUE_REQUESTS; j++) begin
-              if (value_select[m][i]) begin
-                value_order[m][pair(i, j, VALUE_REQUESTS)] <= 1'b0;
-              end else if (value_select[m][j]) begin
-                value_order[m][pair(i, j, VALUE_REQUESTS)] <= 1'b1;
-              end
-            end
-          end
-        end
-      end
-    end
-
-    for (int w = 0; w < BL_WAYS; w++) begin
-      if (!rst_sync_n) begin
-        bl_order[w] <= 1'b1;
-      end else if (&bl_meet[w]) begin
-        bl_order[w] <= bl_select[w][1];
-      end
+      bl_select[w][0] = bl_meet[w][0] & (!bl_meet[w][1] | !bl_lead);
+      bl_select[w][1] = bl_meet[w][1] & (!bl_meet[w][0] | bl_lead);
     end
   end
 
