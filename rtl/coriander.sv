module coriander
  import cvp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // rename
  input  logic [1:0]             ren_valid,
  output logic                   ren_ready,
  input  logic [63:0]            ren_pc_0,
  input  logic [63:0]            ren_pc_1,
  input  logic [63:0]            ren_hist_0,
  input  logic [63:0]            ren_hist_1,

  // predictions
  output logic [1:0]             prd_valid,
  output logic [1:0]             prd_tracked,
  output logic [1:0]             prd_use,
  output logic [ID_W-1:0]        prd_id_0,
  output logic [ID_W-1:0]        prd_id_1,
  output logic [VALUE_W-1:0]     prd_value_0,
  output logic [VALUE_W-1:0]     prd_value_1,

  // load/store unit
  input  logic [1:0]             lsu_valid,
  input  logic [ID_W-1:0]        lsu_id_0,
  input  logic [ID_W-1:0]        lsu_id_1,
  input  logic [VALUE_W-1:0]     lsu_value_0,
  input  logic [VALUE_W-1:0]     lsu_value_1,
  output logic [1:0]             lsu_squash,
  output logic [ID_W-1:0]        lsu_squash_id_0,
  output logic [ID_W-1:0]        lsu_squash_id_1,

  // reorder buffer
  input  logic [1:0]             rob_valid,
  input  logic [ID_W-1:0]        rob_id_0,
  input  logic [ID_W-1:0]        rob_id_1,
  input  logic [CLASS_W-1:0]     rob_level_0,
  input  logic [CLASS_W-1:0]     rob_level_1,
  input  logic                   rob_flush,
  input  logic [ID_W-1:0]        rob_flush_id,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // tap
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // pc bits 1:0 are never hashed, and the chains are stitched after synthesis
  logic unused_inputs;

  assign unused_inputs = ^{ren_pc_0[1:0], ren_pc_1[1:0], scan_in};
  assign scan_out = '0;

  // resets
  logic rst_sync_n;
  logic reg_rst_sync_n;

  cvp_reset_sync core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  cvp_reset_sync reg_reset_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_sync_n)
  );

  // memory bist and tap
  bist_ctrl_t        bist;
  logic              bist_start;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] macro_fail;
  logic              tables_busy;
  logic              tables_ready;
  logic              bist_running;

  cvp_mbist mbist (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .start       (bist_start),
    .macro_fail  (macro_fail),
    .bist        (bist),
    .tables_busy (tables_busy),
    .tables_ready(tables_ready),
    .bist_running(bist_running),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  cvp_tap tap (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bist_start(bist_start)
  );

  // register port
  logic [31:0]            prob_zero;
  logic [31:0]            prob_stride;
  logic                   predict_enable;
  logic [ACC_COUNT_W-1:0] accuracy_threshold;
  logic [15:0]            dropped_writes;
  logic [31:0]            squash_count;

  cvp_reg_port reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .prob_zero         (prob_zero),
    .prob_stride       (prob_stride),
    .predict_enable    (predict_enable),
    .accuracy_threshold(accuracy_threshold),
    .tables_ready      (tables_ready),
    .bist_running      (bist_running),
    .dropped_writes    (dropped_writes),
    .squash_count      (squash_count)
  );

  // request queue
  logic [1:0]                                    alloc_req;
  logic [1:0]                                    alloc_tracked;
  logic [ID_W-1:0]                               alloc_id_0;
  logic [ID_W-1:0]                               alloc_id_1;
  logic                                          flush_cancel;
  logic [BANKS-1:0]                              issue_valid;
  logic [BANKS-1:0]                              issue_younger;
  logic [BANKS-1:0]                              issue_tracked;
  logic [BANKS-1:0][ID_W-1:0]                    issue_id;
  logic [BANKS-1:0][COMPONENTS-1:0][INDEX_W-1:0] issue_index;
  logic [BANKS-1:0][COMPONENTS-1:0][TAG_W-1:0]   issue_tag;
  logic [BANKS-1:0][BL_WAYS-1:0][BL_INDEX_W-1:0] issue_bl_index;
  logic [BANKS-1:0][BL_TAG_W-1:0]                issue_bl_tag;
  logic [BANKS-1:0][ACC_INDEX_W-1:0]             issue_acc_index;

  cvp_request_queue request_queue (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .tables_busy    (tables_busy),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_pc_0       (ren_pc_0[63:2]),
    .ren_pc_1       (ren_pc_1[63:2]),
    .ren_hist_0     (ren_hist_0),
    .ren_hist_1     (ren_hist_1),
    .alloc_req      (alloc_req),
    .alloc_tracked  (alloc_tracked),
    .alloc_id_0     (alloc_id_0),
    .alloc_id_1     (alloc_id_1),
    .flush_cancel   (flush_cancel),
    .issue_valid    (issue_valid),
    .issue_younger  (issue_younger),
    .issue_tracked  (issue_tracked),
    .issue_id       (issue_id),
    .issue_index    (issue_index),
    .issue_tag      (issue_tag),
    .issue_bl_index (issue_bl_index),
    .issue_bl_tag   (issue_bl_tag),
    .issue_acc_index(issue_acc_index)
  );

  // table writes
  ram_write_t  table_write [2*BANKS*COMPONENTS];
  ram_write_t  bl_write [BL_WAYS*BANKS];
  conf_clear_t clear_write_0;
  conf_clear_t clear_write_1;
  conf_clear_t clear_done_0;
  conf_clear_t clear_done_1;

  // bank lookups
  logic [BANKS-1:0][ACC_INDEX_W-1:0] acc_index;
  logic [BANKS-1:0][ACC_COUNT_W-1:0] acc_count;
  logic [BANKS-1:0]                  bl_hit;
  logic [BANKS-1:0]                  bl_way;
  logic [BANKS-1:0][BL_INDEX_W-1:0]  bl_index;
  logic [BANKS-1:0][BL_TAG_W-1:0]    bl_tag;
  logic [BANKS-1:0][BL_COUNT_W-1:0]  bl_count;
  logic [BANKS-1:0]                  result_valid;
  logic [BANKS-1:0]                  result_younger;
  logic [BANKS-1:0]                  result_tracked;
  logic [BANKS-1:0][ID_W-1:0]        result_id;
  logic [BANKS-1:0][VALUE_W-1:0]     result_value;
  snapshot_t [BANKS-1:0]             result_snap;
  logic [BANKS-1:0][ACC_COUNT_W-1:0] result_acc_count;
  logic [BANKS-1:0][COMPONENTS-1:0]  value_bist_fail;
  logic [BANKS-1:0][COMPONENTS-1:0]  tag_bist_fail;
  logic [BL_WAYS*BANKS-1:0]          bl_bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cvp_bank #(
      .BANK(b)
    ) bank (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .issue_valid     (issue_valid[b]),
      .issue_younger   (issue_younger[b]),
      .issue_tracked   (issue_tracked[b]),
      .issue_id        (issue_id[b]),
      .issue_index     (issue_index[b]),
      .issue_tag       (issue_tag[b]),
      .issue_acc_index (issue_acc_index[b]),
      .acc_index       (acc_index[b]),
      .acc_count       (acc_count[b]),
      .bl_hit          (bl_hit[b]),
      .bl_way          (bl_way[b]),
      .bl_index        (bl_index[b]),
      .bl_tag          (bl_tag[b]),
      .bl_count        (bl_count[b]),
      .flush_cancel    (flush_cancel),
      .clear_done_0    (clear_done_0),
      .clear_done_1    (clear_done_1),
      .result_valid    (result_valid[b]),
      .result_younger  (result_younger[b]),
      .result_tracked  (result_tracked[b]),
      .result_id       (result_id[b]),
      .result_value    (result_value[b]),
      .result_snap     (result_snap[b]),
      .result_acc_count(result_acc_count[b]),
      .table_write     (table_write),
      .bist            (bist),
      .value_bist_fail (value_bist_fail[b]),
      .tag_bist_fail   (tag_bist_fail[b])
    );
  end

  cvp_blacklist blacklist (
    .clk       (clk),
    .read_valid(issue_valid),
    .read_index(issue_bl_index),
    .read_tag  (issue_bl_tag),
    .bl_hit    (bl_hit),
    .bl_way    (bl_way),
    .bl_index  (bl_index),
    .bl_tag    (bl_tag),
    .bl_count  (bl_count),
    .bl_write  (bl_write),
    .bist      (bist),
    .bist_fail (bl_bist_fail)
  );

  // wrapper fail flags by macro number
  assign macro_fail = {bl_bist_fail, tag_bist_fail, value_bist_fail};

  // accuracy table
  logic [1:0]             acc_update_valid;
  logic [ACC_INDEX_W-1:0] acc_update_index_0;
  logic [ACC_INDEX_W-1:0] acc_update_index_1;
  logic [1:0]             acc_update_mismatch;
  logic [ACC_COUNT_W-1:0] acc_update_count_0;
  logic [ACC_COUNT_W-1:0] acc_update_count_1;

  cvp_accuracy accuracy (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .acc_index_0    (acc_index[0]),
    .acc_index_1    (acc_index[1]),
    .acc_count_0    (acc_count[0]),
    .acc_count_1    (acc_count[1]),
    .update_valid   (acc_update_valid),
    .update_index_0 (acc_update_index_0),
    .update_index_1 (acc_update_index_1),
    .update_mismatch(acc_update_mismatch),
    .update_count_0 (acc_update_count_0),
    .update_count_1 (acc_update_count_1)
  );

  // prediction and responses
  lookup_t lookup_0;
  lookup_t lookup_1;

  cvp_predict predict (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .bank_valid        (result_valid),
    .bank_younger      (result_younger),
    .bank_tracked      (result_tracked),
    .bank_id           (result_id),
    .bank_value        (result_value),
    .bank_snap         (result_snap),
    .bank_acc_count    (result_acc_count),
    .accuracy_threshold(accuracy_threshold),
    .predict_enable    (predict_enable),
    .tables_busy       (tables_busy),
    .flush_cancel      (flush_cancel),
    .clear_done_0      (clear_done_0),
    .clear_done_1      (clear_done_1),
    .lookup_0          (lookup_0),
    .lookup_1          (lookup_1),
    .prd_valid         (prd_valid),
    .prd_tracked       (prd_tracked),
    .prd_use           (prd_use),
    .prd_id_0          (prd_id_0),
    .prd_id_1          (prd_id_1),
    .prd_value_0       (prd_value_0),
    .prd_value_1       (prd_value_1)
  );

  // tracking buffer
  logic [TRACK_ENTRIES-1:0] live;
  logic [TRACK_ENTRIES-1:0] retire_free;
  logic [TRACK_ENTRIES-1:0] verify_select_0;
  logic [TRACK_ENTRIES-1:0] verify_select_1;
  logic [VALUE_W-1:0]       verify_value_0;
  logic [VALUE_W-1:0]       verify_value_1;
  logic                     verify_used_0;
  logic                     verify_used_1;
  conf_clear_t              verify_provider_0;
  conf_clear_t              verify_provider_1;
  logic [1:0]               verify_stage1_valid;
  logic [ID_W-1:0]          verify_stage1_id_0;
  logic [ID_W-1:0]          verify_stage1_id_1;
  logic [1:0]               verify_write_valid;
  logic [ID_W-1:0]          verify_write_id_0;
  logic [ID_W-1:0]          verify_write_id_1;
  logic [TRACK_ENTRIES-1:0] verify_write_select_0;
  logic [TRACK_ENTRIES-1:0] verify_write_select_1;
  logic [VALUE_W-1:0]       verify_write_value_0;
  logic [VALUE_W-1:0]       verify_write_value_1;
  logic                     verify_write_mismatch_0;
  logic                     verify_write_mismatch_1;
  logic [DIFF_W-1:0]        verify_write_diff_0;
  logic [DIFF_W-1:0]        verify_write_diff_1;
  conf_clear_t              clear_request_0;
  conf_clear_t              clear_request_1;
  logic [TRACK_ENTRIES-1:0] train_select_0;
  logic [TRACK_ENTRIES-1:0] train_select_1;
  logic [VALUE_W-1:0]       train_value_0;
  logic [VALUE_W-1:0]       train_value_1;
  snapshot_t                train_snap_0;
  snapshot_t                train_snap_1;
  logic                     train_resulted_0;
  logic                     train_resulted_1;
  logic                     train_mismatch_0;
  logic                     train_mismatch_1;
  logic [DIFF_W-1:0]        train_diff_0;
  logic [DIFF_W-1:0]        train_diff_1;

  cvp_track_buffer track_buffer (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .alloc_req              (alloc_req),
    .alloc_tracked          (alloc_tracked),
    .alloc_id_0             (alloc_id_0),
    .alloc_id_1             (alloc_id_1),
    .rob_flush              (rob_flush),
    .rob_flush_id           (rob_flush_id),
    .flush_cancel           (flush_cancel),
    .retire_free            (retire_free),
    .live                   (live),
    .lookup_0               (lookup_0),
    .lookup_1               (lookup_1),
    .verify_select_0        (verify_select_0),
    .verify_select_1        (verify_select_1),
    .verify_value_0         (verify_value_0),
    .verify_value_1         (verify_value_1),
    .verify_used_0          (verify_used_0),
    .verify_used_1          (verify_used_1),
    .verify_provider_0      (verify_provider_0),
    .verify_provider_1      (verify_provider_1),
    .verify_write_select_0  (verify_write_select_0),
    .verify_write_select_1  (verify_write_select_1),
    .verify_write_value_0   (verify_write_value_0),
    .verify_write_value_1   (verify_write_value_1),
    .verify_write_mismatch_0(verify_write_mismatch_0),
    .verify_write_mismatch_1(verify_write_mismatch_1),
    .verify_write_diff_0    (verify_write_diff_0),
    .verify_write_diff_1    (verify_write_diff_1),
    .train_select_0         (train_select_0),
    .train_select_1         (train_select_1),
    .train_value_0          (train_value_0),
    .train_value_1          (train_value_1),
    .train_snap_0           (train_snap_0),
    .train_snap_1           (train_snap_1),
    .train_resulted_0       (train_resulted_0),
    .train_resulted_1       (train_resulted_1),
    .train_mismatch_0       (train_mismatch_0),
    .train_mismatch_1       (train_mismatch_1),
    .train_diff_0           (train_diff_0),
    .train_diff_1           (train_diff_1),
    .clear_write_0          (clear_write_0),
    .clear_write_1          (clear_write_1)
  );

  // verification
  cvp_verify verify (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .lsu_valid       (lsu_valid),
    .lsu_id_0        (lsu_id_0),
    .lsu_id_1        (lsu_id_1),
    .lsu_value_0     (lsu_value_0),
    .lsu_value_1     (lsu_value_1),
    .live            (live),
    .read_select_0   (verify_select_0),
    .read_select_1   (verify_select_1),
    .read_value_0    (verify_value_0),
    .read_value_1    (verify_value_1),
    .read_used_0     (verify_used_0),
    .read_used_1     (verify_used_1),
    .read_provider_0 (verify_provider_0),
    .read_provider_1 (verify_provider_1),
    .stage1_valid    (verify_stage1_valid),
    .stage1_id_0     (verify_stage1_id_0),
    .stage1_id_1     (verify_stage1_id_1),
    .write_valid     (verify_write_valid),
    .write_id_0      (verify_write_id_0),
    .write_id_1      (verify_write_id_1),
    .write_select_0  (verify_write_select_0),
    .write_select_1  (verify_write_select_1),
    .write_value_0   (verify_write_value_0),
    .write_value_1   (verify_write_value_1),
    .write_mismatch_0(verify_write_mismatch_0),
    .write_mismatch_1(verify_write_mismatch_1),
    .write_diff_0    (verify_write_diff_0),
    .write_diff_1    (verify_write_diff_1),
    .clear_request_0 (clear_request_0),
    .clear_request_1 (clear_request_1),
    .lsu_squash      (lsu_squash),
    .lsu_squash_id_0 (lsu_squash_id_0),
    .lsu_squash_id_1 (lsu_squash_id_1),
    .squash_count    (squash_count)
  );

  // training
  logic [31:0]  random;
  table_write_t provider_value_write_0;
  table_write_t provider_value_write_1;
  table_write_t provider_tag_write_0;
  table_write_t provider_tag_write_1;
  table_write_t alloc_value_write_0;
  table_write_t alloc_value_write_1;
  table_write_t alloc_tag_write_0;
  table_write_t alloc_tag_write_1;
  table_write_t blacklist_write_0;
  table_write_t blacklist_write_1;

  cvp_lfsr lfsr (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .random    (random)
  );

  cvp_trainer trainer (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .rob_valid              (rob_valid),
    .rob_id_0               (rob_id_0),
    .rob_id_1               (rob_id_1),
    .rob_level_0            (rob_level_0),
    .rob_level_1            (rob_level_1),
    .live                   (live),
    .retire_free            (retire_free),
    .read_select_0          (train_select_0),
    .read_select_1          (train_select_1),
    .read_value_0           (train_value_0),
    .read_value_1           (train_value_1),
    .read_snap_0            (train_snap_0),
    .read_snap_1            (train_snap_1),
    .read_resulted_0        (train_resulted_0),
    .read_resulted_1        (train_resulted_1),
    .read_mismatch_0        (train_mismatch_0),
    .read_mismatch_1        (train_mismatch_1),
    .read_diff_0            (train_diff_0),
    .read_diff_1            (train_diff_1),
    .verify_stage1_valid    (verify_stage1_valid),
    .verify_stage1_id_0     (verify_stage1_id_0),
    .verify_stage1_id_1     (verify_stage1_id_1),
    .verify_write_valid     (verify_write_valid),
    .verify_write_id_0      (verify_write_id_0),
    .verify_write_id_1      (verify_write_id_1),
    .verify_write_value_0   (verify_write_value_0),
    .verify_write_value_1   (verify_write_value_1),
    .verify_write_mismatch_0(verify_write_mismatch_0),
    .verify_write_mismatch_1(verify_write_mismatch_1),
    .verify_write_diff_0    (verify_write_diff_0),
    .verify_write_diff_1    (verify_write_diff_1),
    .clear_write_0          (clear_write_0),
    .clear_write_1          (clear_write_1),
    .prob_zero              (prob_zero),
    .prob_stride            (prob_stride),
    .accuracy_threshold     (accuracy_threshold),
    .random                 (random),
    .acc_update_valid       (acc_update_valid),
    .acc_update_index_0     (acc_update_index_0),
    .acc_update_index_1     (acc_update_index_1),
    .acc_update_mismatch    (acc_update_mismatch),
    .acc_update_count_0     (acc_update_count_0),
    .acc_update_count_1     (acc_update_count_1),
    .provider_value_write_0 (provider_value_write_0),
    .provider_value_write_1 (provider_value_write_1),
    .provider_tag_write_0   (provider_tag_write_0),
    .provider_tag_write_1   (provider_tag_write_1),
    .alloc_value_write_0    (alloc_value_write_0),
    .alloc_value_write_1    (alloc_value_write_1),
    .alloc_tag_write_0      (alloc_tag_write_0),
    .alloc_tag_write_1      (alloc_tag_write_1),
    .blacklist_write_0      (blacklist_write_0),
    .blacklist_write_1      (blacklist_write_1)
  );

  cvp_write_sched write_sched (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .tables_busy           (tables_busy),
    .clear_request_0       (clear_request_0),
    .clear_request_1       (clear_request_1),
    .provider_value_write_0(provider_value_write_0),
    .provider_value_write_1(provider_value_write_1),
    .provider_tag_write_0  (provider_tag_write_0),
    .provider_tag_write_1  (provider_tag_write_1),
    .alloc_value_write_0   (alloc_value_write_0),
    .alloc_value_write_1   (alloc_value_write_1),
    .alloc_tag_write_0     (alloc_tag_write_0),
    .alloc_tag_write_1     (alloc_tag_write_1),
    .blacklist_write_0     (blacklist_write_0),
    .blacklist_write_1     (blacklist_write_1),
    .table_write           (table_write),
    .bl_write              (bl_write),
    .clear_write_0         (clear_write_0),
    .clear_write_1         (clear_write_1),
    .clear_done_0          (clear_done_0),
    .clear_done_1          (clear_done_1),
    .dropped_writes        (dropped_writes)
  );

endmodule
