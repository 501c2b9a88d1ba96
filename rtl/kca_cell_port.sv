// ===========================================================================
// kca_cell_port.sv -- cell bank port sharing and read return
// ===========================================================================

module kca_cell_port (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            build_wr_en,
  input  logic [7:0]      build_wr_addr,
  input  logic [47:0]     build_wr_data,
  input  logic [1:0]      link_req,
  input  logic [1:0][7:0] link_addr,
  output logic [1:0]      link_gnt,
  output logic [1:0]      link_rvalid,
  input  logic            readout_req,
  input  logic [7:0]      readout_addr,
  output logic            readout_gnt,
  output logic            readout_rvalid,
  output logic            sram_en,
  output logic            sram_we,
  output logic [7:0]      sram_addr,
  output logic [47:0]     sram_wr_data
);

  logic       favour_second;
  logic [1:0] link_granted;
  logic       readout_granted;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // A builder write takes the bank without a grant.
  assign link_gnt[0] = ~build_wr_en & link_req[0] & (~link_req[1] | ~favour_second);
  assign link_gnt[1] = ~build_wr_en & link_req[1] & (~link_req[0] | favour_second);
  assign readout_gnt = ~build_wr_en & ~(|link_req) & readout_req;

  // ---------------------------------------------------------------------------
  // Macro access
  // ---------------------------------------------------------------------------

  assign sram_en      = build_wr_en | (|link_req) | readout_req;
  assign sram_we      = build_wr_en;
  assign sram_wr_data = build_wr_data;

  always_comb begin
    if (build_wr_en) begin
      sram_addr = build_wr_addr;
    end else if (link_gnt[0]) begin
      sram_addr = link_addr[0];
    end else if (link_gnt[1]) begin
      sram_addr = link_addr[1];
    end else begin
      sram_addr = readout_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Priority and return pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      favour_second   <= 1'b0;
      link_granted    <= '0;
      link_rvalid     <= '0;
      readout_granted <= 1'b0;
      readout_rvalid  <= 1'b0;
    end else begin
      if (link_gnt[0]) begin
        favour_second <= 1'b1;
      end else if (link_gnt[1]) begin
        favour_second <= 1'b0;
      end
      link_granted    <= link_gnt;
      link_rvalid     <= link_granted;
      readout_granted <= readout_gnt;
      readout_rvalid  <= readout_granted;
    end
  end

endmodule
