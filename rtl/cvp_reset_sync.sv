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

  logic functional_mode;

  // scan test drives the reset straight from the pin
  // The bypass is built from kit cells, because synthesis otherwise merges it
  // into gates with a consensus term (rst_in_n & synced) that lets the raw
  // reset reach the synchronous resets outside test mode. The kit has no
  // two-input mux, so an AO22 with an inverted select stands for one.
  INVx1_ASAP7_75t_L bypass_select (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L bypass_mux (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(synced),
    .Y (rst_out_n)
  );

endmodule
