// ===========================================================================
// kca_reset_sync.sv -- reset synchronizer with scan test bypass
// ===========================================================================

module kca_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass, for reset pins only
  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // Logic that samples the reset as data takes the flop in every mode. The
  // bypass would otherwise put a reset port in front of that logic.
  assign rst_n_sync = stage2;

endmodule
