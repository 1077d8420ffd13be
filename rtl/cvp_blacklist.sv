module cvp_blacklist
  import cvp_pkg::*;
(
  input  logic                                          clk,

  // lookup cycle 1, per bank
  input  logic [BANKS-1:0]                              read_valid,
  input  logic [BANKS-1:0][BL_WAYS-1:0][BL_INDEX_W-1:0] read_index,
  input  logic [BANKS-1:0][BL_TAG_W-1:0]                read_tag,

  // lookup cycle 2, per bank
  output logic [BANKS-1:0]                              bl_hit,
  output logic [BANKS-1:0]                              bl_way,
  output logic [BANKS-1:0][BL_INDEX_W-1:0]              bl_index,
  output logic [BANKS-1:0][BL_TAG_W-1:0]                bl_tag,
  output logic [BANKS-1:0][BL_COUNT_W-1:0]              bl_count,

  // macro write ports, way w copy k at 2w+k
  input  ram_write_t                                    bl_write [BL_WAYS*BANKS],
  input  bist_ctrl_t                                    bist,
  output logic [BL_WAYS*BANKS-1:0]                      bist_fail
);

  // bank b reads copy b of both ways
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BL_WAYS-1:0][BL_INDEX_W-1:0] index;
    logic [BL_TAG_W-1:0]                tag;
    bl_entry_t [BL_WAYS-1:0]            entry;
    logic [BL_WAYS-1:0]                 way_hit;
    logic                               victim;

    always_ff @(posedge clk) begin
      index <= read_index[b];
      tag <= read_tag[b];
    end

    for (genvar w = 0; w < BL_WAYS; w++) begin : g_way
      logic [63:0] word;

      cvp_ram_64x64 #(
        .MACRO_NUMBER(24 + 2 * w + b)
      ) ram (
        .clk      (clk),
        .read_en  (read_valid[b]),
        .read_addr(read_index[b][w][BL_INDEX_W-1:1]),
        .read_data(word),
        .write    (bl_write[2 * w + b]),
        .bist     (bist),
        .bist_fail(bist_fail[2 * w + b])
      );

      assign entry[w] = index[w][0] ? word[63:32] : word[31:0];
      assign way_hit[w] = entry[w].valid & (entry[w].tag == tag);
    end

    // victim: hitting way, else the first invalid way, else the smaller counter
    always_comb begin
      if (way_hit[0]) begin
        victim = 1'b0;
      end else if (way_hit[1]) begin
        victim = 1'b1;
      end else if (!entry[0].valid) begin
        victim = 1'b0;
      end else if (!entry[1].valid) begin
        victim = 1'b1;
      end else begin
        victim = entry[1].count < entry[0].count;
      end
    end

    assign bl_hit[b] = |way_hit;
    assign bl_way[b] = victim;
    assign bl_index[b] = index[victim];
    assign bl_tag[b] = tag;
    assign bl_count[b] = entry[victim].count;
  end

endmodule
