module cvp_verify
  import cvp_pkg::*;
#(
  parameter int ENTRIES = TRACK_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_sync_n,

  // load results
  input  logic [1:0]          lsu_valid,
  input  logic [ID_W-1:0]     lsu_id_0,
  input  logic [ID_W-1:0]     lsu_id_1,
  input  logic [VALUE_W-1:0]  lsu_value_0,
  input  logic [VALUE_W-1:0]  lsu_value_1,
  input  logic [ENTRIES-1:0]  live,

  // buffer read
  output logic [ENTRIES-1:0]  read_select_0,
  output logic [ENTRIES-1:0]  read_select_1,
  input  logic [VALUE_W-1:0]  read_value_0,
  input  logic [VALUE_W-1:0]  read_value_1,
  input  logic                read_used_0,
  input  logic                read_used_1,
  input  conf_clear_t         read_provider_0,
  input  conf_clear_t         read_provider_1,

  // buffer write, also forwarded to the trainer
  output logic [1:0]          stage1_valid,
  output logic [ID_W-1:0]     stage1_id_0,
  output logic [ID_W-1:0]     stage1_id_1,
  output logic [1:0]          write_valid,
  output logic [ID_W-1:0]     write_id_0,
  output logic [ID_W-1:0]     write_id_1,
  output logic [ENTRIES-1:0]  write_select_0,
  output logic [ENTRIES-1:0]  write_select_1,
  output logic [VALUE_W-1:0]  write_value_0,
  output logic [VALUE_W-1:0]  write_value_1,
  output logic                write_mismatch_0,
  output logic                write_mismatch_1,
  output logic [DIFF_W-1:0]   write_diff_0,
  output logic [DIFF_W-1:0]   write_diff_1,

  // confidence clears
  output conf_clear_t         clear_request_0,
  output conf_clear_t         clear_request_1,

  // squashes
  output logic [1:0]          lsu_squash,
  output logic [ID_W-1:0]     lsu_squash_id_0,
  output logic [ID_W-1:0]     lsu_squash_id_1,
  output logic [31:0]         squash_count
);

  localparam int LOW_W = DIFF_W - 1;
  localparam logic [DIFF_W-1:0] DIFF_MAX = {1'b0, {LOW_W{1'b1}}};
  localparam logic [DIFF_W-1:0] DIFF_MIN = {1'b1, {LOW_W{1'b0}}};

  function automatic logic [ENTRIES-1:0] decode(input logic [ID_W-1:0] id);
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = (id == ID_W'(i));
    end
  endfunction

  // input decode
  logic [ENTRIES-1:0] input_select_0;
  logic [ENTRIES-1:0] input_select_1;
  logic [1:0]         input_live;

  assign input_select_0 = {ENTRIES{lsu_valid[0]}} & decode(lsu_id_0);
  assign input_select_1 = {ENTRIES{lsu_valid[1]}} & decode(lsu_id_1);
  assign input_live[0] = |(input_select_0 & live);
  assign input_live[1] = |(input_select_1 & live);

  // Forwarding selects are found at the input, so that cycle 1 has only a mux
  // behind the read. A second result of one ID is compared with the value that
  // the first stored, which may still be in flight.
  logic [1:0] input_forward_0;
  logic [2:0] input_forward_1;
  logic       follows_lane_0;
  logic [1:0] follows_stage1_0;
  logic [1:0] follows_stage1_1;

  assign follows_lane_0 = input_live[0] & (lsu_id_1 == lsu_id_0);
  assign follows_stage1_0[0] = stage1_valid[0] & (lsu_id_0 == stage1_id_0);
  assign follows_stage1_0[1] = stage1_valid[1] & (lsu_id_0 == stage1_id_1);
  assign follows_stage1_1[0] = stage1_valid[0] & (lsu_id_1 == stage1_id_0);
  assign follows_stage1_1[1] = stage1_valid[1] & (lsu_id_1 == stage1_id_1);

  assign input_forward_0 = {follows_stage1_0[1], follows_stage1_0[0] & !follows_stage1_0[1]};
  assign input_forward_1 = {follows_lane_0,
                            follows_stage1_1[1] & !follows_lane_0,
                            follows_stage1_1[0] & !follows_stage1_1[1] & !follows_lane_0};

  // stage 1 registers
  logic [VALUE_W-1:0] stage1_value_0;
  logic [VALUE_W-1:0] stage1_value_1;
  logic [1:0]         stage1_forward_0;
  logic [2:0]         stage1_forward_1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 2'b00;
      read_select_0 <= '0;
      read_select_1 <= '0;
      stage1_forward_0 <= '0;
      stage1_forward_1 <= '0;
    end else begin
      stage1_valid <= input_live;
      read_select_0 <= input_select_0;
      read_select_1 <= input_select_1;
      stage1_forward_0 <= input_forward_0;
      stage1_forward_1 <= input_forward_1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_id_0 <= lsu_id_0;
    stage1_id_1 <= lsu_id_1;
    stage1_value_0 <= lsu_value_0;
    stage1_value_1 <= lsu_value_1;
  end

  // predicted values
  logic [VALUE_W-1:0] predicted [2];
  logic [VALUE_W-1:0] actual [2];

  always_comb begin
    if (stage1_forward_0[1]) begin
      predicted[0] = write_value_1;
    end else if (stage1_forward_0[0]) begin
      predicted[0] = write_value_0;
    end else begin
      predicted[0] = read_value_0;
    end

    if (stage1_forward_1[2]) begin
      predicted[1] = stage1_value_0;
    end else if (stage1_forward_1[1]) begin
      predicted[1] = write_value_1;
    end else if (stage1_forward_1[0]) begin
      predicted[1] = write_value_0;
    end else begin
      predicted[1] = read_value_1;
    end
  end

  assign actual[0] = stage1_value_0;
  assign actual[1] = stage1_value_1;

  // The values are signed, and the difference is taken on 65 bits. Its fit in
  // 25 bits is found without the upper carry chain behind the read. The upper
  // 41 bits of the difference are all zeros or all ones exactly when the upper
  // predicted bits equal the actual ones or differ from them by the borrow of
  // the lower 24.
  logic [1:0]        mismatch;
  logic [1:0]        squash;
  logic [DIFF_W-1:0] difference [2];

  for (genvar k = 0; k < 2; k++) begin : gen_compare
    logic [VALUE_W:LOW_W]   high_actual;
    logic [VALUE_W:LOW_W]   high_predicted;
    logic                   borrow;
    logic                   high_equal;
    logic                   high_one_below;
    logic                   high_one_above;
    logic                   fits;
    logic                   negative;

    assign high_actual = {actual[k][VALUE_W-1], actual[k][VALUE_W-1:LOW_W]};
    assign high_predicted = {predicted[k][VALUE_W-1], predicted[k][VALUE_W-1:LOW_W]};

    assign mismatch[k] = |(predicted[k] ^ actual[k]);
    assign borrow = actual[k][LOW_W-1:0] < predicted[k][LOW_W-1:0];
    assign high_equal = high_predicted == high_actual;
    assign high_one_below = high_predicted == high_actual - 1'b1;
    assign high_one_above = high_predicted == high_actual + 1'b1;
    assign fits = high_equal | (borrow ? high_one_below : high_one_above);
    assign negative = $signed(actual[k]) < $signed(predicted[k]);

    always_comb begin
      if (fits) begin
        difference[k] = actual[k][DIFF_W-1:0] - predicted[k][DIFF_W-1:0];
      end else if (negative) begin
        difference[k] = DIFF_MIN;
      end else begin
        difference[k] = DIFF_MAX;
      end
    end
  end

  assign squash[0] = stage1_valid[0] & mismatch[0] & read_used_0;
  assign squash[1] = stage1_valid[1] & mismatch[1] & read_used_1;

  // stage 2 registers
  logic [1:0]  write_squash;
  conf_clear_t write_provider_0;
  conf_clear_t write_provider_1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 2'b00;
      write_squash <= 2'b00;
      write_select_0 <= '0;
      write_select_1 <= '0;
    end else begin
      write_valid <= stage1_valid;
      write_squash <= squash;
      write_select_0 <= {ENTRIES{stage1_valid[0]}} & read_select_0;
      write_select_1 <= {ENTRIES{stage1_valid[1]}} & read_select_1;
    end
  end

  always_ff @(posedge clk) begin
    write_id_0 <= stage1_id_0;
    write_id_1 <= stage1_id_1;
    write_value_0 <= stage1_value_0;
    write_value_1 <= stage1_value_1;
    write_mismatch_0 <= mismatch[0];
    write_mismatch_1 <= mismatch[1];
    write_diff_0 <= difference[0];
    write_diff_1 <= difference[1];
    write_provider_0 <= read_provider_0;
    write_provider_1 <= read_provider_1;
  end

  // confidence clears, scheduled in cycle 3 beside the updates
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_request_0 <= '0;
      clear_request_1 <= '0;
    end else begin
      clear_request_0 <= '{write_valid[0] & write_mismatch_0 & write_provider_0.valid, write_provider_0.bank, write_provider_0.comp, write_provider_0.index};
      clear_request_1 <= '{write_valid[1] & write_mismatch_1 & write_provider_1.valid, write_provider_1.bank, write_provider_1.comp, write_provider_1.index};
    end
  end

  // squash outputs
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lsu_squash <= 2'b00;
      lsu_squash_id_0 <= '0;
      lsu_squash_id_1 <= '0;
      squash_count <= '0;
    end else begin
      lsu_squash <= write_squash;
      lsu_squash_id_0 <= write_squash[0] ? write_id_0 : '0;
      lsu_squash_id_1 <= write_squash[1] ? write_id_1 : '0;
      squash_count <= squash_count + 32'(write_squash[0]) + 32'(write_squash[1]);
    end
  end

endmodule
