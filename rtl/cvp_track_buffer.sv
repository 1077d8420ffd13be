module cvp_track_buffer
  import cvp_pkg::*;
#(
  parameter int ENTRIES = TRACK_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  // allocation
  input  logic [1:0]          alloc_req,
  output logic [1:0]          alloc_tracked,
  output logic [ID_W-1:0]     alloc_id_0,
  output logic [ID_W-1:0]     alloc_id_1,

  // flush and retire
  input  logic                rob_flush,
  input  logic [ID_W-1:0]     rob_flush_id,
  output logic                flush_cancel,
  input  logic [ENTRIES-1:0]  retire_free,
  output logic [ENTRIES-1:0]  live,

  // lookup writes
  input  lookup_t             lookup_0,
  input  lookup_t             lookup_1,

  // verification reads
  input  logic [ENTRIES-1:0]  verify_select_0,
  input  logic [ENTRIES-1:0]  verify_select_1,
  output logic [VALUE_W-1:0]  verify_value_0,
  output logic [VALUE_W-1:0]  verify_value_1,
  output logic                verify_used_0,
  output logic                verify_used_1,
  output conf_clear_t         verify_provider_0,
  output conf_clear_t         verify_provider_1,

  // verification writes
  input  logic [ENTRIES-1:0]  verify_write_select_0,
  input  logic [ENTRIES-1:0]  verify_write_select_1,
  input  logic [VALUE_W-1:0]  verify_write_value_0,
  input  logic [VALUE_W-1:0]  verify_write_value_1,
  input  logic                verify_write_mismatch_0,
  input  logic                verify_write_mismatch_1,
  input  logic [DIFF_W-1:0]   verify_write_diff_0,
  input  logic [DIFF_W-1:0]   verify_write_diff_1,

  // trainer reads
  input  logic [ENTRIES-1:0]  train_select_0,
  input  logic [ENTRIES-1:0]  train_select_1,
  output logic [VALUE_W-1:0]  train_value_0,
  output logic [VALUE_W-1:0]  train_value_1,
  output snapshot_t           train_snap_0,
  output snapshot_t           train_snap_1,
  output logic                train_resulted_0,
  output logic                train_resulted_1,
  output logic                train_mismatch_0,
  output logic                train_mismatch_1,
  output logic [DIFF_W-1:0]   train_diff_0,
  output logic [DIFF_W-1:0]   train_diff_1,

  // confidence clears being written
  input  conf_clear_t         clear_write_0,
  input  conf_clear_t         clear_write_1
);

  // The mark is the lowest bit of the snapshot and is kept in its own flop.
  localparam int SNAP_W = $bits(snapshot_t);

  function automatic logic [ENTRIES-1:0] decode(input logic [ID_W-1:0] id);
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = (id == ID_W'(i));
    end
  endfunction

  function automatic logic [ID_W-1:0] next_id(input logic [ID_W-1:0] id);
    if (id == ID_W'(ENTRIES - 1)) begin
      next_id = '0;
    end else begin
      next_id = id + 1'b1;
    end
  endfunction

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] select);
    rotate = {select[ENTRIES-2:0], select[ENTRIES-1]};
  endfunction

  function automatic logic cleared(input conf_clear_t provider, input conf_clear_t clear);
    cleared = provider.valid & clear.valid & (provider.bank == clear.bank) & (provider.comp == clear.comp) & (provider.index == clear.index);
  endfunction

  logic [ID_W-1:0]    tail;
  logic               flush_pending;
  logic [ID_W-1:0]    flush_id;
  logic [ENTRIES-1:0] tail_select;
  logic [ENTRIES-1:0] flush_select;
  logic [ENTRIES-1:0] flush_range;
  logic               flush_apply;
  logic               tail_free_0;
  logic               tail_free_1;
  logic               flush_free_1;
  logic [ID_W-1:0]    base_id;
  logic [ENTRIES-1:0] base_select;
  logic [ENTRIES-1:0] alloc_set;
  logic [ENTRIES-1:0] live_kept;

  // flush register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_pending <= 1'b0;
      flush_id <= '0;
    end else begin
      flush_pending <= rob_flush;
      flush_id <= rob_flush_id;
    end
  end

  // flush range, from rob_flush_id up to the youngest
  // A live flush_id equal to tail means the buffer is full, and the range is then every entry.
  assign tail_select = decode(tail);
  assign flush_select = decode(flush_id);
  assign flush_apply = flush_pending & |(flush_select & live);
  assign flush_cancel = flush_apply;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (flush_id < tail) begin
        flush_range[i] = (ID_W'(i) >= flush_id) & (ID_W'(i) < tail);
      end else begin
        flush_range[i] = (ID_W'(i) >= flush_id) | (ID_W'(i) < tail);
      end
    end
  end

  // allocation, after the flush of the same cycle
  assign tail_free_0 = !(|(tail_select & live));
  assign tail_free_1 = !(|(rotate(tail_select) & live));
  assign flush_free_1 = !(|(rotate(flush_select) & live & ~flush_range));

  assign alloc_tracked[0] = alloc_req[0] & (flush_apply | tail_free_0);
  assign alloc_tracked[1] = alloc_req[1] & alloc_tracked[0] & (flush_apply ? flush_free_1 : tail_free_1);

  assign base_id = flush_apply ? flush_id : tail;
  assign base_select = flush_apply ? flush_select : tail_select;
  assign alloc_id_0 = base_id;
  assign alloc_id_1 = next_id(base_id);

  assign alloc_set = ({ENTRIES{alloc_tracked[0]}} & base_select) | ({ENTRIES{alloc_tracked[1]}} & rotate(base_select));
  assign live_kept = live & ~retire_free & ~({ENTRIES{flush_apply}} & flush_range);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      live <= '0;
      tail <= '0;
    end else begin
      live <= live_kept | alloc_set;
      if (alloc_tracked[1]) begin
        tail <= next_id(alloc_id_1);
      end else if (alloc_tracked[0]) begin
        tail <= alloc_id_1;
      end else begin
        tail <= base_id;
      end
    end
  end

  // entry write selects
  // The valid of a lookup carries the flush cancel and comes late, so it
  // enables the clock gates alone. The data muxes take the early ID decode,
  // lane 0 first, which is right because lane 1 writes only beside a lane 0
  // write of another ID.
  logic [ENTRIES-1:0] lookup_entry_0;
  logic [ENTRIES-1:0] lookup_select_0;
  logic [ENTRIES-1:0] lookup_select_1;
  logic [ENTRIES-1:0] result_select_0;
  logic [ENTRIES-1:0] result_select_1;
  logic               lookup_mark_0;
  logic               lookup_mark_1;

  assign lookup_entry_0 = decode(lookup_0.id);
  assign lookup_select_0 = {ENTRIES{lookup_0.valid & lookup_0.tracked}} & lookup_entry_0;
  assign lookup_select_1 = {ENTRIES{lookup_1.valid & lookup_1.tracked}} & decode(lookup_1.id);

  lane_1_after_lane_0: assert property (@(posedge clk) disable iff (!rst_sync_n)
    lookup_1.valid & lookup_1.tracked |-> lookup_0.valid & lookup_0.tracked & (lookup_0.id != lookup_1.id));

  // lane 1 holds the later of two results for one ID
  assign result_select_0 = verify_write_select_0 & ~verify_write_select_1;
  assign result_select_1 = verify_write_select_1;

  conf_clear_t        lookup_provider_0;
  conf_clear_t        lookup_provider_1;

  assign lookup_provider_0 = '{lookup_0.snap.hit, lookup_0.snap.bank, lookup_0.snap.comp, lookup_0.snap.index};
  assign lookup_provider_1 = '{lookup_1.snap.hit, lookup_1.snap.bank, lookup_1.snap.comp, lookup_1.snap.index};
  assign lookup_mark_0 = lookup_0.snap.marked | cleared(lookup_provider_0, clear_write_0) | cleared(lookup_provider_0, clear_write_1);
  assign lookup_mark_1 = lookup_1.snap.marked | cleared(lookup_provider_1, clear_write_0) | cleared(lookup_provider_1, clear_write_1);

  // entries
  logic [VALUE_W-1:0] entry_value [ENTRIES];
  logic               entry_resulted [ENTRIES];
  logic               entry_mismatch [ENTRIES];
  logic [DIFF_W-1:0]  entry_diff [ENTRIES];
  snapshot_t          entry_stored [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic               value_enable;
    logic               value_clk;
    logic               snap_clk;
    logic               result_clk;
    logic [VALUE_W-1:0] value_in;
    logic [VALUE_W-1:0] value;
    logic               resulted;
    logic [SNAP_W-1:1]  snap;
    logic               marked;
    logic               mismatch;
    logic [DIFF_W-1:0]  diff;
    conf_clear_t        provider;

    // value, written by lookups and results
    assign value_enable = lookup_select_0[i] | lookup_select_1[i] | result_select_0[i] | result_select_1[i];

    cvp_clock_gate value_gate (
      .clk        (clk),
      .enable     (value_enable),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_comb begin
      if (result_select_1[i]) begin
        value_in = verify_write_value_1;
      end else if (result_select_0[i]) begin
        value_in = verify_write_value_0;
      end else if (lookup_entry_0[i]) begin
        value_in = lookup_0.value;
      end else begin
        value_in = lookup_1.value;
      end
    end

    always_ff @(posedge value_clk) begin
      value <= value_in;
    end

    // Cleared at allocation rather than at the lookup write, so that every live
    // entry has a known result flag even before its lookup has finished. A late
    // result write of the previous owner at the allocation edge loses.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        resulted <= 1'b0;
      end else if (alloc_set[i]) begin
        resulted <= 1'b0;
      end else if (result_select_0[i] | result_select_1[i]) begin
        resulted <= 1'b1;
      end
    end

    // snapshot, written by lookups
    cvp_clock_gate snap_gate (
      .clk        (clk),
      .enable     (lookup_select_0[i] | lookup_select_1[i]),
      .test_enable(scan_en),
      .gated_clk  (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      if (lookup_entry_0[i]) begin
        snap <= lookup_0.snap[SNAP_W-1:1];
      end else begin
        snap <= lookup_1.snap[SNAP_W-1:1];
      end
    end

    // mismatch and difference, written by results
    cvp_clock_gate result_gate (
      .clk        (clk),
      .enable     (verify_write_select_0[i] | verify_write_select_1[i]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (result_select_1[i]) begin
        mismatch <= verify_write_mismatch_1;
        diff <= verify_write_diff_1;
      end else begin
        mismatch <= verify_write_mismatch_0;
        diff <= verify_write_diff_0;
      end
    end

    // mark
    assign entry_stored[i] = {snap, marked};
    assign provider = '{entry_stored[i].hit, entry_stored[i].bank, entry_stored[i].comp, entry_stored[i].index};

    always_ff @(posedge clk) begin
      if (lookup_select_1[i]) begin
        marked <= lookup_mark_1;
      end else if (lookup_select_0[i]) begin
        marked <= lookup_mark_0;
      end else if (cleared(provider, clear_write_0) | cleared(provider, clear_write_1)) begin
        marked <= 1'b1;
      end
    end

    assign entry_value[i] = value;
    assign entry_resulted[i] = resulted;
    assign entry_mismatch[i] = mismatch;
    assign entry_diff[i] = diff;
  end

  // verification reads
  always_comb begin
    verify_value_0 = '0;
    verify_value_1 = '0;
    verify_used_0 = 1'b0;
    verify_used_1 = 1'b0;
    verify_provider_0 = '0;
    verify_provider_1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      verify_value_0 = verify_value_0 | ({VALUE_W{verify_select_0[i]}} & entry_value[i]);
      verify_value_1 = verify_value_1 | ({VALUE_W{verify_select_1[i]}} & entry_value[i]);
      verify_used_0 = verify_used_0 | (verify_select_0[i] & entry_stored[i].used);
      verify_used_1 = verify_used_1 | (verify_select_1[i] & entry_stored[i].used);
      verify_provider_0.valid = verify_provider_0.valid | (verify_select_0[i] & entry_stored[i].hit);
      verify_provider_1.valid = verify_provider_1.valid | (verify_select_1[i] & entry_stored[i].hit);
      verify_provider_0.bank = verify_provider_0.bank | (verify_select_0[i] & entry_stored[i].bank);
      verify_provider_1.bank = verify_provider_1.bank | (verify_select_1[i] & entry_stored[i].bank);
      verify_provider_0.comp = verify_provider_0.comp | ({3{verify_select_0[i]}} & entry_stored[i].comp);
      verify_provider_1.comp = verify_provider_1.comp | ({3{verify_select_1[i]}} & entry_stored[i].comp);
      verify_provider_0.index = verify_provider_0.index | ({INDEX_W{verify_select_0[i]}} & entry_stored[i].index);
      verify_provider_1.index = verify_provider_1.index | ({INDEX_W{verify_select_1[i]}} & entry_stored[i].index);
    end
  end

  // trainer reads
  always_comb begin
    train_value_0 = '0;
    train_value_1 = '0;
    train_snap_0 = '0;
    train_snap_1 = '0;
    train_resulted_0 = 1'b0;
    train_resulted_1 = 1'b0;
    train_mismatch_0 = 1'b0;
    train_mismatch_1 = 1'b0;
    train_diff_0 = '0;
    train_diff_1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      train_value_0 = train_value_0 | ({VALUE_W{train_select_0[i]}} & entry_value[i]);
      train_value_1 = train_value_1 | ({VALUE_W{train_select_1[i]}} & entry_value[i]);
      train_snap_0 = train_snap_0 | ({SNAP_W{train_select_0[i]}} & entry_stored[i]);
      train_snap_1 = train_snap_1 | ({SNAP_W{train_select_1[i]}} & entry_stored[i]);
      train_resulted_0 = train_resulted_0 | (train_select_0[i] & entry_resulted[i]);
      train_resulted_1 = train_resulted_1 | (train_select_1[i] & entry_resulted[i]);
      train_mismatch_0 = train_mismatch_0 | (train_select_0[i] & entry_mismatch[i]);
      train_mismatch_1 = train_mismatch_1 | (train_select_1[i] & entry_mismatch[i]);
      train_diff_0 = train_diff_0 | ({DIFF_W{train_select_0[i]}} & entry_diff[i]);
      train_diff_1 = train_diff_1 | ({DIFF_W{train_select_1[i]}} & entry_diff[i]);
    end
  end

endmodule
