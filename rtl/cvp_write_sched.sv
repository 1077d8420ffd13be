module cvp_write_sched
  import cvp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          tables_busy,

  // confidence clears
  input  conf_clear_t   clear_request_0,
  input  conf_clear_t   clear_request_1,

  // trainer requests
  input  table_write_t  provider_value_write_0,
  input  table_write_t  provider_value_write_1,
  input  table_write_t  provider_tag_write_0,
  input  table_write_t  provider_tag_write_1,
  input  table_write_t  alloc_value_write_0,
  input  table_write_t  alloc_value_write_1,
  input  table_write_t  alloc_tag_write_0,
  input  table_write_t  alloc_tag_write_1,
  input  table_write_t  blacklist_write_0,
  input  table_write_t  blacklist_write_1,

  // macro write ports
  output ram_write_t    table_write [24],
  output ram_write_t    bl_write [4],

  // clears for marking
  output conf_clear_t   clear_write_0,
  output conf_clear_t   clear_write_1,
  output conf_clear_t   clear_done_0,
  output conf_clear_t   clear_done_1,

  output logic [15:0]   dropped_writes
);

  localparam int TABLE_MACROS = 2 * BANKS * COMPONENTS;
  localparam int VALUE_BASE = 0;
  localparam int TAG_BASE = BANKS * COMPONENTS;
  localparam int BL_COPIES = 2;

  // requests in priority order, first wins
  localparam int TAG_REQUESTS = 6;
  localparam int VALUE_REQUESTS = 4;
  localparam int BL_REQUESTS = 2;

  table_write_t tag_request [TAG_REQUESTS];
  table_write_t value_request [VALUE_REQUESTS];
  table_write_t bl_request [BL_REQUESTS];

  assign tag_request[0] = '{clear_request_0.valid, clear_request_0.bank, clear_request_0.comp, clear_request_0.index, '0, CONF_MASK};
  assign tag_request[1] = '{clear_request_1.valid, clear_request_1.bank, clear_request_1.comp, clear_request_1.index, '0, CONF_MASK};
  assign tag_request[2] = provider_tag_write_1;
  assign tag_request[3] = provider_tag_write_0;
  assign tag_request[4] = alloc_tag_write_1;
  assign tag_request[5] = alloc_tag_write_0;

  assign value_request[0] = provider_value_write_1;
  assign value_request[1] = provider_value_write_0;
  assign value_request[2] = alloc_value_write_1;
  assign value_request[3] = alloc_value_write_0;

  assign bl_request[0] = blacklist_write_1;
  assign bl_request[1] = blacklist_write_0;

  // target macro of each request, one-hot over the bank and component
  localparam int GROUP = BANKS * COMPONENTS;

  logic [GROUP-1:0]   tag_target [TAG_REQUESTS];
  logic [GROUP-1:0]   value_target [VALUE_REQUESTS];
  logic [BL_WAYS-1:0] bl_target [BL_REQUESTS];

  function automatic logic [GROUP-1:0] target(input logic valid, input logic bank, input logic [2:0] comp);
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        target[COMPONENTS * b + c] = valid & (bank == 1'(b)) & (comp == 3'(c + 1));
      end
    end
  endfunction

  for (genvar j = 0; j < TAG_REQUESTS; j++) begin : gen_tag_target
    assign tag_target[j] = target(tag_request[j].valid & !tables_busy, tag_request[j].bank, tag_request[j].comp);
  end

  for (genvar j = 0; j < VALUE_REQUESTS; j++) begin : gen_value_target
    assign value_target[j] = target(value_request[j].valid & !tables_busy, value_request[j].bank, value_request[j].comp);
  end

  for (genvar j = 0; j < BL_REQUESTS; j++) begin : gen_bl_target
    assign bl_target[j] = {BL_WAYS{bl_request[j].valid & !tables_busy}} & {bl_request[j].comp[0], !bl_request[j].comp[0]};
  end

  // first request of each macro
  logic [TAG_REQUESTS-1:0]   tag_select [GROUP];
  logic [VALUE_REQUESTS-1:0] value_select [GROUP];
  logic [BL_REQUESTS-1:0]    bl_select [BL_WAYS];
  logic [TAG_REQUESTS-1:0]   tag_drop;
  logic [VALUE_REQUESTS-1:0] value_drop;
  logic [BL_REQUESTS-1:0]    bl_drop;

  always_comb begin
    tag_drop = '0;
    value_drop = '0;
    bl_drop = '0;

    for (int m = 0; m < GROUP; m++) begin
      logic taken;
      taken = 1'b0;
      for (int j = 0; j < TAG_REQUESTS; j++) begin
        tag_select[m][j] = tag_target[j][m] & !taken;
        tag_drop[j] = tag_drop[j] | (tag_target[j][m] & taken);
        taken = taken | tag_target[j][m];
      end

      taken = 1'b0;
      for (int j = 0; j < VALUE_REQUESTS; j++) begin
        value_select[m][j] = value_target[j][m] & !taken;
        value_drop[j] = value_drop[j] | (value_target[j][m] & taken);
        taken = taken | value_target[j][m];
      end
    end

    for (int w = 0; w < BL_WAYS; w++) begin
      logic taken;
      taken = 1'b0;
      for (int j = 0; j < BL_REQUESTS; j++) begin
        bl_select[w][j] = bl_target[j][w] & !taken;
        bl_drop[j] = bl_drop[j] | (bl_target[j][w] & taken);
        taken = taken | bl_target[j][w];
      end
    end

    // Two clears of one word are written once and count as one request.
    if (tag_request[1].index == tag_request[0].index) begin
      tag_drop[1] = 1'b0;
    end
  end

  // per macro data
  ram_write_t table_next [TABLE_MACROS];
  ram_write_t bl_next [BL_WAYS];

  function automatic ram_write_t port(input logic [INDEX_W-1:0] index, input logic [63:0] data, input logic [63:0] mask);
    port = '{1'b1, index, data, mask};
  endfunction

  always_comb begin
    for (int m = 0; m < GROUP; m++) begin
      table_next[VALUE_BASE + m] = '0;
      table_next[TAG_BASE + m] = '0;
      for (int j = 0; j < VALUE_REQUESTS; j++) begin
        if (value_select[m][j]) begin
          table_next[VALUE_BASE + m] = table_next[VALUE_BASE + m] | port(value_request[j].index, value_request[j].data, value_request[j].mask);
        end
      end
      for (int j = 0; j < TAG_REQUESTS; j++) begin
        if (tag_select[m][j]) begin
          table_next[TAG_BASE + m] = table_next[TAG_BASE + m] | port(tag_request[j].index, tag_request[j].data, tag_request[j].mask);
        end
      end
    end

    for (int w = 0; w < BL_WAYS; w++) begin
      bl_next[w] = '0;
      for (int j = 0; j < BL_REQUESTS; j++) begin
        if (bl_select[w][j]) begin
          bl_next[w] = bl_next[w] | port(bl_request[j].index, bl_request[j].data, bl_request[j].mask);
        end
      end
    end
  end

  // write registers
  // Value macros always take whole words, a tag macro takes whole fields and a
  // blacklist word carries its entry in both halves, so only the bits that can
  // differ are held: one mask bit for each tag field and each blacklist half.
  localparam int TAG_FIELDS = 4;

  logic                    value_en [GROUP];
  logic [INDEX_W-1:0]      value_addr [GROUP];
  logic [63:0]             value_data [GROUP];
  logic                    tag_en [GROUP];
  logic [INDEX_W-1:0]      tag_addr [GROUP];
  logic [63:0]             tag_data [GROUP];
  logic [TAG_FIELDS-1:0]   tag_mask [GROUP];
  logic                    bl_en [BL_WAYS];
  logic [INDEX_W-2:0]      bl_addr [BL_WAYS];
  logic [31:0]             bl_entry [BL_WAYS];
  logic [1:0]              bl_half [BL_WAYS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < GROUP; m++) begin
      if (!rst_sync_n) begin
        value_en[m] <= 1'b0;
        tag_en[m] <= 1'b0;
      end else begin
        value_en[m] <= table_next[VALUE_BASE + m].en;
        tag_en[m] <= table_next[TAG_BASE + m].en;
      end
      value_addr[m] <= table_next[VALUE_BASE + m].addr;
      value_data[m] <= table_next[VALUE_BASE + m].data;
      tag_addr[m] <= table_next[TAG_BASE + m].addr;
      tag_data[m] <= table_next[TAG_BASE + m].data;
      tag_mask[m] <= {table_next[TAG_BASE + m].mask[63], table_next[TAG_BASE + m].mask[26], table_next[TAG_BASE + m].mask[24], table_next[TAG_BASE + m].mask[0]};
    end

    for (int w = 0; w < BL_WAYS; w++) begin
      if (!rst_sync_n) begin
        bl_en[w] <= 1'b0;
      end else begin
        bl_en[w] <= bl_next[w].en;
      end
      bl_addr[w] <= bl_next[w].addr[INDEX_W-2:0];
      bl_entry[w] <= bl_next[w].data[31:0];
      bl_half[w] <= {bl_next[w].mask[32], bl_next[w].mask[0]};
    end
  end

  for (genvar m = 0; m < GROUP; m++) begin : gen_table_port
    assign table_write[VALUE_BASE + m] = '{value_en[m], value_addr[m], value_data[m], '1};
    assign table_write[TAG_BASE + m] = '{tag_en[m],
                                         tag_addr[m],
                                         tag_data[m],
                                         {{35{tag_mask[m][3]}}, {3{tag_mask[m][2]}}, {2{tag_mask[m][1]}}, {24{tag_mask[m][0]}}}};
  end

  // both copies of a way take the same write
  for (genvar w = 0; w < BL_WAYS; w++) begin : gen_bl_port
    for (genvar k = 0; k < BL_COPIES; k++) begin : gen_copy
      assign bl_write[BL_COPIES * w + k] = '{bl_en[w], {1'b0, bl_addr[w]}, {bl_entry[w], bl_entry[w]}, {{32{bl_half[w][1]}}, {32{bl_half[w][0]}}}};
    end
  end

  // clears being written, and one cycle later for the lookup side
  logic clear_written_1;

  always_comb begin
    clear_written_1 = 1'b0;
    for (int m = 0; m < GROUP; m++) begin
      clear_written_1 = clear_written_1 | tag_select[m][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_write_0 <= '0;
      clear_write_1 <= '0;
      clear_done_0 <= '0;
      clear_done_1 <= '0;
    end else begin
      clear_write_0 <= '{|tag_target[0], clear_request_0.bank, clear_request_0.comp, clear_request_0.index};
      clear_write_1 <= '{clear_written_1, clear_request_1.bank, clear_request_1.comp, clear_request_1.index};
      clear_done_0 <= clear_write_0;
      clear_done_1 <= clear_write_1;
    end
  end

  // dropped requests, counted one cycle behind
  logic [3:0] drop_step;
  logic [3:0] drop_count;
  logic [16:0] dropped_sum;

  always_comb begin
    drop_count = '0;
    for (int j = 0; j < TAG_REQUESTS; j++) begin
      drop_count = drop_count + 4'(tag_drop[j]);
    end
    for (int j = 0; j < VALUE_REQUESTS; j++) begin
      drop_count = drop_count + 4'(value_drop[j]);
    end
    for (int j = 0; j < BL_REQUESTS; j++) begin
      drop_count = drop_count + 4'(bl_drop[j]);
    end
  end

  assign dropped_sum = {1'b0, dropped_writes} + {13'd0, drop_step};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drop_step <= '0;
      dropped_writes <= '0;
    end else begin
      drop_step <= drop_count;
      dropped_writes <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

endmodule
