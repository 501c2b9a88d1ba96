// ===========================================================================
// readout_data.sv -- readout with cell data replaced outside rvalid
// ===========================================================================

// As linker_data.sv, for the four cell banks. scan_en is held low.
module readout_plain (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             link_start,
  input  logic [2:0]       link_done,
  input  logic [3:0][7:0]  cell_count,
  input  logic [15:0]      slice_number,
  input  logic [5:0]       trailer_flags,
  input  logic [3:0]       cell_gnt,
  input  logic [3:0]       cell_rvalid,
  input  logic [3:0][47:0] cell_rdata,
  input  logic [3:0][47:0] cell_other,
  input  logic [2:0][31:0] nb_rd_data,
  input  logic             readout_tready,
  output logic [3:0]       cell_req,
  output logic [3:0][7:0]  cell_addr,
  output logic [2:0]       nb_rd_en,
  output logic [2:0][7:0]  nb_rd_addr,
  output logic [63:0]      readout_tdata,
  output logic             readout_tlast,
  output logic             readout_tvalid,
  output logic             slice_done,
  output logic             reset_trailer_done
);

  kca_readout u_readout (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .link_start         (link_start),
    .link_done          (link_done),
    .cell_count         (cell_count),
    .slice_number       (slice_number),
    .trailer_flags      (trailer_flags),
    .cell_req           (cell_req),
    .cell_addr          (cell_addr),
    .cell_gnt           (cell_gnt),
    .cell_rvalid        (cell_rvalid),
    .cell_rdata         (cell_rdata),
    .nb_rd_en           (nb_rd_en),
    .nb_rd_addr         (nb_rd_addr),
    .nb_rd_data         (nb_rd_data),
    .readout_tdata      (readout_tdata),
    .readout_tlast      (readout_tlast),
    .readout_tvalid     (readout_tvalid),
    .readout_tready     (readout_tready),
    .slice_done         (slice_done),
    .reset_trailer_done (reset_trailer_done)
  );

endmodule

module readout_masked (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             link_start,
  input  logic [2:0]       link_done,
  input  logic [3:0][7:0]  cell_count,
  input  logic [15:0]      slice_number,
  input  logic [5:0]       trailer_flags,
  input  logic [3:0]       cell_gnt,
  input  logic [3:0]       cell_rvalid,
  input  logic [3:0][47:0] cell_rdata,
  input  logic [3:0][47:0] cell_other,
  input  logic [2:0][31:0] nb_rd_data,
  input  logic             readout_tready,
  output logic [3:0]       cell_req,
  output logic [3:0][7:0]  cell_addr,
  output logic [2:0]       nb_rd_en,
  output logic [2:0][7:0]  nb_rd_addr,
  output logic [63:0]      readout_tdata,
  output logic             readout_tlast,
  output logic             readout_tvalid,
  output logic             slice_done,
  output logic             reset_trailer_done
);

  logic [3:0][47:0] cell_seen;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cell_seen[p] = cell_rvalid[p] ? cell_rdata[p] : cell_other[p];
    end
  end

  kca_readout u_readout (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .link_start         (link_start),
    .link_done          (link_done),
    .cell_count         (cell_count),
    .slice_number       (slice_number),
    .trailer_flags      (trailer_flags),
    .cell_req           (cell_req),
    .cell_addr          (cell_addr),
    .cell_gnt           (cell_gnt),
    .cell_rvalid        (cell_rvalid),
    .cell_rdata         (cell_seen),
    .nb_rd_en           (nb_rd_en),
    .nb_rd_addr         (nb_rd_addr),
    .nb_rd_data         (nb_rd_data),
    .readout_tdata      (readout_tdata),
    .readout_tlast      (readout_tlast),
    .readout_tvalid     (readout_tvalid),
    .readout_tready     (readout_tready),
    .slice_done         (slice_done),
    .reset_trailer_done (reset_trailer_done)
  );

endmodule
