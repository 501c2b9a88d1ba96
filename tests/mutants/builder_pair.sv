// ===========================================================================
// builder_pair.sv -- builder 0 as instantiated, scan_en held low
// ===========================================================================

module builder_original (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        slice_start,
  input  logic [15:0] phi_min,
  input  logic [15:0] phi_max,
  input  logic [15:0] z_min,
  input  logic [15:0] z_max,
  input  logic        inner_half,
  input  logic        outer_half,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  input  logic [31:0] inner_rdata,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  input  logic [31:0] outer_rdata,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  output logic        cell_wr_en,
  output logic [7:0]  cell_wr_addr,
  output logic [47:0] cell_wr_data,
  output logic        build_done,
  output logic [7:0]  cell_count,
  output logic        cell_drop,
  output logic        cell_overflow,
  output logic        builder_saturated
);

  kca_builder #(
    .LANES (4),
    .PAIR  (0)
  ) u_builder (
    .scan_en (1'b0),
    .*
  );

endmodule

module builder_mutant (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        slice_start,
  input  logic [15:0] phi_min,
  input  logic [15:0] phi_max,
  input  logic [15:0] z_min,
  input  logic [15:0] z_max,
  input  logic        inner_half,
  input  logic        outer_half,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  input  logic [31:0] inner_rdata,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  input  logic [31:0] outer_rdata,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  output logic        cell_wr_en,
  output logic [7:0]  cell_wr_addr,
  output logic [47:0] cell_wr_data,
  output logic        build_done,
  output logic [7:0]  cell_count,
  output logic        cell_drop,
  output logic        cell_overflow,
  output logic        builder_saturated
);

  kca_builder_mutant #(
    .LANES (4),
    .PAIR  (0)
  ) u_builder (
    .scan_en (1'b0),
    .*
  );

endmodule
