module cvp_reset_sync
  import cvp_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // scan test drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : synced;

endmodule
