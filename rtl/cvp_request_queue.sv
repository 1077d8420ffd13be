module cvp_request_queue
  import cvp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sync_n,
  input  logic                                          tables_busy,

  // rename
  input  logic [1:0]                                    ren_valid,
  output logic                                          ren_ready,
  input  logic [63:2]                                   ren_pc_0,
  input  logic [63:2]                                   ren_pc_1,
  input  logic [63:0]                                   ren_hist_0,
  input  logic [63:0]                                   ren_hist_1,

  // id allocation
  output logic [1:0]                                    alloc_req,
  input  logic [1:0]                                    alloc_tracked,
  input  logic [ID_W-1:0]                               alloc_id_0,
  input  logic [ID_W-1:0]                               alloc_id_1,
  input  logic                                          flush_cancel,

  // lookup cycle 1, one load per bank
  output logic [BANKS-1:0]                              issue_valid,
  output logic [BANKS-1:0]                              issue_younger,
  output logic [BANKS-1:0]                              issue_tracked,
  output logic [BANKS-1:0][ID_W-1:0]                    issue_id,
  output logic [BANKS-1:0][COMPONENTS-1:0][INDEX_W-1:0] issue_index,
  output logic [BANKS-1:0][COMPONENTS-1:0][TAG_W-1:0]   issue_tag,
  output logic [BANKS-1:0][BL_WAYS-1:0][BL_INDEX_W-1:0] issue_bl_index,
  output logic [BANKS-1:0][BL_TAG_W-1:0]                issue_bl_tag,
  output logic [BANKS-1:0][ACC_INDEX_W-1:0]             issue_acc_index
);

  logic             ready;
  logic             same_bank_accept;
  logic [1:0]       request_valid;
  logic [63:2]      request_pc_0;
  logic [63:2]      request_pc_1;
  logic [63:0]      request_history_0;
  logic [63:0]      request_history_1;
  logic             same_bank_pair;
  logic             second_issue;
  logic [BANKS-1:0] steer_index;
  logic [BANKS-1:0] steer_tag;
  logic             held_tracked;
  logic [ID_W-1:0]  held_id;

  // ready flop
  // only the valid and bank bits of the late rename inputs reach the flop, and the
  // reset and busy gates follow it so that ready falls in the same cycle as either
  assign ren_ready = ready & rst_sync_n & !tables_busy;
  assign same_bank_accept = ren_ready & ren_valid[1] & ren_valid[0] & (ren_pc_0[2] == ren_pc_1[2]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !same_bank_accept;
    end
  end

  // request register
  assign same_bank_pair = request_valid[1] & (request_pc_0[2] == request_pc_1[2]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid <= 2'b00;
      second_issue <= 1'b0;
    end else begin
      if (ren_ready) begin
        request_valid <= ren_valid;
      end else if (!(same_bank_pair & !second_issue)) begin
        request_valid <= 2'b00;
      end
      second_issue <= same_bank_pair & !second_issue;
    end
  end

  // steering selects, set when bank b takes lane 1
  // the index muxes have a copy of their own, because they sit on the path to the
  // macro read addresses
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      steer_index <= '0;
      steer_tag <= '0;
    end else if (ren_ready) begin
      for (int b = 0; b < BANKS; b++) begin
        steer_index[b] <= ren_pc_0[2] != 1'(b);
        steer_tag[b] <= ren_pc_0[2] != 1'(b);
      end
    end else if (same_bank_pair & !second_issue) begin
      steer_index <= '1;
      steer_tag <= '1;
    end
  end

  always_ff @(posedge clk) begin
    if (ren_ready) begin
      request_pc_0 <= ren_pc_0;
      request_pc_1 <= ren_pc_1;
      request_history_0 <= ren_hist_0;
      request_history_1 <= ren_hist_1;
    end
  end

  // allocation, one cycle after acceptance
  assign alloc_req = second_issue ? 2'b00 : request_valid;

  // the younger of a same-bank pair keeps its id for one more cycle
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_tracked <= 1'b0;
    end else begin
      held_tracked <= alloc_tracked[1];
    end
  end

  always_ff @(posedge clk) begin
    held_id <= alloc_id_1;
  end

  // hashes of each lane
  logic [1:0][COMPONENTS-1:0][INDEX_W-1:0] lane_index;
  logic [1:0][COMPONENTS-1:0][TAG_W-1:0]   lane_tag;
  logic [1:0][BL_WAYS-1:0][BL_INDEX_W-1:0] lane_bl_index;
  logic [1:0][BL_TAG_W-1:0]                lane_bl_tag;
  logic [1:0][ACC_INDEX_W-1:0]             lane_acc_index;

  cvp_hash hash_0 (
    .pc       (request_pc_0),
    .history  (request_history_0),
    .index    (lane_index[0]),
    .tag      (lane_tag[0]),
    .bl_index (lane_bl_index[0]),
    .bl_tag   (lane_bl_tag[0]),
    .acc_index(lane_acc_index[0])
  );

  cvp_hash hash_1 (
    .pc       (request_pc_1),
    .history  (request_history_1),
    .index    (lane_index[1]),
    .tag      (lane_tag[1]),
    .bl_index (lane_bl_index[1]),
    .bl_tag   (lane_bl_tag[1]),
    .acc_index(lane_acc_index[1])
  );

  // bank steering
  // lane 0 goes to its own bank, lane 1 to the other bank in the same cycle or to
  // the same bank one cycle later
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign issue_younger[b] = steer_tag[b];
    assign issue_index[b] = steer_index[b] ? lane_index[1] : lane_index[0];
    assign issue_bl_index[b] = steer_index[b] ? lane_bl_index[1] : lane_bl_index[0];
    assign issue_tag[b] = steer_tag[b] ? lane_tag[1] : lane_tag[0];
    assign issue_bl_tag[b] = steer_tag[b] ? lane_bl_tag[1] : lane_bl_tag[0];
    assign issue_acc_index[b] = steer_tag[b] ? lane_acc_index[1] : lane_acc_index[0];

    always_comb begin
      if (second_issue) begin
        issue_valid[b] = request_valid[1] & (request_pc_1[2] == 1'(b));
        issue_tracked[b] = held_tracked & !flush_cancel;
        issue_id[b] = held_id;
      end else if (steer_tag[b]) begin
        issue_valid[b] = request_valid[1] & (request_pc_1[2] == 1'(b));
        issue_tracked[b] = alloc_tracked[1];
        issue_id[b] = alloc_id_1;
      end else begin
        issue_valid[b] = request_valid[0];
        issue_tracked[b] = alloc_tracked[0];
        issue_id[b] = alloc_id_0;
      end
    end
  end

endmodule
