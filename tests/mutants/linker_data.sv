// ===========================================================================
// linker_data.sv -- linker with read data replaced outside rvalid
// ===========================================================================

// The masked copy sees other data in every cycle without rvalid, so an
// equivalence of the two shows that read data counts only with rvalid.
// scan_en is held low, as in functional mode.
module linker_plain (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        slice_start,
  input  logic [9:0]  slope_cut,
  input  logic [9:0]  curv_cut,
  input  logic        link_start,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  input  logic [47:0] inner_rdata,
  input  logic [47:0] inner_other,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  input  logic [47:0] outer_rdata,
  input  logic [47:0] outer_other,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  output logic        nb_wr_en,
  output logic [7:0]  nb_wr_addr,
  output logic [31:0] nb_wr_data,
  output logic        link_done,
  output logic        window_overflow,
  output logic        candidate_overflow,
  output logic        links_over_four
);

  kca_linker #(
    .LANES (4)
  ) u_linker (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .slice_start        (slice_start),
    .slope_cut          (slope_cut),
    .curv_cut           (curv_cut),
    .link_start         (link_start),
    .inner_count        (inner_count),
    .outer_count        (outer_count),
    .inner_req          (inner_req),
    .inner_addr         (inner_addr),
    .inner_gnt          (inner_gnt),
    .inner_rvalid       (inner_rvalid),
    .inner_rdata        (inner_rdata),
    .outer_req          (outer_req),
    .outer_addr         (outer_addr),
    .outer_gnt          (outer_gnt),
    .outer_rvalid       (outer_rvalid),
    .outer_rdata        (outer_rdata),
    .nb_wr_en           (nb_wr_en),
    .nb_wr_addr         (nb_wr_addr),
    .nb_wr_data         (nb_wr_data),
    .link_done          (link_done),
    .window_overflow    (window_overflow),
    .candidate_overflow (candidate_overflow),
    .links_over_four    (links_over_four)
  );

endmodule

module linker_masked (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        slice_start,
  input  logic [9:0]  slope_cut,
  input  logic [9:0]  curv_cut,
  input  logic        link_start,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  input  logic [47:0] inner_rdata,
  input  logic [47:0] inner_other,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  input  logic [47:0] outer_rdata,
  input  logic [47:0] outer_other,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  output logic        nb_wr_en,
  output logic [7:0]  nb_wr_addr,
  output logic [31:0] nb_wr_data,
  output logic        link_done,
  output logic        window_overflow,
  output logic        candidate_overflow,
  output logic        links_over_four
);

  kca_linker #(
    .LANES (4)
  ) u_linker (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .slice_start        (slice_start),
    .slope_cut          (slope_cut),
    .curv_cut           (curv_cut),
    .link_start         (link_start),
    .inner_count        (inner_count),
    .outer_count        (outer_count),
    .inner_req          (inner_req),
    .inner_addr         (inner_addr),
    .inner_gnt          (inner_gnt),
    .inner_rvalid       (inner_rvalid),
    .inner_rdata        (inner_rvalid ? inner_rdata : inner_other),
    .outer_req          (outer_req),
    .outer_addr         (outer_addr),
    .outer_gnt          (outer_gnt),
    .outer_rvalid       (outer_rvalid),
    .outer_rdata        (outer_rvalid ? outer_rdata : outer_other),
    .nb_wr_en           (nb_wr_en),
    .nb_wr_addr         (nb_wr_addr),
    .nb_wr_data         (nb_wr_data),
    .link_done          (link_done),
    .window_overflow    (window_overflow),
    .candidate_overflow (candidate_overflow),
    .links_over_four    (links_over_four)
  );

endmodule
