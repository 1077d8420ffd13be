module cvp_predict
  import cvp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_sync_n,

  // lookup cycle 3, per bank
  input  logic [BANKS-1:0]                      bank_valid,
  input  logic [BANKS-1:0]                      bank_younger,
  input  logic [BANKS-1:0]                      bank_tracked,
  input  logic [BANKS-1:0][ID_W-1:0]            bank_id,
  input  logic [BANKS-1:0][VALUE_W-1:0]         bank_value,
  input  snapshot_t [BANKS-1:0]                 bank_snap,
  input  logic [BANKS-1:0][ACC_COUNT_W-1:0]     bank_acc_count,

  // control
  input  logic [ACC_COUNT_W-1:0]                accuracy_threshold,
  input  logic                                  predict_enable,
  input  logic                                  tables_busy,
  input  logic                                  flush_cancel,
  input  conf_clear_t                           clear_done_0,
  input  conf_clear_t                           clear_done_1,

  // lookup cycle 4, to the tracking buffer
  output lookup_t                               lookup_0,
  output lookup_t                               lookup_1,

  // responses, registered at edge 4
  output logic [1:0]                            prd_valid,
  output logic [1:0]                            prd_tracked,
  output logic [1:0]                            prd_use,
  output logic [ID_W-1:0]                       prd_id_0,
  output logic [ID_W-1:0]                       prd_id_1,
  output logic [VALUE_W-1:0]                    prd_value_0,
  output logic [VALUE_W-1:0]                    prd_value_1
);

  // a confidence clear written to this lookup's provider
  function automatic logic cleared(input logic hit, input logic bank, input logic [2:0] comp, input logic [INDEX_W-1:0] index, input conf_clear_t clear);
    return clear.valid & hit & (clear.bank == bank) & (clear.comp == comp) & (clear.index == index);
  endfunction

  // cycle 4 registers
  // the lane order and the lane control are settled at edge 3, so only the wide
  // value and snapshot muxes follow the registers in cycle 4
  logic                          swap;
  logic [1:0]                    valid;
  logic [1:0]                    tracked;
  logic [1:0]                    use_value;
  logic [1:0][ID_W-1:0]          id;
  logic [BANKS-1:0][VALUE_W-1:0] value;
  snapshot_t [BANKS-1:0]         snap;

  logic [BANKS-1:0] bank_use;
  logic             bank_swap;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic      confident;
    logic      accurate;
    logic      blacklisted;
    snapshot_t marked_snap;

    // gates, in parallel with the add
    assign confident = bank_snap[b].conf == '1;
    assign accurate = bank_acc_count[b] >= accuracy_threshold;
    assign blacklisted = bank_snap[b].bl_hit & bank_snap[b].bl_count[BL_COUNT_W-1];
    assign bank_use[b] = bank_tracked[b] & confident & accurate & !blacklisted & predict_enable & !tables_busy;

    always_comb begin
      marked_snap = bank_snap[b];
      marked_snap.marked = bank_snap[b].marked
                         | cleared(bank_snap[b].hit, bank_snap[b].bank, bank_snap[b].comp, bank_snap[b].index, clear_done_0)
                         | cleared(bank_snap[b].hit, bank_snap[b].bank, bank_snap[b].comp, bank_snap[b].index, clear_done_1);
    end

    // last value plus sign-extended stride
    always_ff @(posedge clk) begin
      value[b] <= bank_value[b] + {{(VALUE_W - STRIDE_W){bank_snap[b].stride[STRIDE_W-1]}}, bank_snap[b].stride};
      snap[b] <= marked_snap;
    end
  end

  // lane order: the older load goes to lane 0, a load alone always does
  assign bank_swap = bank_valid[1] & (!bank_valid[0] | (bank_younger[0] & !bank_younger[1]));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      swap <= 1'b0;
      valid <= 2'b00;
      tracked <= 2'b00;
      use_value <= 2'b00;
    end else begin
      swap <= bank_swap;
      valid[0] <= |bank_valid;
      valid[1] <= &bank_valid;
      tracked[0] <= (bank_swap ? bank_tracked[1] : bank_tracked[0]) & !flush_cancel;
      tracked[1] <= (bank_swap ? bank_tracked[0] : bank_tracked[1]) & !flush_cancel;
      use_value[0] <= bank_swap ? bank_use[1] : bank_use[0];
      use_value[1] <= bank_swap ? bank_use[0] : bank_use[1];
    end
  end

  always_ff @(posedge clk) begin
    id[0] <= bank_swap ? bank_id[1] : bank_id[0];
    id[1] <= bank_swap ? bank_id[0] : bank_id[1];
  end

  lookup_t [1:0] lane;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    snapshot_t lane_snap;

    assign lane[k].value = (swap ^ 1'(k)) ? value[1] : value[0];
    assign lane_snap = (swap ^ 1'(k)) ? snap[1] : snap[0];

    // cancel and mark in cycle 4 as well
    assign lane[k].valid = valid[k] & tracked[k] & !flush_cancel;
    assign lane[k].tracked = tracked[k] & !flush_cancel;
    assign lane[k].id = id[k];

    always_comb begin
      lane[k].snap = lane_snap;
      lane[k].snap.used = use_value[k] & tracked[k] & !flush_cancel & !tables_busy;
      lane[k].snap.marked = lane_snap.marked
                          | cleared(lane_snap.hit, lane_snap.bank, lane_snap.comp, lane_snap.index, clear_done_0)
                          | cleared(lane_snap.hit, lane_snap.bank, lane_snap.comp, lane_snap.index, clear_done_1);
    end

    // responses, zero when not valid
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        prd_valid[k] <= 1'b0;
        prd_tracked[k] <= 1'b0;
        prd_use[k] <= 1'b0;
      end else begin
        prd_valid[k] <= valid[k];
        prd_tracked[k] <= lane[k].valid;
        prd_use[k] <= lane[k].valid & lane[k].snap.used;
      end
    end
  end

  assign lookup_0 = lane[0];
  assign lookup_1 = lane[1];

  // cleared with the valid bits, so that no field is left standing in reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prd_id_0 <= '0;
      prd_id_1 <= '0;
      prd_value_0 <= '0;
      prd_value_1 <= '0;
    end else begin
      prd_id_0 <= lane[0].valid ? lane[0].id : '0;
      prd_id_1 <= lane[1].valid ? lane[1].id : '0;
      prd_value_0 <= valid[0] ? lane[0].value : '0;
      prd_value_1 <= valid[1] ? lane[1].value : '0;
    end
  end

endmodule
