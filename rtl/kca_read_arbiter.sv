// ===========================================================================
// kca_read_arbiter.sv -- round-robin read port of one hit buffer
// ===========================================================================

module kca_read_arbiter (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic [1:0]      req,
  input  logic [1:0][7:0] addr,
  output logic [1:0]      gnt,
  output logic [1:0]      rvalid,
  output logic            rd_en,
  output logic [7:0]      rd_addr
);

  logic       favour_second;
  logic [1:0] granted;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  assign gnt[0] = req[0] & (~req[1] | ~favour_second);
  assign gnt[1] = req[1] & (~req[0] | favour_second);

  assign rd_en   = |req;
  assign rd_addr = gnt[1] ? addr[1] : addr[0];

  // ---------------------------------------------------------------------------
  // Priority and return pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      favour_second <= 1'b0;
      granted       <= '0;
      rvalid        <= '0;
    end else begin
      if (gnt[0]) begin
        favour_second <= 1'b1;
      end else if (gnt[1]) begin
        favour_second <= 1'b0;
      end
      granted <= gnt;
      rvalid  <= granted;
    end
  end

endmodule
