module cvp_accuracy
  import cvp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,

  // lookup reads
  input  logic [ACC_INDEX_W-1:0]  acc_index_0,
  input  logic [ACC_INDEX_W-1:0]  acc_index_1,
  output logic [ACC_COUNT_W-1:0]  acc_count_0,
  output logic [ACC_COUNT_W-1:0]  acc_count_1,

  // trainer updates
  input  logic [1:0]              update_valid,
  input  logic [ACC_INDEX_W-1:0]  update_index_0,
  input  logic [ACC_INDEX_W-1:0]  update_index_1,
  input  logic [1:0]              update_mismatch,
  output logic [ACC_COUNT_W-1:0]  update_count_0,
  output logic [ACC_COUNT_W-1:0]  update_count_1
);

  // A fresh PC starts at the top so that it may predict before it has been trained.
  localparam logic [ACC_COUNT_W-1:0] RESET_COUNT = '1;

  logic [ACC_COUNT_W-1:0] count [ACC_ENTRIES];
  logic [ACC_COUNT_W-1:0] base_count_1;
  logic [ACC_COUNT_W-1:0] next_count_0;
  logic [ACC_COUNT_W-1:0] next_count_1;

  function automatic logic [ACC_COUNT_W-1:0] trained(input logic [ACC_COUNT_W-1:0] value, input logic mismatch);
    if (mismatch) begin
      trained = value >> 1;
    end else if (value == '1) begin
      trained = value;
    end else begin
      trained = value + 1'b1;
    end
  endfunction

  // lookup reads
  assign acc_count_0 = count[acc_index_0];
  assign acc_count_1 = count[acc_index_1];

  // Both lanes see the counters as they were before this cycle, and lane 1
  // then trains the counter that lane 0 has just trained.
  assign update_count_0 = count[update_index_0];
  assign update_count_1 = count[update_index_1];
  assign next_count_0 = trained(update_count_0, update_mismatch[0]);
  assign base_count_1 = (update_valid[0] && update_index_1 == update_index_0) ? next_count_0 : update_count_1;
  assign next_count_1 = trained(base_count_1, update_mismatch[1]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ACC_ENTRIES; i++) begin
      if (!rst_sync_n) begin
        count[i] <= RESET_COUNT;
      end else if (update_valid[1] && update_index_1 == ACC_INDEX_W'(i)) begin
        count[i] <= next_count_1;
      end else if (update_valid[0] && update_index_0 == ACC_INDEX_W'(i)) begin
        count[i] <= next_count_0;
      end
    end
  end

endmodule
