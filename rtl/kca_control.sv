// ===========================================================================
// kca_control.sv -- resets, APB registers, core status and cuts
// ===========================================================================

module kca_control (
  input  logic             clk,
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             presetn,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             core_rst_n,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // Cut set
  output logic [3:0][15:0] phi_min,
  output logic [3:0][15:0] phi_max,
  output logic [3:0][15:0] z_min,
  output logic [3:0][15:0] z_max,
  output logic [2:0][9:0]  slope_cut,
  output logic [2:0][9:0]  curv_cut,
  output logic             cut_valid,

  // Events
  input  logic [4:0]       hit_drop,
  input  logic [4:0]       framing_error,
  input  logic [3:0]       cell_drop,
  input  logic [3:0]       builder_saturated,
  input  logic [2:0]       window_overflow,
  input  logic [2:0]       candidate_overflow,
  input  logic             slice_built,
  input  logic [4:0]       slice_dropped,
  input  logic             link_overflow
);

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic core_rst_pclk_pin_n;
  logic apb_rst_clk_n;

  kca_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_sync ()
  );

  kca_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .rst_n_sync ()
  );

  // Core reset as seen by the APB side
  kca_reset_sync u_core_reset_pclk_sync (
    .clk        (pclk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_pclk_pin_n),
    .rst_n_sync (core_rst_pclk_n)
  );

  // APB reset as seen by the core side, where it only enters logic
  kca_reset_sync u_apb_reset_clk_sync (
    .clk        (clk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (),
    .rst_n_sync (apb_rst_clk_n)
  );

  // -------------------------------------------------------------------------
  // APB side
  // -------------------------------------------------------------------------

  logic        request;
  logic [1:0]  request_kind;
  logic [3:0]  request_index;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response;

  kca_apb_regs u_apb_regs (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .core_rst_pclk_n     (core_rst_pclk_n),
    .core_rst_pclk_pin_n (core_rst_pclk_pin_n),
    .scan_en             (scan_en),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .request             (request),
    .request_kind        (request_kind),
    .request_index       (request_index),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response            (response)
  );

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------

  kca_core_regs u_core_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .apb_rst_clk_n      (apb_rst_clk_n),
    .request            (request),
    .request_kind       (request_kind),
    .request_index      (request_index),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response           (response),
    .phi_min            (phi_min),
    .phi_max            (phi_max),
    .z_min              (z_min),
    .z_max              (z_max),
    .slope_cut          (slope_cut),
    .curv_cut           (curv_cut),
    .cut_valid          (cut_valid),
    .hit_drop           (hit_drop),
    .framing_error      (framing_error),
    .cell_drop          (cell_drop),
    .builder_saturated  (builder_saturated),
    .window_overflow    (window_overflow),
    .candidate_overflow (candidate_overflow),
    .slice_built        (slice_built),
    .slice_dropped      (slice_dropped),
    .link_overflow      (link_overflow)
  );

endmodule
