package cvp_pkg;

  // tracking buffer size, set from the first synthesis
  localparam int TRACK_ENTRIES = 48;

  // table geometry
  localparam int COMPONENTS = 6;
  localparam int BANKS = 2;
  localparam int INDEX_W = 7;
  localparam int TAG_W = 34;
  localparam int CONF_W = 3;
  localparam int USEFUL_W = 2;
  localparam int STRIDE_W = 24;
  localparam int VALUE_W = 64;
  localparam int DIFF_W = 25;
  localparam int ID_W = 7;
  localparam int CLASS_W = 2;

  // blacklist and accuracy table
  localparam int BL_WAYS = 2;
  localparam int BL_INDEX_W = 7;
  localparam int BL_TAG_W = 27;
  localparam int BL_COUNT_W = 4;
  localparam int ACC_ENTRIES = 32;
  localparam int ACC_INDEX_W = 5;
  localparam int ACC_COUNT_W = 4;

  // test
  localparam int SCAN_CHAINS = 24;
  localparam int MACROS = 28;

  // tag macro word: [63] valid, [62:29] tag, [28:26] confidence, [25:24] usefulness, [23:0] stride
  typedef struct packed {
    logic                valid;
    logic [TAG_W-1:0]    tag;
    logic [CONF_W-1:0]   conf;
    logic [USEFUL_W-1:0] useful;
    logic [STRIDE_W-1:0] stride;
  } tag_word_t;

  localparam logic [63:0] CONF_MASK = 64'h0000_0000_1C00_0000;
  localparam logic [63:0] USEFUL_MASK = 64'h0000_0000_0300_0000;

  // blacklist entry, two to a 64-bit word, index bit 0 selects the half
  typedef struct packed {
    logic                  valid;
    logic [BL_TAG_W-1:0]   tag;
    logic [BL_COUNT_W-1:0] count;
  } bl_entry_t;

  // what lookup cycle 2 read, kept in the tracking buffer for the trainer
  typedef struct packed {
    logic                   hit;
    logic [2:0]             comp;
    logic                   bank;
    logic [INDEX_W-1:0]     index;
    logic [STRIDE_W-1:0]    stride;
    logic [CONF_W-1:0]      conf;
    logic [USEFUL_W-1:0]    useful;
    logic                   alloc_valid;
    logic                   alloc_decay;
    logic [2:0]             alloc_comp;
    logic [INDEX_W-1:0]     alloc_index;
    logic [TAG_W-1:0]       alloc_tag;
    logic [USEFUL_W-1:0]    alloc_useful;
    logic                   bl_hit;
    logic                   bl_way;
    logic [BL_INDEX_W-1:0]  bl_index;
    logic [BL_TAG_W-1:0]    bl_tag;
    logic [BL_COUNT_W-1:0]  bl_count;
    logic [ACC_INDEX_W-1:0] acc_index;
    logic                   used;
    logic                   marked;
  } snapshot_t;

  // one finished lookup, handed to the tracking buffer and the response registers in lookup cycle 4
  typedef struct packed {
    logic               valid;
    logic               tracked;
    logic [ID_W-1:0]    id;
    logic [VALUE_W-1:0] value;
    snapshot_t          snap;
  } lookup_t;

  // one macro write port after the write scheduler
  typedef struct packed {
    logic               en;
    logic [INDEX_W-1:0] addr;
    logic [63:0]        data;
    logic [63:0]        mask;
  } ram_write_t;

  // a write request of the trainer or of verification, before scheduling
  typedef struct packed {
    logic               valid;
    logic               bank;
    logic [2:0]         comp;
    logic [INDEX_W-1:0] index;
    logic [63:0]        data;
    logic [63:0]        mask;
  } table_write_t;

  // a confidence clear, as written to a tag macro and broadcast for marking
  typedef struct packed {
    logic               valid;
    logic               bank;
    logic [2:0]         comp;
    logic [INDEX_W-1:0] index;
  } conf_clear_t;

  // memory BIST control, broadcast to every macro wrapper
  typedef struct packed {
    logic               active;
    logic               write;
    logic               read;
    logic [INDEX_W-1:0] addr;
    logic               data;
    logic               clear_fail;
  } bist_ctrl_t;

endpackage
