module cvp_trainer
  import cvp_pkg::*;
#(
  parameter int ENTRIES = TRACK_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,

  // retires
  input  logic [1:0]              rob_valid,
  input  logic [ID_W-1:0]         rob_id_0,
  input  logic [ID_W-1:0]         rob_id_1,
  input  logic [CLASS_W-1:0]      rob_level_0,
  input  logic [CLASS_W-1:0]      rob_level_1,
  input  logic [ENTRIES-1:0]      live,
  output logic [ENTRIES-1:0]      retire_free,

  // buffer read
  output logic [ENTRIES-1:0]      read_select_0,
  output logic [ENTRIES-1:0]      read_select_1,
  input  logic [VALUE_W-1:0]      read_value_0,
  input  logic [VALUE_W-1:0]      read_value_1,
  input  snapshot_t               read_snap_0,
  input  snapshot_t               read_snap_1,
  input  logic                    read_resulted_0,
  input  logic                    read_resulted_1,
  input  logic                    read_mismatch_0,
  input  logic                    read_mismatch_1,
  input  logic [DIFF_W-1:0]       read_diff_0,
  input  logic [DIFF_W-1:0]       read_diff_1,

  // forwarding from verification
  input  logic [1:0]              verify_stage1_valid,
  input  logic [ID_W-1:0]         verify_stage1_id_0,
  input  logic [ID_W-1:0]         verify_stage1_id_1,
  input  logic [1:0]              verify_write_valid,
  input  logic [ID_W-1:0]         verify_write_id_0,
  input  logic [ID_W-1:0]         verify_write_id_1,
  input  logic [VALUE_W-1:0]      verify_write_value_0,
  input  logic [VALUE_W-1:0]      verify_write_value_1,
  input  logic                    verify_write_mismatch_0,
  input  logic                    verify_write_mismatch_1,
  input  logic [DIFF_W-1:0]       verify_write_diff_0,
  input  logic [DIFF_W-1:0]       verify_write_diff_1,

  // confidence clears being written
  input  conf_clear_t             clear_write_0,
  input  conf_clear_t             clear_write_1,

  // settings and random bytes
  input  logic [31:0]             prob_zero,
  input  logic [31:0]             prob_stride,
  input  logic [ACC_COUNT_W-1:0]  accuracy_threshold,
  // only the two low bytes are drawn, one for each lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             random,
  /* verilator lint_on UNUSEDSIGNAL */

  // accuracy table
  output logic [1:0]              acc_update_valid,
  output logic [ACC_INDEX_W-1:0]  acc_update_index_0,
  output logic [ACC_INDEX_W-1:0]  acc_update_index_1,
  output logic [1:0]              acc_update_mismatch,
  input  logic [ACC_COUNT_W-1:0]  acc_update_count_0,
  input  logic [ACC_COUNT_W-1:0]  acc_update_count_1,

  // write requests
  output table_write_t            provider_value_write_0,
  output table_write_t            provider_value_write_1,
  output table_write_t            provider_tag_write_0,
  output table_write_t            provider_tag_write_1,
  output table_write_t            alloc_value_write_0,
  output table_write_t            alloc_value_write_1,
  output table_write_t            alloc_tag_write_0,
  output table_write_t            alloc_tag_write_1,
  output table_write_t            blacklist_write_0,
  output table_write_t            blacklist_write_1
);

  localparam int LANES = 2;
  localparam logic [63:0] FIELD_MASK = 64'h0000_0000_1FFF_FFFF;

  function automatic logic [ENTRIES-1:0] decode(input logic [ID_W-1:0] id);
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = (id == ID_W'(i));
    end
  endfunction

  function automatic logic cleared(input conf_clear_t provider, input conf_clear_t clear);
    cleared = provider.valid & clear.valid & (provider.bank == clear.bank) & (provider.comp == clear.comp) & (provider.index == clear.index);
  endfunction

  function automatic logic [USEFUL_W-1:0] useful_down(input logic [USEFUL_W-1:0] useful);
    useful_down = (useful == '0) ? useful : useful - 1'b1;
  endfunction

  // retire decode
  logic [ENTRIES-1:0] input_select [LANES];
  logic [ID_W-1:0]    input_id [LANES];
  logic [LANES-1:0]   input_live;

  assign input_id[0] = rob_id_0;
  assign input_id[1] = rob_id_1;

  for (genvar k = 0; k < LANES; k++) begin : gen_input
    assign input_select[k] = {ENTRIES{rob_valid[k]}} & decode(input_id[k]);
    assign input_live[k] = |(input_select[k] & live);
  end

  assign retire_free = input_select[0] | input_select[1];

  // verification lanes seen by the forwarding
  logic [ID_W-1:0]    verify_stage1_id [LANES];
  logic [ID_W-1:0]    verify_write_id [LANES];
  logic [VALUE_W-1:0] verify_write_value [LANES];
  logic               verify_write_mismatch [LANES];
  logic [DIFF_W-1:0]  verify_write_diff [LANES];

  assign verify_stage1_id[0] = verify_stage1_id_0;
  assign verify_stage1_id[1] = verify_stage1_id_1;
  assign verify_write_id[0] = verify_write_id_0;
  assign verify_write_id[1] = verify_write_id_1;
  assign verify_write_value[0] = verify_write_value_0;
  assign verify_write_value[1] = verify_write_value_1;
  assign verify_write_mismatch[0] = verify_write_mismatch_0;
  assign verify_write_mismatch[1] = verify_write_mismatch_1;
  assign verify_write_diff[0] = verify_write_diff_0;
  assign verify_write_diff[1] = verify_write_diff_1;

  // buffer read ports
  logic [VALUE_W-1:0] read_value [LANES];
  snapshot_t          read_snap [LANES];
  logic               read_resulted [LANES];
  logic               read_mismatch [LANES];
  logic [DIFF_W-1:0]  read_diff [LANES];
  logic [ENTRIES-1:0] stage1_select [LANES];

  assign read_value[0] = read_value_0;
  assign read_value[1] = read_value_1;
  assign read_snap[0] = read_snap_0;
  assign read_snap[1] = read_snap_1;
  assign read_resulted[0] = read_resulted_0;
  assign read_resulted[1] = read_resulted_1;
  assign read_mismatch[0] = read_mismatch_0;
  assign read_mismatch[1] = read_mismatch_1;
  assign read_diff[0] = read_diff_0;
  assign read_diff[1] = read_diff_1;
  assign read_select_0 = stage1_select[0];
  assign read_select_1 = stage1_select[1];

  // accuracy ports
  logic [ACC_COUNT_W-1:0] acc_count [LANES];
  logic [ACC_INDEX_W-1:0] acc_index [LANES];

  assign acc_count[0] = acc_update_count_0;
  assign acc_count[1] = acc_update_count_1;
  assign acc_update_index_0 = acc_index[0];
  assign acc_update_index_1 = acc_index[1];

  // request ports
  table_write_t provider_value_write [LANES];
  table_write_t provider_tag_write [LANES];
  table_write_t alloc_value_write [LANES];
  table_write_t alloc_tag_write [LANES];
  table_write_t blacklist_write [LANES];

  assign provider_value_write_0 = provider_value_write[0];
  assign provider_value_write_1 = provider_value_write[1];
  assign provider_tag_write_0 = provider_tag_write[0];
  assign provider_tag_write_1 = provider_tag_write[1];
  assign alloc_value_write_0 = alloc_value_write[0];
  assign alloc_value_write_1 = alloc_value_write[1];
  assign alloc_tag_write_0 = alloc_tag_write[0];
  assign alloc_tag_write_1 = alloc_tag_write[1];
  assign blacklist_write_0 = blacklist_write[0];
  assign blacklist_write_1 = blacklist_write[1];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic [CLASS_W-1:0] level;

    assign level = (k == 0) ? rob_level_0 : rob_level_1;

    // stage 1 registers
    logic               stage1_valid;
    logic [ID_W-1:0]    stage1_id;
    logic [CLASS_W-1:0] stage1_level;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        stage1_valid <= 1'b0;
        stage1_select[k] <= '0;
      end else begin
        stage1_valid <= input_live[k];
        stage1_select[k] <= input_select[k];
      end
    end

    always_ff @(posedge clk) begin
      stage1_id <= input_id[k];
      stage1_level <= level;
    end

    // Results one edge older than the retire are in the verification write
    // registers during update cycle 1, and results of the same edge reach them
    // in update cycle 2. Lane 1 of verification is the later result.
    logic [1:0]         read_forward;
    logic [1:0]         stage2_forward_next;

    assign read_forward[1] = verify_write_valid[1] & (stage1_id == verify_write_id[1]);
    assign read_forward[0] = verify_write_valid[0] & (stage1_id == verify_write_id[0]) & !read_forward[1];
    assign stage2_forward_next[1] = verify_stage1_valid[1] & (stage1_id == verify_stage1_id[1]);
    assign stage2_forward_next[0] = verify_stage1_valid[0] & (stage1_id == verify_stage1_id[0]) & !stage2_forward_next[1];

    // read, forward and mark
    logic [VALUE_W-1:0] read_value_forwarded;
    logic               read_resulted_forwarded;
    logic               read_mismatch_forwarded;
    logic [DIFF_W-1:0]  read_diff_forwarded;
    conf_clear_t        read_provider;
    logic               read_marked;

    always_comb begin
      if (read_forward[1]) begin
        read_value_forwarded = verify_write_value[1];
        read_mismatch_forwarded = verify_write_mismatch[1];
        read_diff_forwarded = verify_write_diff[1];
        read_resulted_forwarded = 1'b1;
      end else if (read_forward[0]) begin
        read_value_forwarded = verify_write_value[0];
        read_mismatch_forwarded = verify_write_mismatch[0];
        read_diff_forwarded = verify_write_diff[0];
        read_resulted_forwarded = 1'b1;
      end else begin
        read_value_forwarded = read_value[k];
        read_mismatch_forwarded = read_mismatch[k];
        read_diff_forwarded = read_diff[k];
        read_resulted_forwarded = read_resulted[k];
      end
    end

    assign read_provider = '{read_snap[k].hit, read_snap[k].bank, read_snap[k].comp, read_snap[k].index};
    assign read_marked = read_snap[k].marked | cleared(read_provider, clear_write_0) | cleared(read_provider, clear_write_1);

    // stage 2 registers
    logic               stage2_valid;
    logic [CLASS_W-1:0] stage2_level;
    logic [VALUE_W-1:0] stage2_value;
    // the used bit is carried along with the rest but training ignores it
    /* verilator lint_off UNUSEDSIGNAL */
    snapshot_t          stage2_snap;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               stage2_resulted;
    logic               stage2_mismatch;
    logic [DIFF_W-1:0]  stage2_diff;
    logic [1:0]         stage2_forward;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        stage2_valid <= 1'b0;
        stage2_forward <= 2'b00;
      end else begin
        stage2_valid <= stage1_valid;
        stage2_forward <= stage2_forward_next;
      end
    end

    always_ff @(posedge clk) begin
      stage2_level <= stage1_level;
      stage2_value <= read_value_forwarded;
      stage2_snap <= read_snap[k];
      stage2_snap.marked <= read_marked;
      stage2_resulted <= read_resulted_forwarded;
      stage2_mismatch <= read_mismatch_forwarded;
      stage2_diff <= read_diff_forwarded;
    end

    // second forward, for a result accepted at the same edge as the retire
    logic [VALUE_W-1:0] value;
    logic               resulted;
    logic               mismatch;
    logic [DIFF_W-1:0]  diff;
    conf_clear_t        provider;
    logic               marked;

    always_comb begin
      if (stage2_forward[1]) begin
        value = verify_write_value[1];
        mismatch = verify_write_mismatch[1];
        diff = verify_write_diff[1];
        resulted = 1'b1;
      end else if (stage2_forward[0]) begin
        value = verify_write_value[0];
        mismatch = verify_write_mismatch[0];
        diff = verify_write_diff[0];
        resulted = 1'b1;
      end else begin
        value = stage2_value;
        mismatch = stage2_mismatch;
        diff = stage2_diff;
        resulted = stage2_resulted;
      end
    end

    assign provider = '{stage2_snap.hit, stage2_snap.bank, stage2_snap.comp, stage2_snap.index};
    assign marked = stage2_snap.marked | cleared(provider, clear_write_0) | cleared(provider, clear_write_1);

    // A retire without a result never reaches this point in normal traffic.
    // It frees its entry but trains nothing, because its entry holds no actual value.
    logic train;
    logic train_provider;
    logic train_alloc;

    assign train = stage2_valid & resulted;
    assign train_provider = train & stage2_snap.hit;
    assign train_alloc = train & (mismatch | !stage2_snap.hit) & stage2_snap.alloc_valid;

    // new stride on 26 bits
    logic [STRIDE_W+1:0] stride_sum;
    logic                stride_fits;
    logic [STRIDE_W-1:0] stride;

    assign stride_sum = {{2{stage2_snap.stride[STRIDE_W-1]}}, stage2_snap.stride} + {diff[DIFF_W-1], diff};
    assign stride_fits = (stride_sum[STRIDE_W+1:STRIDE_W-1] == 3'b000) | (stride_sum[STRIDE_W+1:STRIDE_W-1] == 3'b111);
    assign stride = stride_fits ? stride_sum[STRIDE_W-1:0] : '0;

    // forward probability
    // Both outcomes are found beside the stride sum, which then only selects one.
    logic                below;
    logic [7:0]          zero_limit;
    logic [7:0]          stride_limit;
    logic                promote;
    logic                wrong;
    logic [CONF_W-1:0]   conf;
    logic [USEFUL_W-1:0] useful;

    assign below = acc_count[k] < accuracy_threshold;
    assign zero_limit = below ? prob_zero[8 * stage2_level +: 8] >> 2 : prob_zero[8 * stage2_level +: 8];
    assign stride_limit = below ? prob_stride[8 * stage2_level +: 8] >> 2 : prob_stride[8 * stage2_level +: 8];
    assign promote = (stride != '0) ? random[8 * k +: 8] <= stride_limit : random[8 * k +: 8] <= zero_limit;
    assign wrong = mismatch | marked;

    always_comb begin
      if (wrong | !stride_fits) begin
        conf = '0;
      end else if (promote && stage2_snap.conf != '1) begin
        conf = stage2_snap.conf + 1'b1;
      end else begin
        conf = stage2_snap.conf;
      end

      if (wrong) begin
        useful = useful_down(stage2_snap.useful);
      end else if (stage2_snap.useful == '1) begin
        useful = stage2_snap.useful;
      end else begin
        useful = stage2_snap.useful + 1'b1;
      end
    end

    // accuracy counter
    assign acc_update_valid[k] = train_provider;
    assign acc_index[k] = stage2_snap.acc_index;
    assign acc_update_mismatch[k] = mismatch;

    // blacklist entry
    logic                  blacklist_valid;
    logic [BL_COUNT_W-1:0] blacklist_count;

    always_comb begin
      blacklist_valid = train_provider & (stage2_snap.bl_hit | mismatch);
      if (!stage2_snap.bl_hit) begin
        blacklist_count = 4'd4;
      end else if (!mismatch) begin
        blacklist_count = (stage2_snap.bl_count == '0) ? '0 : stage2_snap.bl_count - 1'b1;
      end else if (stage2_snap.bl_count >= 4'd12) begin
        blacklist_count = '1;
      end else begin
        blacklist_count = stage2_snap.bl_count + 4'd4;
      end
    end

    // stage 3 registers
    logic                  stage3_provider;
    logic                  stage3_alloc;
    logic                  stage3_decay;
    logic                  stage3_blacklist;
    logic                  stage3_bank;
    logic [2:0]            stage3_comp;
    logic [INDEX_W-1:0]    stage3_index;
    logic [VALUE_W-1:0]    stage3_value;
    logic [CONF_W-1:0]     stage3_conf;
    logic [USEFUL_W-1:0]   stage3_useful;
    logic [USEFUL_W-1:0]   stage3_useful_marked;
    logic [STRIDE_W-1:0]   stage3_stride;
    logic [2:0]            stage3_alloc_comp;
    logic [INDEX_W-1:0]    stage3_alloc_index;
    logic [TAG_W-1:0]      stage3_alloc_tag;
    logic [USEFUL_W-1:0]   stage3_alloc_useful;
    logic [STRIDE_W-1:0]   stage3_alloc_stride;
    logic                  stage3_bl_way;
    logic [BL_INDEX_W-1:0] stage3_bl_index;
    bl_entry_t             stage3_bl_entry;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        stage3_provider <= 1'b0;
        stage3_alloc <= 1'b0;
        stage3_blacklist <= 1'b0;
      end else begin
        stage3_provider <= train_provider;
        stage3_alloc <= train_alloc;
        stage3_blacklist <= blacklist_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage3_decay <= stage2_snap.alloc_decay;
      stage3_bank <= stage2_snap.bank;
      stage3_comp <= stage2_snap.comp;
      stage3_index <= stage2_snap.index;
      stage3_value <= value;
      stage3_conf <= conf;
      stage3_useful <= useful;
      stage3_useful_marked <= useful_down(stage2_snap.useful);
      stage3_stride <= stride;
      stage3_alloc_comp <= stage2_snap.alloc_comp;
      stage3_alloc_index <= stage2_snap.alloc_index;
      stage3_alloc_tag <= stage2_snap.alloc_tag;
      stage3_alloc_useful <= useful_down(stage2_snap.alloc_useful);
      stage3_alloc_stride <= stage2_snap.hit ? stride : '0;
      stage3_bl_way <= stage2_snap.bl_way;
      stage3_bl_index <= stage2_snap.bl_index;
      stage3_bl_entry <= '{1'b1, stage2_snap.bl_tag, blacklist_count};
    end

    // late mark, for a clear written while this update waits for the scheduler
    conf_clear_t stage3_provider_word;
    logic        late_mark;
    tag_word_t   provider_word;
    tag_word_t   alloc_word;

    assign stage3_provider_word = '{1'b1, stage3_bank, stage3_comp, stage3_index};
    assign late_mark = cleared(stage3_provider_word, clear_write_0) | cleared(stage3_provider_word, clear_write_1);

    always_comb begin
      provider_word = '0;
      provider_word.conf = late_mark ? '0 : stage3_conf;
      provider_word.useful = late_mark ? stage3_useful_marked : stage3_useful;
      provider_word.stride = stage3_stride;

      alloc_word = '0;
      if (stage3_decay) begin
        alloc_word.useful = stage3_alloc_useful;
      end else begin
        alloc_word.valid = 1'b1;
        alloc_word.tag = stage3_alloc_tag;
        alloc_word.stride = stage3_alloc_stride;
      end
    end

    // requests
    assign provider_value_write[k] = '{stage3_provider, stage3_bank, stage3_comp, stage3_index, stage3_value, '1};
    assign provider_tag_write[k] = '{stage3_provider, stage3_bank, stage3_comp, stage3_index, provider_word, FIELD_MASK};
    assign alloc_value_write[k] = '{stage3_alloc & !stage3_decay, stage3_bank, stage3_alloc_comp, stage3_alloc_index, stage3_value, '1};
    assign alloc_tag_write[k] = '{stage3_alloc, stage3_bank, stage3_alloc_comp, stage3_alloc_index, alloc_word, stage3_decay ? USEFUL_MASK : '1};
    assign blacklist_write[k] = '{stage3_blacklist,
                                  1'b0,
                                  {2'b00, stage3_bl_way},
                                  {1'b0, stage3_bl_index[BL_INDEX_W-1:1]},
                                  {stage3_bl_entry, stage3_bl_entry},
                                  stage3_bl_index[0] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF};
  end

endmodule
