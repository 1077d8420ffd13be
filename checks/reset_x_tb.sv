`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CLK_HALF = 455;
  localparam int REG_CLK_HALF = 5000;
  localparam int CYCLES = 400;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [1:0]  ren_valid = '0;
  logic [63:0] ren_pc_0 = '0;
  logic [63:0] ren_hist_0 = '0;
  logic        reg_req = 1'b0;
  logic [3:0]  reg_addr = '0;

  logic        ren_ready;
  logic [1:0]  prd_valid;
  logic [1:0]  prd_tracked;
  logic [1:0]  prd_use;
  logic [1:0]  lsu_squash;
  logic        reg_ack;
  logic        tdo;

  coriander dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_pc_0       (ren_pc_0),
    .ren_pc_1       (64'd0),
    .ren_hist_0     (ren_hist_0),
    .ren_hist_1     (64'd0),
    .prd_valid      (prd_valid),
    .prd_tracked    (prd_tracked),
    .prd_use        (prd_use),
    .prd_id_0       (),
    .prd_id_1       (),
    .prd_value_0    (),
    .prd_value_1    (),
    .lsu_valid      (2'b00),
    .lsu_id_0       (7'd0),
    .lsu_id_1       (7'd0),
    .lsu_value_0    (64'd0),
    .lsu_value_1    (64'd0),
    .lsu_squash     (lsu_squash),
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
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_addr       (reg_addr),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       ()
  );

  always #CLK_HALF clk = ~clk;
  always #REG_CLK_HALF reg_clk = ~reg_clk;

  // Both resets start high and fall after time 0, because the reset
  // synchronizers clear on the falling edge and would stay unknown otherwise.
  initial begin
    #2000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;
    #3000;
    reg_rst_n = 1'b1;
  end

  // one lookup once the tables are ready
  initial begin
    @(posedge rst_n);
    @(negedge clk);
    while (ren_ready !== 1'b1) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    ren_valid = 2'b01;
    ren_pc_0 = 64'h0000_1234_5678_9AB0;
    ren_hist_0 = 64'hA5A5_0F0F_3C3C_9696;
    @(negedge clk);
    ren_valid = 2'b00;
  end

  // one register read of STATUS after the register port leaves reset
  initial begin
    @(posedge reg_rst_n);
    repeat (3) @(negedge reg_clk);
    reg_addr = 4'd3;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
  end

  // control outputs at every core cycle from the release of rst_n
  initial begin
    @(posedge rst_n);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("trace %0d %b %b %b %b %b %b %b", cycle, ren_ready, prd_valid, prd_tracked, prd_use, lsu_squash, reg_ack, tdo);
    end
    $display("done");
    $finish;
  end

endmodule
