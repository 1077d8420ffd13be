module cvp_hash
  import cvp_pkg::*;
(
  input  logic [63:2]                              pc,
  input  logic [63:0]                              history,
  output logic [COMPONENTS-1:0][INDEX_W-1:0]       index,
  output logic [COMPONENTS-1:0][TAG_W-1:0]         tag,
  output logic [BL_WAYS-1:0][BL_INDEX_W-1:0]       bl_index,
  output logic [BL_TAG_W-1:0]                      bl_tag,
  output logic [ACC_INDEX_W-1:0]                   acc_index
);

  function automatic logic [INDEX_W-1:0] fold_index(input logic [63:0] value);
    logic [INDEX_W-1:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result[i % INDEX_W] = result[i % INDEX_W] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [TAG_W-1:0] fold_tag(input logic [63:0] value);
    logic [TAG_W-1:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result[i % TAG_W] = result[i % TAG_W] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [ACC_INDEX_W-1:0] fold_accuracy(input logic [63:0] value);
    logic [ACC_INDEX_W-1:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result[i % ACC_INDEX_W] = result[i % ACC_INDEX_W] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6 - i];
    end
    return result;
  endfunction

  logic [INDEX_W-1:0] pc_fold;
  logic [TAG_W-1:0]   pc_tag;

  assign pc_fold = fold_index({3'b000, pc[63:3]});
  assign pc_tag = pc[36:3];

  // component c uses the youngest 2**c history bits
  for (genvar c = 1; c <= COMPONENTS; c++) begin : g_component
    localparam int LENGTH = 2 ** c;
    localparam logic [63:0] HISTORY_MASK = (LENGTH == 64) ? '1 : ((64'd1 << LENGTH) - 64'd1);

    logic [63:0]      masked_history;
    logic [TAG_W-1:0] history_tag;

    assign masked_history = history & HISTORY_MASK;
    assign history_tag = fold_tag(masked_history);
    assign index[c-1] = pc_fold ^ fold_index(masked_history);
    assign tag[c-1] = pc_tag ^ {history_tag[TAG_W-1-c:0], history_tag[TAG_W-1:TAG_W-c]};
  end

  // blacklist ways and accuracy table
  assign bl_index[0] = pc[8:2] ^ pc[15:9] ^ pc[22:16];
  assign bl_index[1] = pc[8:2] ^ reverse7(pc[15:9]) ^ pc[29:23];
  assign bl_tag = pc[28:2];
  assign acc_index = fold_accuracy({2'b00, pc[63:2]});

endmodule
