`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // the tester runs all three clocks together in shift
  coriander dut (
    .clk            (shift_clk),
    .rst_n          (1'b1),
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
    .reg_clk        (shift_clk),
    .reg_rst_n      (1'b1),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (4'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .tck            (shift_clk),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // One 10 ns cycle a pattern word. The word is applied 1 ns into the low
  // phase and scan_out is read 1 ns before the rising edge.
  int    cycles;
  string pattern_file;
  string result_file;
  int    result;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: +cycles missing or over %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan shift: +pattern or +result missing");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "scan shift: cannot write %s", result_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = pattern[cycle];
      #3 $fdisplay(result, "out %0d %b", cycle, scan_out);
      #1 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
    end

    #4;
    `include "scan_peek.svh"
    $fdisplay(result, "done");
    $fclose(result);
    $finish;
  end

endmodule
