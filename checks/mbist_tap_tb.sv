`timescale 1ps / 1ps

module mbist_tap_tb;

  localparam int CLK_HALF = 455;
  localparam int REG_CLK_HALF = 5000;
  localparam int TCK_HALF = 10000;
  localparam int MACROS = 28;
  localparam int STATUS_LENGTH = MACROS + 2;
  localparam int POLLS = 60;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  coriander dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_valid      (2'b00),
    .ren_ready      (),
    .ren_pc_0       (64'd0),
    .ren_pc_1       (64'd0),
    .ren_hist_0     (64'd0),
    .ren_hist_1     (64'd0),
    .prd_valid      (),
    .prd_tracked    (),
    .prd_use        (),
    .prd_id_0       (),
    .prd_id_1       (),
    .prd_value_0    (),
    .prd_value_1    (),
    .lsu_valid      (2'b00),
    .lsu_id_0       (7'd0),
    .lsu_id_1       (7'd0),
    .lsu_value_0    (64'd0),
    .lsu_value_1    (64'd0),
    .lsu_squash     (),
    .lsu_squash_id_0(),
    .lsu_squash_id_1(),
    .rob_valid      (2'b00),
    .rob_id_0       (7'd0),
    .rob_id_1       (7'd0),
    .rob_level_0    (2'd0),
    .rob_level_1    (2'd0),
    .rob_flush      (1'b0),
    .rob_flush_id   (7'd0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (rst_n),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (4'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       ()
  );

  always #CLK_HALF clk = ~clk;
  always #REG_CLK_HALF reg_clk = ~reg_clk;

  longint core_cycles = 0;

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  // tap driver
  // tms and tdi change on the falling edge of tck, and tdo is read just
  // before the rising edge that shifts
  logic   tdo_seen;
  longint edge_cycle;

  task automatic step(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_seen = tdo;
    edge_cycle = core_cycles;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic shift_ir(input logic [3:0] instruction);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, instruction[bit_index]);
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, data_in[bit_index]);
      data_out[bit_index] = tdo_seen;
    end
    step(1'b1, 1'b0);
  endtask

  logic [31:0] captured;
  longint      start_cycle;
  logic        finished;

  initial begin
    #2000;
    rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;
    #(4 * TCK_HALF);

    // test-logic-reset, then run-test/idle
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    shift_dr(32, '0, captured);
    step(1'b0, 1'b0);
    $display("idcode %h", captured);

    // start: the edge that leaves update-dr applies the start bit
    shift_ir(IR_MBIST_CTRL);
    shift_dr(1, 32'd1, captured);
    step(1'b0, 1'b0);
    start_cycle = edge_cycle;

    // Poll done (status bit 0) with one-bit scans, going from update-dr
    // straight to select-dr so that a poll takes five tck cycles.
    shift_ir(IR_MBIST_STATUS);
    step(1'b1, 1'b0);
    finished = 1'b0;
    for (int poll = 0; poll < POLLS && !finished; poll++) begin
      step(1'b0, 1'b0);
      step(1'b0, 1'b0);
      step(1'b1, 1'b0);
      if (tdo_seen === 1'b1) begin
        finished = 1'b1;
        $display("done_cycles %0d", edge_cycle - start_cycle);
      end
      step(1'b1, 1'b0);
      step(1'b1, 1'b0);
    end
    if (!finished) begin
      $display("not_done %0d", edge_cycle - start_cycle);
    end

    // full status: done, fail and one flag for each macro
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < STATUS_LENGTH; bit_index++) begin
      step(bit_index == STATUS_LENGTH - 1, 1'b0);
      captured[bit_index] = tdo_seen;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    $display("status %b", captured[STATUS_LENGTH-1:0]);
    $display("finished");
    $finish;
  end

endmodule
