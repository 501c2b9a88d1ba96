// ===========================================================================
// koocanusa_ca.sv -- segment linker top level
// ===========================================================================

module koocanusa_ca #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] hit0_tdata,
  input  logic        hit0_tuser,
  input  logic        hit0_tlast,
  input  logic        hit0_tvalid,
  output logic        hit0_tready,
  input  logic [31:0] hit1_tdata,
  input  logic        hit1_tuser,
  input  logic        hit1_tlast,
  input  logic        hit1_tvalid,
  output logic        hit1_tready,
  input  logic [31:0] hit2_tdata,
  input  logic        hit2_tuser,
  input  logic        hit2_tlast,
  input  logic        hit2_tvalid,
  output logic        hit2_tready,
  input  logic [31:0] hit3_tdata,
  input  logic        hit3_tuser,
  input  logic        hit3_tlast,
  input  logic        hit3_tvalid,
  output logic        hit3_tready,
  input  logic [31:0] hit4_tdata,
  input  logic        hit4_tuser,
  input  logic        hit4_tlast,
  input  logic        hit4_tvalid,
  output logic        hit4_tready,

  output logic [63:0] readout_tdata,
  output logic        readout_tlast,
  output logic        readout_tvalid,
  input  logic        readout_tready,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                  core_rst_n;

  logic [4:0][31:0]      hit_tdata;
  logic [4:0]            hit_tuser;
  logic [4:0]            hit_tlast;
  logic [4:0]            hit_tvalid;
  logic [4:0]            hit_tready;

  logic [4:0]            release_half;
  logic [4:0]            closed_valid;
  logic [4:0]            closed_half;
  logic [4:0][15:0]      closed_slice;
  logic [4:0][7:0]       closed_count;
  logic [4:0]            closed_overflow;
  logic [4:0]            hit_drop;
  logic [4:0]            framing_error;

  logic [4:0]            hb_wr_en;
  logic [4:0][7:0]       hb_wr_addr;
  logic [4:0][31:0]      hb_wr_data;
  logic [4:0]            hb_rd_en;
  logic [4:0][7:0]       hb_rd_addr;
  logic [4:0][31:0]      hb_rd_data;
  logic [4:0][1:0]       hb_req;
  logic [4:0][1:0][7:0]  hb_addr;
  logic [4:0][1:0]       hb_gnt;
  logic [4:0][1:0]       hb_rvalid;

  logic                  slice_start;
  logic [4:0]            read_half;
  logic [4:0][7:0]       hit_count;
  logic                  link_start;
  logic [15:0]           slice_number;
  logic [5:0]            trailer_flags;
  logic                  slice_done;
  logic                  reset_trailer_done;
  logic                  slice_built;
  logic [4:0]            slice_dropped;

  logic [3:0][15:0]      phi_min;
  logic [3:0][15:0]      phi_max;
  logic [3:0][15:0]      z_min;
  logic [3:0][15:0]      z_max;
  logic [2:0][9:0]       slope_cut;
  logic [2:0][9:0]       curv_cut;
  logic                  cut_valid;

  logic [3:0]            inner_req;
  logic [3:0][7:0]       inner_addr;
  logic [3:0]            outer_req;
  logic [3:0][7:0]       outer_addr;
  logic [3:0]            build_done;
  logic [3:0][7:0]       cell_count;
  logic [3:0]            cell_drop;
  logic [3:0]            cell_overflow;
  logic [3:0]            builder_saturated;

  logic [3:0]            cell_wr_en;
  logic [3:0][7:0]       cell_wr_addr;
  logic [3:0][47:0]      cell_wr_data;
  logic [3:0][1:0]       cb_link_req;
  logic [3:0][1:0][7:0]  cb_link_addr;
  logic [3:0][1:0]       cb_link_gnt;
  logic [3:0][1:0]       cb_link_rvalid;
  logic [3:0]            cb_readout_req;
  logic [3:0][7:0]       cb_readout_addr;
  logic [3:0]            cb_readout_gnt;
  logic [3:0]            cb_readout_rvalid;
  logic [3:0]            cb_en;
  logic [3:0]            cb_we;
  logic [3:0][7:0]       cb_addr;
  logic [3:0][47:0]      cb_wr_data;
  logic [3:0][47:0]      cb_rd_data;

  logic [2:0]            link_inner_req;
  logic [2:0][7:0]       link_inner_addr;
  logic [2:0]            link_outer_req;
  logic [2:0][7:0]       link_outer_addr;
  logic [2:0]            link_done;
  logic [2:0]            window_overflow;
  logic [2:0]            candidate_overflow;

  logic [2:0]            nb_wr_en;
  logic [2:0][7:0]       nb_wr_addr;
  logic [2:0][31:0]      nb_wr_data;
  logic [2:0]            nb_rd_en;
  logic [2:0][7:0]       nb_rd_addr;
  logic [2:0][31:0]      nb_rd_data;

  // ---------------------------------------------------------------------------
  // Hit ports
  // ---------------------------------------------------------------------------

  assign hit_tdata  = {hit4_tdata,  hit3_tdata,  hit2_tdata,  hit1_tdata,  hit0_tdata};
  assign hit_tuser  = {hit4_tuser,  hit3_tuser,  hit2_tuser,  hit1_tuser,  hit0_tuser};
  assign hit_tlast  = {hit4_tlast,  hit3_tlast,  hit2_tlast,  hit1_tlast,  hit0_tlast};
  assign hit_tvalid = {hit4_tvalid, hit3_tvalid, hit2_tvalid, hit1_tvalid, hit0_tvalid};

  assign hit0_tready = hit_tready[0];
  assign hit1_tready = hit_tready[1];
  assign hit2_tready = hit_tready[2];
  assign hit3_tready = hit_tready[3];
  assign hit4_tready = hit_tready[4];

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // The chains are stitched in the flow, so scan_in stays unread here.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Control, resets and cuts
  // ---------------------------------------------------------------------------

  kca_control u_control (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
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
    .link_overflow      (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  kca_sequencer u_sequencer (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .closed_valid       (closed_valid),
    .closed_half        (closed_half),
    .closed_slice       (closed_slice),
    .closed_count       (closed_count),
    .closed_overflow    (closed_overflow),
    .release_half       (release_half),
    .cut_valid          (cut_valid),
    .reset_trailer_done (reset_trailer_done),
    .slice_done         (slice_done),
    .build_done         (build_done),
    .cell_overflow      (cell_overflow),
    .builder_saturated  (builder_saturated),
    .window_overflow    (window_overflow),
    .candidate_overflow (candidate_overflow),
    .slice_start        (slice_start),
    .read_half          (read_half),
    .hit_count          (hit_count),
    .link_start         (link_start),
    .slice_number       (slice_number),
    .trailer_flags      (trailer_flags),
    .slice_built        (slice_built),
    .slice_dropped      (slice_dropped)
  );

  // ---------------------------------------------------------------------------
  // Ingress and hit buffers
  // ---------------------------------------------------------------------------

  kca_ingress u_ingress0 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .tdata           (hit_tdata[0]),
    .tuser           (hit_tuser[0]),
    .tlast           (hit_tlast[0]),
    .tvalid          (hit_tvalid[0]),
    .tready          (hit_tready[0]),
    .release_half    (release_half[0]),
    .closed_valid    (closed_valid[0]),
    .closed_half     (closed_half[0]),
    .closed_slice    (closed_slice[0]),
    .closed_count    (closed_count[0]),
    .closed_overflow (closed_overflow[0]),
    .wr_en           (hb_wr_en[0]),
    .wr_addr         (hb_wr_addr[0]),
    .wr_data         (hb_wr_data[0]),
    .hit_drop        (hit_drop[0]),
    .framing_error   (framing_error[0])
  );

  kca_sram_2p u_hit_buffer0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (hb_wr_en[0]),
    .wr_addr    (hb_wr_addr[0]),
    .wr_data    (hb_wr_data[0]),
    .rd_en      (hb_rd_en[0]),
    .rd_addr    (hb_rd_addr[0]),
    .rd_data    (hb_rd_data[0])
  );

  kca_ingress u_ingress1 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .tdata           (hit_tdata[1]),
    .tuser           (hit_tuser[1]),
    .tlast           (hit_tlast[1]),
    .tvalid          (hit_tvalid[1]),
    .tready          (hit_tready[1]),
    .release_half    (release_half[1]),
    .closed_valid    (closed_valid[1]),
    .closed_half     (closed_half[1]),
    .closed_slice    (closed_slice[1]),
    .closed_count    (closed_count[1]),
    .closed_overflow (closed_overflow[1]),
    .wr_en           (hb_wr_en[1]),
    .wr_addr         (hb_wr_addr[1]),
    .wr_data         (hb_wr_data[1]),
    .hit_drop        (hit_drop[1]),
    .framing_error   (framing_error[1])
  );

  kca_sram_2p u_hit_buffer1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (hb_wr_en[1]),
    .wr_addr    (hb_wr_addr[1]),
    .wr_data    (hb_wr_data[1]),
    .rd_en      (hb_rd_en[1]),
    .rd_addr    (hb_rd_addr[1]),
    .rd_data    (hb_rd_data[1])
  );

  kca_ingress u_ingress2 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .tdata           (hit_tdata[2]),
    .tuser           (hit_tuser[2]),
    .tlast           (hit_tlast[2]),
    .tvalid          (hit_tvalid[2]),
    .tready          (hit_tready[2]),
    .release_half    (release_half[2]),
    .closed_valid    (closed_valid[2]),
    .closed_half     (closed_half[2]),
    .closed_slice    (closed_slice[2]),
    .closed_count    (closed_count[2]),
    .closed_overflow (closed_overflow[2]),
    .wr_en           (hb_wr_en[2]),
    .wr_addr         (hb_wr_addr[2]),
    .wr_data         (hb_wr_data[2]),
    .hit_drop        (hit_drop[2]),
    .framing_error   (framing_error[2])
  );

  kca_sram_2p u_hit_buffer2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (hb_wr_en[2]),
    .wr_addr    (hb_wr_addr[2]),
    .wr_data    (hb_wr_data[2]),
    .rd_en      (hb_rd_en[2]),
    .rd_addr    (hb_rd_addr[2]),
    .rd_data    (hb_rd_data[2])
  );

  kca_ingress u_ingress3 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .tdata           (hit_tdata[3]),
    .tuser           (hit_tuser[3]),
    .tlast           (hit_tlast[3]),
    .tvalid          (hit_tvalid[3]),
    .tready          (hit_tready[3]),
    .release_half    (release_half[3]),
    .closed_valid    (closed_valid[3]),
    .closed_half     (closed_half[3]),
    .closed_slice    (closed_slice[3]),
    .closed_count    (closed_count[3]),
    .closed_overflow (closed_overflow[3]),
    .wr_en           (hb_wr_en[3]),
    .wr_addr         (hb_wr_addr[3]),
    .wr_data         (hb_wr_data[3]),
    .hit_drop        (hit_drop[3]),
    .framing_error   (framing_error[3])
  );

  kca_sram_2p u_hit_buffer3 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (hb_wr_en[3]),
    .wr_addr    (hb_wr_addr[3]),
    .wr_data    (hb_wr_data[3]),
    .rd_en      (hb_rd_en[3]),
    .rd_addr    (hb_rd_addr[3]),
    .rd_data    (hb_rd_data[3])
  );

  kca_ingress u_ingress4 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .tdata           (hit_tdata[4]),
    .tuser           (hit_tuser[4]),
    .tlast           (hit_tlast[4]),
    .tvalid          (hit_tvalid[4]),
    .tready          (hit_tready[4]),
    .release_half    (release_half[4]),
    .closed_valid    (closed_valid[4]),
    .closed_half     (closed_half[4]),
    .closed_slice    (closed_slice[4]),
    .closed_count    (closed_count[4]),
    .closed_overflow (closed_overflow[4]),
    .wr_en           (hb_wr_en[4]),
    .wr_addr         (hb_wr_addr[4]),
    .wr_data         (hb_wr_data[4]),
    .hit_drop        (hit_drop[4]),
    .framing_error   (framing_error[4])
  );

  kca_sram_2p u_hit_buffer4 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (hb_wr_en[4]),
    .wr_addr    (hb_wr_addr[4]),
    .wr_data    (hb_wr_data[4]),
    .rd_en      (hb_rd_en[4]),
    .rd_addr    (hb_rd_addr[4]),
    .rd_data    (hb_rd_data[4])
  );

  // ---------------------------------------------------------------------------
  // Hit buffer read ports
  // ---------------------------------------------------------------------------

  // Requester 0 is the outer read of builder N-1 and requester 1 the inner
  // read of builder N. Buffers 0 and 4 have one builder, and the unused
  // requester is tied off.
  assign hb_req[0]  = {inner_req[0], 1'b0};
  assign hb_req[1]  = {inner_req[1], outer_req[0]};
  assign hb_req[2]  = {inner_req[2], outer_req[1]};
  assign hb_req[3]  = {inner_req[3], outer_req[2]};
  assign hb_req[4]  = {1'b0, outer_req[3]};
  assign hb_addr[0] = {inner_addr[0], 8'd0};
  assign hb_addr[1] = {inner_addr[1], outer_addr[0]};
  assign hb_addr[2] = {inner_addr[2], outer_addr[1]};
  assign hb_addr[3] = {inner_addr[3], outer_addr[2]};
  assign hb_addr[4] = {8'd0, outer_addr[3]};

  kca_read_arbiter u_hit_port0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req        (hb_req[0]),
    .addr       (hb_addr[0]),
    .gnt        (hb_gnt[0]),
    .rvalid     (hb_rvalid[0]),
    .rd_en      (hb_rd_en[0]),
    .rd_addr    (hb_rd_addr[0])
  );

  kca_read_arbiter u_hit_port1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req        (hb_req[1]),
    .addr       (hb_addr[1]),
    .gnt        (hb_gnt[1]),
    .rvalid     (hb_rvalid[1]),
    .rd_en      (hb_rd_en[1]),
    .rd_addr    (hb_rd_addr[1])
  );

  kca_read_arbiter u_hit_port2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req        (hb_req[2]),
    .addr       (hb_addr[2]),
    .gnt        (hb_gnt[2]),
    .rvalid     (hb_rvalid[2]),
    .rd_en      (hb_rd_en[2]),
    .rd_addr    (hb_rd_addr[2])
  );

  kca_read_arbiter u_hit_port3 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req        (hb_req[3]),
    .addr       (hb_addr[3]),
    .gnt        (hb_gnt[3]),
    .rvalid     (hb_rvalid[3]),
    .rd_en      (hb_rd_en[3]),
    .rd_addr    (hb_rd_addr[3])
  );

  kca_read_arbiter u_hit_port4 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req        (hb_req[4]),
    .addr       (hb_addr[4]),
    .gnt        (hb_gnt[4]),
    .rvalid     (hb_rvalid[4]),
    .rd_en      (hb_rd_en[4]),
    .rd_addr    (hb_rd_addr[4])
  );

  // ---------------------------------------------------------------------------
  // Doublet builders
  // ---------------------------------------------------------------------------

  kca_builder #(
    .LANES (LANES),
    .PAIR  (0)
  ) u_builder0 (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .slice_start       (slice_start),
    .phi_min           (phi_min[0]),
    .phi_max           (phi_max[0]),
    .z_min             (z_min[0]),
    .z_max             (z_max[0]),
    .inner_half        (read_half[0]),
    .outer_half        (read_half[1]),
    .inner_count       (hit_count[0]),
    .outer_count       (hit_count[1]),
    .inner_req         (inner_req[0]),
    .inner_addr        (inner_addr[0]),
    .inner_gnt         (hb_gnt[0][1]),
    .inner_rvalid      (hb_rvalid[0][1]),
    .inner_rdata       (hb_rd_data[0]),
    .outer_req         (outer_req[0]),
    .outer_addr        (outer_addr[0]),
    .outer_gnt         (hb_gnt[1][0]),
    .outer_rvalid      (hb_rvalid[1][0]),
    .outer_rdata       (hb_rd_data[1]),
    .cell_wr_en        (cell_wr_en[0]),
    .cell_wr_addr      (cell_wr_addr[0]),
    .cell_wr_data      (cell_wr_data[0]),
    .build_done        (build_done[0]),
    .cell_count        (cell_count[0]),
    .cell_drop         (cell_drop[0]),
    .cell_overflow     (cell_overflow[0]),
    .builder_saturated (builder_saturated[0])
  );

  kca_builder #(
    .LANES (LANES),
    .PAIR  (1)
  ) u_builder1 (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .slice_start       (slice_start),
    .phi_min           (phi_min[1]),
    .phi_max           (phi_max[1]),
    .z_min             (z_min[1]),
    .z_max             (z_max[1]),
    .inner_half        (read_half[1]),
    .outer_half        (read_half[2]),
    .inner_count       (hit_count[1]),
    .outer_count       (hit_count[2]),
    .inner_req         (inner_req[1]),
    .inner_addr        (inner_addr[1]),
    .inner_gnt         (hb_gnt[1][1]),
    .inner_rvalid      (hb_rvalid[1][1]),
    .inner_rdata       (hb_rd_data[1]),
    .outer_req         (outer_req[1]),
    .outer_addr        (outer_addr[1]),
    .outer_gnt         (hb_gnt[2][0]),
    .outer_rvalid      (hb_rvalid[2][0]),
    .outer_rdata       (hb_rd_data[2]),
    .cell_wr_en        (cell_wr_en[1]),
    .cell_wr_addr      (cell_wr_addr[1]),
    .cell_wr_data      (cell_wr_data[1]),
    .build_done        (build_done[1]),
    .cell_count        (cell_count[1]),
    .cell_drop         (cell_drop[1]),
    .cell_overflow     (cell_overflow[1]),
    .builder_saturated (builder_saturated[1])
  );

  kca_builder #(
    .LANES (LANES),
    .PAIR  (2)
  ) u_builder2 (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .slice_start       (slice_start),
    .phi_min           (phi_min[2]),
    .phi_max           (phi_max[2]),
    .z_min             (z_min[2]),
    .z_max             (z_max[2]),
    .inner_half        (read_half[2]),
    .outer_half        (read_half[3]),
    .inner_count       (hit_count[2]),
    .outer_count       (hit_count[3]),
    .inner_req         (inner_req[2]),
    .inner_addr        (inner_addr[2]),
    .inner_gnt         (hb_gnt[2][1]),
    .inner_rvalid      (hb_rvalid[2][1]),
    .inner_rdata       (hb_rd_data[2]),
    .outer_req         (outer_req[2]),
    .outer_addr        (outer_addr[2]),
    .outer_gnt         (hb_gnt[3][0]),
    .outer_rvalid      (hb_rvalid[3][0]),
    .outer_rdata       (hb_rd_data[3]),
    .cell_wr_en        (cell_wr_en[2]),
    .cell_wr_addr      (cell_wr_addr[2]),
    .cell_wr_data      (cell_wr_data[2]),
    .build_done        (build_done[2]),
    .cell_count        (cell_count[2]),
    .cell_drop         (cell_drop[2]),
    .cell_overflow     (cell_overflow[2]),
    .builder_saturated (builder_saturated[2])
  );

  kca_builder #(
    .LANES (LANES),
    .PAIR  (3)
  ) u_builder3 (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .slice_start       (slice_start),
    .phi_min           (phi_min[3]),
    .phi_max           (phi_max[3]),
    .z_min             (z_min[3]),
    .z_max             (z_max[3]),
    .inner_half        (read_half[3]),
    .outer_half        (read_half[4]),
    .inner_count       (hit_count[3]),
    .outer_count       (hit_count[4]),
    .inner_req         (inner_req[3]),
    .inner_addr        (inner_addr[3]),
    .inner_gnt         (hb_gnt[3][1]),
    .inner_rvalid      (hb_rvalid[3][1]),
    .inner_rdata       (hb_rd_data[3]),
    .outer_req         (outer_req[3]),
    .outer_addr        (outer_addr[3]),
    .outer_gnt         (hb_gnt[4][0]),
    .outer_rvalid      (hb_rvalid[4][0]),
    .outer_rdata       (hb_rd_data[4]),
    .cell_wr_en        (cell_wr_en[3]),
    .cell_wr_addr      (cell_wr_addr[3]),
    .cell_wr_data      (cell_wr_data[3]),
    .build_done        (build_done[3]),
    .cell_count        (cell_count[3]),
    .cell_drop         (cell_drop[3]),
    .cell_overflow     (cell_overflow[3]),
    .builder_saturated (builder_saturated[3])
  );

  // ---------------------------------------------------------------------------
  // Cell bank ports and cell banks
  // ---------------------------------------------------------------------------

  // Requester 0 is the outer stream of linker N-1 and requester 1 the fill
  // of linker N. Banks 0 and 3 have one linker, and the unused requester is
  // tied off.
  assign cb_link_req[0]  = {link_inner_req[0], 1'b0};
  assign cb_link_req[1]  = {link_inner_req[1], link_outer_req[0]};
  assign cb_link_req[2]  = {link_inner_req[2], link_outer_req[1]};
  assign cb_link_req[3]  = {1'b0, link_outer_req[2]};
  assign cb_link_addr[0] = {link_inner_addr[0], 8'd0};
  assign cb_link_addr[1] = {link_inner_addr[1], link_outer_addr[0]};
  assign cb_link_addr[2] = {link_inner_addr[2], link_outer_addr[1]};
  assign cb_link_addr[3] = {8'd0, link_outer_addr[2]};

  kca_cell_port u_cell_port0 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (cell_wr_en[0]),
    .build_wr_addr  (cell_wr_addr[0]),
    .build_wr_data  (cell_wr_data[0]),
    .link_req       (cb_link_req[0]),
    .link_addr      (cb_link_addr[0]),
    .link_gnt       (cb_link_gnt[0]),
    .link_rvalid    (cb_link_rvalid[0]),
    .readout_req    (cb_readout_req[0]),
    .readout_addr   (cb_readout_addr[0]),
    .readout_gnt    (cb_readout_gnt[0]),
    .readout_rvalid (cb_readout_rvalid[0]),
    .sram_en        (cb_en[0]),
    .sram_we        (cb_we[0]),
    .sram_addr      (cb_addr[0]),
    .sram_wr_data   (cb_wr_data[0])
  );

  kca_sram_1p u_cell_bank0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (cb_en[0]),
    .we         (cb_we[0]),
    .addr       (cb_addr[0]),
    .wr_data    (cb_wr_data[0]),
    .rd_data    (cb_rd_data[0])
  );

  kca_cell_port u_cell_port1 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (cell_wr_en[1]),
    .build_wr_addr  (cell_wr_addr[1]),
    .build_wr_data  (cell_wr_data[1]),
    .link_req       (cb_link_req[1]),
    .link_addr      (cb_link_addr[1]),
    .link_gnt       (cb_link_gnt[1]),
    .link_rvalid    (cb_link_rvalid[1]),
    .readout_req    (cb_readout_req[1]),
    .readout_addr   (cb_readout_addr[1]),
    .readout_gnt    (cb_readout_gnt[1]),
    .readout_rvalid (cb_readout_rvalid[1]),
    .sram_en        (cb_en[1]),
    .sram_we        (cb_we[1]),
    .sram_addr      (cb_addr[1]),
    .sram_wr_data   (cb_wr_data[1])
  );

  kca_sram_1p u_cell_bank1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (cb_en[1]),
    .we         (cb_we[1]),
    .addr       (cb_addr[1]),
    .wr_data    (cb_wr_data[1]),
    .rd_data    (cb_rd_data[1])
  );

  kca_cell_port u_cell_port2 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (cell_wr_en[2]),
    .build_wr_addr  (cell_wr_addr[2]),
    .build_wr_data  (cell_wr_data[2]),
    .link_req       (cb_link_req[2]),
    .link_addr      (cb_link_addr[2]),
    .link_gnt       (cb_link_gnt[2]),
    .link_rvalid    (cb_link_rvalid[2]),
    .readout_req    (cb_readout_req[2]),
    .readout_addr   (cb_readout_addr[2]),
    .readout_gnt    (cb_readout_gnt[2]),
    .readout_rvalid (cb_readout_rvalid[2]),
    .sram_en        (cb_en[2]),
    .sram_we        (cb_we[2]),
    .sram_addr      (cb_addr[2]),
    .sram_wr_data   (cb_wr_data[2])
  );

  kca_sram_1p u_cell_bank2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (cb_en[2]),
    .we         (cb_we[2]),
    .addr       (cb_addr[2]),
    .wr_data    (cb_wr_data[2]),
    .rd_data    (cb_rd_data[2])
  );

  kca_cell_port u_cell_port3 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .build_wr_en    (cell_wr_en[3]),
    .build_wr_addr  (cell_wr_addr[3]),
    .build_wr_data  (cell_wr_data[3]),
    .link_req       (cb_link_req[3]),
    .link_addr      (cb_link_addr[3]),
    .link_gnt       (cb_link_gnt[3]),
    .link_rvalid    (cb_link_rvalid[3]),
    .readout_req    (cb_readout_req[3]),
    .readout_addr   (cb_readout_addr[3]),
    .readout_gnt    (cb_readout_gnt[3]),
    .readout_rvalid (cb_readout_rvalid[3]),
    .sram_en        (cb_en[3]),
    .sram_we        (cb_we[3]),
    .sram_addr      (cb_addr[3]),
    .sram_wr_data   (cb_wr_data[3])
  );

  kca_sram_1p u_cell_bank3 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .en         (cb_en[3]),
    .we         (cb_we[3]),
    .addr       (cb_addr[3]),
    .wr_data    (cb_wr_data[3]),
    .rd_data    (cb_rd_data[3])
  );

  // ---------------------------------------------------------------------------
  // Linkers and neighbour banks
  // ---------------------------------------------------------------------------

  // links_over_four is left open here. The linker keeps the net for the
  // B stepping.
  kca_linker #(
    .LANES (LANES)
  ) u_linker0 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .slice_start        (slice_start),
    .slope_cut          (slope_cut[0]),
    .curv_cut           (curv_cut[0]),
    .link_start         (link_start),
    .inner_count        (cell_count[0]),
    .outer_count        (cell_count[1]),
    .inner_req          (link_inner_req[0]),
    .inner_addr         (link_inner_addr[0]),
    .inner_gnt          (cb_link_gnt[0][1]),
    .inner_rvalid       (cb_link_rvalid[0][1]),
    .inner_rdata        (cb_rd_data[0]),
    .outer_req          (link_outer_req[0]),
    .outer_addr         (link_outer_addr[0]),
    .outer_gnt          (cb_link_gnt[1][0]),
    .outer_rvalid       (cb_link_rvalid[1][0]),
    .outer_rdata        (cb_rd_data[1]),
    .nb_wr_en           (nb_wr_en[0]),
    .nb_wr_addr         (nb_wr_addr[0]),
    .nb_wr_data         (nb_wr_data[0]),
    .link_done          (link_done[0]),
    .window_overflow    (window_overflow[0]),
    .candidate_overflow (candidate_overflow[0]),
    .links_over_four    ()
  );

  kca_sram_2p u_neighbour_bank0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (nb_wr_en[0]),
    .wr_addr    (nb_wr_addr[0]),
    .wr_data    (nb_wr_data[0]),
    .rd_en      (nb_rd_en[0]),
    .rd_addr    (nb_rd_addr[0]),
    .rd_data    (nb_rd_data[0])
  );

  kca_linker #(
    .LANES (LANES)
  ) u_linker1 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .slice_start        (slice_start),
    .slope_cut          (slope_cut[1]),
    .curv_cut           (curv_cut[1]),
    .link_start         (link_start),
    .inner_count        (cell_count[1]),
    .outer_count        (cell_count[2]),
    .inner_req          (link_inner_req[1]),
    .inner_addr         (link_inner_addr[1]),
    .inner_gnt          (cb_link_gnt[1][1]),
    .inner_rvalid       (cb_link_rvalid[1][1]),
    .inner_rdata        (cb_rd_data[1]),
    .outer_req          (link_outer_req[1]),
    .outer_addr         (link_outer_addr[1]),
    .outer_gnt          (cb_link_gnt[2][0]),
    .outer_rvalid       (cb_link_rvalid[2][0]),
    .outer_rdata        (cb_rd_data[2]),
    .nb_wr_en           (nb_wr_en[1]),
    .nb_wr_addr         (nb_wr_addr[1]),
    .nb_wr_data         (nb_wr_data[1]),
    .link_done          (link_done[1]),
    .window_overflow    (window_overflow[1]),
    .candidate_overflow (candidate_overflow[1]),
    .links_over_four    ()
  );

  kca_sram_2p u_neighbour_bank1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (nb_wr_en[1]),
    .wr_addr    (nb_wr_addr[1]),
    .wr_data    (nb_wr_data[1]),
    .rd_en      (nb_rd_en[1]),
    .rd_addr    (nb_rd_addr[1]),
    .rd_data    (nb_rd_data[1])
  );

  kca_linker #(
    .LANES (LANES)
  ) u_linker2 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .slice_start        (slice_start),
    .slope_cut          (slope_cut[2]),
    .curv_cut           (curv_cut[2]),
    .link_start         (link_start),
    .inner_count        (cell_count[2]),
    .outer_count        (cell_count[3]),
    .inner_req          (link_inner_req[2]),
    .inner_addr         (link_inner_addr[2]),
    .inner_gnt          (cb_link_gnt[2][1]),
    .inner_rvalid       (cb_link_rvalid[2][1]),
    .inner_rdata        (cb_rd_data[2]),
    .outer_req          (link_outer_req[2]),
    .outer_addr         (link_outer_addr[2]),
    .outer_gnt          (cb_link_gnt[3][0]),
    .outer_rvalid       (cb_link_rvalid[3][0]),
    .outer_rdata        (cb_rd_data[3]),
    .nb_wr_en           (nb_wr_en[2]),
    .nb_wr_addr         (nb_wr_addr[2]),
    .nb_wr_data         (nb_wr_data[2]),
    .link_done          (link_done[2]),
    .window_overflow    (window_overflow[2]),
    .candidate_overflow (candidate_overflow[2]),
    .links_over_four    ()
  );

  kca_sram_2p u_neighbour_bank2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .wr_en      (nb_wr_en[2]),
    .wr_addr    (nb_wr_addr[2]),
    .wr_data    (nb_wr_data[2]),
    .rd_en      (nb_rd_en[2]),
    .rd_addr    (nb_rd_addr[2]),
    .rd_data    (nb_rd_data[2])
  );

  // ---------------------------------------------------------------------------
  // Evolution and readout
  // ---------------------------------------------------------------------------

  kca_readout u_readout (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .link_start         (link_start),
    .link_done          (link_done),
    .cell_count         (cell_count),
    .slice_number       (slice_number),
    .trailer_flags      (trailer_flags),
    .cell_req           (cb_readout_req),
    .cell_addr          (cb_readout_addr),
    .cell_gnt           (cb_readout_gnt),
    .cell_rvalid        (cb_readout_rvalid),
    .cell_rdata         (cb_rd_data),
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
