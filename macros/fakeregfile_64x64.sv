`include "../tb/cvp_macro_fault_pkg.sv"
`include "../tb/cvp_macro_access_pkg.sv"

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // This is a test hook. A bench may hold bits of this macro stuck on read through cvp_macro_fault_pkg,
  // and with none held, which is the default, the model reads as the macro does.
  int number;

  initial number = cvp_macro_fault_pkg::macro_number($sformatf("%m"));

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= cvp_macro_fault_pkg::read_word(number, int'(raddr_in), memory[raddr_in]);
    end
  end

  // A bench checks the access rules of the specification on the pins through cvp_macro_access_pkg, which
  // judges nothing until the bench sets it.
  always @(posedge wclk)
    cvp_macro_access_pkg::check(number, ren_in, wen_in, wdata_in, wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
