module cvp_ram_128x64
  import cvp_pkg::*;
#(
  parameter int MACRO_NUMBER = 0
) (
  input  logic         clk,
  input  logic         read_en,
  input  logic [6:0]   read_addr,
  output logic [63:0]  read_data,
  input  ram_write_t   write,
  input  bist_ctrl_t   bist,
  output logic         bist_fail
);

  initial assert (MACRO_NUMBER >= 0 && MACRO_NUMBER < 24);

  // bist muxes in front of the macro pins
  logic        macro_read_en;
  logic [6:0]  macro_read_addr;
  logic        macro_write_en;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_read_en = bist.active ? bist.read : read_en;
  assign macro_read_addr = bist.active ? bist.addr : read_addr;
  assign macro_write_en = bist.active ? bist.write : write.en;
  assign macro_write_addr = bist.active ? bist.addr : write.addr[6:0];
  assign macro_write_data = bist.active ? {64{bist.data}} : write.data;
  assign macro_write_mask = bist.active ? {64{1'b1}} : write.mask;

  fakeregfile_128x64 macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_read_en),
    .wen_in   (macro_write_en),
    .raddr_in (macro_read_addr),
    .waddr_in (macro_write_addr),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask),
    .rdata_out(read_data)
  );

  // compare in the cycle after the read
  logic compare_pending;
  logic expected;
  logic mismatch;

  always_ff @(posedge clk) begin
    compare_pending <= bist.active & bist.read;
    expected <= bist.data;
  end

  assign mismatch = read_data != {64{expected}};

  always_ff @(posedge clk) begin
    if (bist.clear_fail) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
