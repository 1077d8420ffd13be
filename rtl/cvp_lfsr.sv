module cvp_lfsr
  import cvp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  output logic [31:0]  random
);

  logic feedback;

  // taps of x^32 + x^22 + x^2 + x + 1
  assign feedback = random[31] ^ random[21] ^ random[1] ^ random[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      random <= 32'd1;
    end else begin
      random <= {random[30:0], feedback};
    end
  end

endmodule
