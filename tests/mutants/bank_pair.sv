// ===========================================================================
// bank_pair.sv -- cell bank 1 and its port, original and mutated
// ===========================================================================

// The read data counts only in a cycle with a read return, because every
// reader takes it only with its own rvalid.
module bank_original (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            build_wr_en,
  input  logic [7:0]      build_wr_addr,
  input  logic [47:0]     build_wr_data,
  input  logic [1:0]      link_req,
  input  logic [1:0][7:0] link_addr,
  input  logic            readout_req,
  input  logic [7:0]      readout_addr,
  output logic [1:0]      link_gnt,
  output logic [1:0]      link_rvalid,
  output logic            readout_gnt,
  output logic            readout_rvalid,
  output logic [47:0]     returned
);

  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [47:0] sram_wr_data;
  logic [47:0] rd_data;

  kca_cell_port u_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (build_wr_en),
    .build_wr_addr  (build_wr_addr),
    .build_wr_data  (build_wr_data),
    .link_req       (link_req),
    .link_addr      (link_addr),
    .link_gnt       (link_gnt),
    .link_rvalid    (link_rvalid),
    .readout_req    (readout_req),
    .readout_addr   (readout_addr),
    .readout_gnt    (readout_gnt),
    .readout_rvalid (readout_rvalid),
    .sram_en        (sram_en),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wr_data   (sram_wr_data)
  );

  kca_sram_1p u_bank (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (sram_en),
    .we         (sram_we),
    .addr       (sram_addr),
    .wr_data    (sram_wr_data),
    .rd_data    (rd_data)
  );

  assign returned = rd_data & {48{(|link_rvalid) || readout_rvalid}};

endmodule

module bank_mutant (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            build_wr_en,
  input  logic [7:0]      build_wr_addr,
  input  logic [47:0]     build_wr_data,
  input  logic [1:0]      link_req,
  input  logic [1:0][7:0] link_addr,
  input  logic            readout_req,
  input  logic [7:0]      readout_addr,
  output logic [1:0]      link_gnt,
  output logic [1:0]      link_rvalid,
  output logic            readout_gnt,
  output logic            readout_rvalid,
  output logic [47:0]     returned
);

  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [47:0] sram_wr_data;
  logic [47:0] rd_data;

  kca_cell_port u_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (build_wr_en),
    .build_wr_addr  (build_wr_addr),
    .build_wr_data  (build_wr_data),
    .link_req       (link_req),
    .link_addr      (link_addr),
    .link_gnt       (link_gnt),
    .link_rvalid    (link_rvalid),
    .readout_req    (readout_req),
    .readout_addr   (readout_addr),
    .readout_gnt    (readout_gnt),
    .readout_rvalid (readout_rvalid),
    .sram_en        (sram_en),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wr_data   (sram_wr_data)
  );

  kca_sram_1p_mutant u_bank (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (sram_en),
    .we         (sram_we),
    .addr       (sram_addr),
    .wr_data    (sram_wr_data),
    .rd_data    (rd_data)
  );

  assign returned = rd_data & {48{(|link_rvalid) || readout_rvalid}};

endmodule
