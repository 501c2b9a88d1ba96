// ===========================================================================
// kca_sram_1p.sv -- 256x48 single-port SRAM wrapper
// ===========================================================================

module kca_sram_1p (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  logic [47:0] macro_dout;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // REN is low on writes so that no write-through disturbs the held word.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  // Captured every cycle with no enable in front, because the macro output
  // arrives about 5.3 ns into the cycle. A_DOUT only changes on a read, so
  // the register still holds each word until the next read replaces it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
