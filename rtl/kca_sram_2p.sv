// ===========================================================================
// kca_sram_2p.sv -- 256x32 two-port SRAM wrapper
// ===========================================================================

module kca_sram_2p (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // ---------------------------------------------------------------------------
  // Macro, port A write and port B read
  // ---------------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  // Captured every cycle with no enable in front, because the macro output
  // arrives about 5.3 ns into the cycle. B_DOUT only changes on a read, so
  // the register still holds each word until the next read replaces it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
