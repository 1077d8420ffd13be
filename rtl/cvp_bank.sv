module cvp_bank
  import cvp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_sync_n,

  // lookup cycle 1
  input  logic                                  issue_valid,
  input  logic                                  issue_younger,
  input  logic                                  issue_tracked,
  input  logic [ID_W-1:0]                       issue_id,
  input  logic [COMPONENTS-1:0][INDEX_W-1:0]    issue_index,
  input  logic [COMPONENTS-1:0][TAG_W-1:0]      issue_tag,
  input  logic [ACC_INDEX_W-1:0]                issue_acc_index,

  // lookup cycle 2
  output logic [ACC_INDEX_W-1:0]                acc_index,
  input  logic [ACC_COUNT_W-1:0]                acc_count,
  input  logic                                  bl_hit,
  input  logic                                  bl_way,
  input  logic [BL_INDEX_W-1:0]                 bl_index,
  input  logic [BL_TAG_W-1:0]                   bl_tag,
  input  logic [BL_COUNT_W-1:0]                 bl_count,

  // flush and confidence clears
  input  logic                                  flush_cancel,
  input  conf_clear_t                           clear_done_0,
  input  conf_clear_t                           clear_done_1,

  // lookup cycle 3, registered at edge 2
  output logic                                  result_valid,
  output logic                                  result_younger,
  output logic                                  result_tracked,
  output logic [ID_W-1:0]                       result_id,
  output logic [VALUE_W-1:0]                    result_value,
  output snapshot_t                             result_snap,
  output logic [ACC_COUNT_W-1:0]                result_acc_count,

  // macro write ports, all 24 table macros by number
  input  ram_write_t                            table_write [2*BANKS*COMPONENTS],
  input  bist_ctrl_t                            bist,
  output logic [COMPONENTS-1:0]                 value_bist_fail,
  output logic [COMPONENTS-1:0]                 tag_bist_fail
);

  // cycle 2 registers
  logic                                 valid;
  logic                                 younger;
  logic                                 tracked;
  logic [ID_W-1:0]                      id;
  logic [COMPONENTS-1:0][INDEX_W-1:0]   index;
  logic [COMPONENTS-1:0][TAG_W-1:0]     tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 1'b0;
      tracked <= 1'b0;
    end else begin
      valid <= issue_valid;
      tracked <= issue_valid & issue_tracked;
    end
  end

  always_ff @(posedge clk) begin
    younger <= issue_younger;
    id <= issue_id;
    index <= issue_index;
    tag <= issue_tag;
    acc_index <= issue_acc_index;
  end

  // value and tag macros, component c at array index c-1
  logic [COMPONENTS-1:0][VALUE_W-1:0] value_word;
  tag_word_t [COMPONENTS-1:0]         tag_word;

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    localparam int VALUE_MACRO = COMPONENTS * BANK + c;
    localparam int TAG_MACRO = BANKS * COMPONENTS + COMPONENTS * BANK + c;

    cvp_ram_128x64 #(
      .MACRO_NUMBER(VALUE_MACRO)
    ) value_ram (
      .clk      (clk),
      .read_en  (issue_valid),
      .read_addr(issue_index[c]),
      .read_data(value_word[c]),
      .write    (table_write[VALUE_MACRO]),
      .bist     (bist),
      .bist_fail(value_bist_fail[c])
    );

    cvp_ram_128x64 #(
      .MACRO_NUMBER(TAG_MACRO)
    ) tag_ram (
      .clk      (clk),
      .read_en  (issue_valid),
      .read_addr(issue_index[c]),
      .read_data(tag_word[c]),
      .write    (table_write[TAG_MACRO]),
      .bist     (bist),
      .bist_fail(tag_bist_fail[c])
    );
  end

  // tag compare
  logic [COMPONENTS-1:0] hit;
  logic [COMPONENTS-1:0] useless;
  logic [COMPONENTS-1:0] above;
  logic [COMPONENTS-1:0] provider;
  logic [COMPONENTS-1:0] candidate;
  logic [COMPONENTS-1:0] first_candidate;
  logic [COMPONENTS-1:0] first_above;
  logic [COMPONENTS-1:0] target;
  logic [COMPONENTS-1:0] clear_match;

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_select
    logic clear_match_0;
    logic clear_match_1;

    assign hit[c] = tag_word[c].valid & (tag_word[c].tag == tag[c]);
    assign useless[c] = tag_word[c].useful == '0;

    // above the provider: no hit in this or any longer component
    assign above[c] = ~|hit[COMPONENTS-1:c];

    if (c == COMPONENTS - 1) begin : g_longest
      assign provider[c] = hit[c];
    end else begin : g_shorter
      assign provider[c] = hit[c] & ~|hit[COMPONENTS-1:c+1];
    end

    assign candidate[c] = above[c] & useless[c];

    if (c == 0) begin : g_first
      assign first_candidate[c] = candidate[c];
      assign first_above[c] = above[c];
    end else begin : g_later
      assign first_candidate[c] = candidate[c] & ~|candidate[c-1:0];
      assign first_above[c] = above[c] & !above[c-1];
    end

    // confidence clears of this component and index
    assign clear_match_0 = clear_done_0.valid & (clear_done_0.bank == 1'(BANK)) & (clear_done_0.comp == 3'(c + 1)) & (clear_done_0.index == index[c]);
    assign clear_match_1 = clear_done_1.valid & (clear_done_1.bank == 1'(BANK)) & (clear_done_1.comp == 3'(c + 1)) & (clear_done_1.index == index[c]);
    assign clear_match[c] = clear_match_0 | clear_match_1;
  end

  // allocation target: lowest useless component above the provider, else decay the next one up
  assign target = (|candidate) ? first_candidate : first_above;

  // provider and target fields, one-hot and-or selects
  snapshot_t          snap;
  logic [VALUE_W-1:0] value;

  always_comb begin
    snap = '0;
    value = '0;
    snap.bank = 1'(BANK);
    snap.hit = |hit;
    for (int c = 0; c < COMPONENTS; c++) begin
      if (provider[c]) begin
        value = value | value_word[c];
        snap.comp = snap.comp | 3'(c + 1);
        snap.index = snap.index | index[c];
        snap.stride = snap.stride | tag_word[c].stride;
        snap.conf = snap.conf | tag_word[c].conf;
        snap.useful = snap.useful | tag_word[c].useful;
      end
      if (target[c]) begin
        snap.alloc_comp = snap.alloc_comp | 3'(c + 1);
        snap.alloc_index = snap.alloc_index | index[c];
        snap.alloc_tag = snap.alloc_tag | tag[c];
        snap.alloc_useful = snap.alloc_useful | tag_word[c].useful;
      end
    end
    snap.alloc_valid = !hit[COMPONENTS-1];
    snap.alloc_decay = ~|candidate & !hit[COMPONENTS-1];
    snap.bl_hit = bl_hit;
    snap.bl_way = bl_way;
    snap.bl_index = bl_index;
    snap.bl_tag = bl_tag;
    snap.bl_count = bl_count;
    snap.acc_index = acc_index;
    snap.marked = |(provider & clear_match);
  end

  // cycle 3 registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid <= 1'b0;
      result_tracked <= 1'b0;
    end else begin
      result_valid <= valid;
      result_tracked <= tracked & !flush_cancel;
    end
  end

  always_ff @(posedge clk) begin
    result_younger <= younger;
    result_id <= id;
    result_value <= value;
    result_snap <= snap;
    result_acc_count <= acc_count;
  end

endmodule
