// ===========================================================================
// linker_active.sv -- inner stream request with the mutated active term
// ===========================================================================

module linker_active #(
  parameter bit STUCK = 1'b1
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        slice_start,
  input logic [9:0]  slope_cut,
  input logic [9:0]  curv_cut,
  input logic        link_start,
  input logic [7:0]  inner_count,
  input logic [7:0]  outer_count,
  input logic        inner_gnt,
  input logic        inner_rvalid,
  input logic [47:0] inner_rdata,
  input logic        outer_gnt,
  input logic        outer_rvalid,
  input logic [47:0] outer_rdata
);

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic       inner_req;
  logic       outer_req;
  logic       link_done;
  logic [7:0] inner_addr;
  logic [7:0] outer_addr;

  kca_linker #(
    .LANES (4)
  ) u_linker (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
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
    .nb_wr_en           (),
    .nb_wr_addr         (),
    .nb_wr_data         (),
    .link_done          (link_done),
    .window_overflow    (),
    .candidate_overflow (),
    .links_over_four    ()
  );

  // ==========================================================================
  // Environment of u_linker0
  // ==========================================================================

  // Each granted read returns two cycles later, as kca_cell_port does. The
  // fill port is granted at once, because bank 0 has no second linker and
  // builder 0 writes only before link_start. link_start is one pulse per
  // link and comes only while the linker is idle. scan_en is low in
  // functional mode.
  logic [1:0] inner_return;
  logic [1:0] outer_return;
  logic       linking;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_return <= '0;
      outer_return <= '0;
      linking      <= 1'b0;
    end else begin
      inner_return <= {inner_return[0], inner_req && inner_gnt};
      outer_return <= {outer_return[0], outer_req && outer_gnt};
      if (link_start) begin
        linking <= 1'b1;
      end else if (link_done) begin
        linking <= 1'b0;
      end
    end
  end

  always_comb begin
    assume (!scan_en);
    assume (inner_rvalid == inner_return[1]);
    assume (outer_rvalid == outer_return[1]);
    if (inner_req) begin
      assume (inner_gnt);
    end
    if (linking) begin
      assume (!link_start);
    end
  end

  // ==========================================================================
  // Request decision of the mutant
  // ==========================================================================

  // The mutant has the same registers and differs only in the active input
  // of u_inner_stream, which only req_next reads, and req_next is not taken
  // in a restart cycle. Equal next requests in every reachable state keep
  // both units in the same state, so their outputs are equal in every cycle
  // after reset.
  logic mutant_active;
  logic mutant_req_next;

  assign mutant_active = u_linker.busy && STUCK;
  assign mutant_req_next = (u_linker.u_inner_stream.req_q && !inner_gnt)
                        || (mutant_active
                            && (u_linker.u_inner_stream.granted ? u_linker.u_inner_stream.more_after
                                                                : u_linker.u_inner_stream.more)
                            && u_linker.u_inner_stream.room);

  // Helper invariants
  // With the fill port granted at once, the inner stream holds four cells
  // (head, queue and reads in flight) from the fifth cycle after restart
  // until the count runs out. No outer cell can arrive before that, and
  // with no outer cell the link ends in the restart cycle.
  logic [2:0] inner_held;
  logic [2:0] outer_held;
  logic       inner_more;

  assign inner_held = 3'(u_linker.u_inner_stream.head_present) + 3'(u_linker.u_inner_stream.level)
                    + 3'(u_linker.u_inner_stream.in_flight) + 3'(u_linker.u_inner_stream.req_q);
  assign outer_held = 3'(u_linker.u_outer_stream.head_present) + 3'(u_linker.u_outer_stream.level)
                    + 3'(u_linker.u_outer_stream.in_flight) + 3'(u_linker.u_outer_stream.req_q);
  assign inner_more = u_linker.u_inner_stream.req_q ? u_linker.u_inner_stream.more_after
                                                    : u_linker.u_inner_stream.more;

  // Cells granted so far, counted from where they are now
  logic [8:0] outer_granted;
  logic [8:0] inner_granted;

  assign outer_granted = 9'(u_linker.outer_address) + 9'(u_linker.outer_valid)
                       + 9'(u_linker.u_outer_stream.g_stage.first_valid)
                       + 9'(u_linker.u_outer_stream.g_stage.second_valid)
                       + 9'(u_linker.u_outer_stream.head_present) + 9'(u_linker.u_outer_stream.level)
                       + 9'(u_linker.u_outer_stream.in_flight);
  assign inner_granted = 9'(u_linker.inner_taken) + 9'(u_linker.u_inner_stream.head_present)
                       + 9'(u_linker.u_inner_stream.level) + 9'(u_linker.u_inner_stream.in_flight);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end else begin
      assert (u_linker.u_inner_stream.active == (u_linker.busy && !u_linker.outer_all_done));
      assert (u_linker.u_inner_stream.restart || (mutant_req_next == u_linker.u_inner_stream.req_next));
      assert (u_linker.u_inner_stream.in_flight == 2'(inner_return[0]) + 2'(inner_return[1]));
      assert (u_linker.u_outer_stream.in_flight == 2'(outer_return[0]) + 2'(outer_return[1]));
      assert (inner_held <= 3'd4);
      assert (u_linker.u_inner_stream.g_direct.valid_copy == u_linker.u_inner_stream.head_present);
      assert (outer_held <= 3'd4);
      assert (linking == (u_linker.start || u_linker.busy || u_linker.link_done_q));
      if (!u_linker.busy) begin
        assert (!u_linker.u_inner_stream.req_q && (u_linker.u_inner_stream.in_flight == 2'd0)
                && !u_linker.u_outer_stream.req_q && (u_linker.u_outer_stream.in_flight == 2'd0)
                && !u_linker.lane_valid && !u_linker.pick_valid && !u_linker.result_valid
                && !u_linker.outer_valid && !u_linker.u_inner_stream.restart);
      end
      if (!u_linker.busy && !u_linker.start) begin
        assert (!u_linker.u_outer_stream.head_present && (u_linker.u_outer_stream.level == 2'd0)
                && !u_linker.u_outer_stream.g_stage.first_valid && !u_linker.u_outer_stream.g_stage.second_valid
                && (u_linker.outer_address == u_linker.outer_total));
      end
      if (u_linker.start) begin
        assert (!u_linker.busy);
      end
      if (u_linker.busy && (u_linker.outer_total == 8'd0)) begin
        assert (u_linker.u_inner_stream.restart);
      end
      if (u_linker.busy && !u_linker.u_inner_stream.restart) begin
        assert (outer_granted == 9'(u_linker.u_outer_stream.next_addr));
        assert (inner_granted == 9'(u_linker.u_inner_stream.next_addr));
        assert (u_linker.u_outer_stream.more == (u_linker.u_outer_stream.next_addr != u_linker.outer_total));
        assert (u_linker.u_outer_stream.more_after
                == ((u_linker.u_outer_stream.next_addr + 8'd1) != u_linker.outer_total));
        assert (u_linker.u_inner_stream.more == (u_linker.u_inner_stream.next_addr != u_linker.inner_total));
        assert (u_linker.u_inner_stream.more_after
                == ((u_linker.u_inner_stream.next_addr + 8'd1) != u_linker.inner_total));
        assert (9'(u_linker.u_outer_stream.next_addr) <= 9'(u_linker.outer_total));
        assert (9'(u_linker.u_inner_stream.next_addr) <= 9'(u_linker.inner_total));
        assert (!u_linker.u_outer_stream.req_q || u_linker.u_outer_stream.more);
        assert (!u_linker.u_inner_stream.req_q || u_linker.u_inner_stream.more);
      end
      if (u_linker.busy && !u_linker.u_inner_stream.restart && inner_more && (inner_held < 3'd4)) begin
        assert (!u_linker.u_inner_stream.g_direct.valid_copy && (u_linker.u_inner_stream.level == 2'd0)
                && !u_linker.u_inner_stream.head_present
                && !u_linker.u_outer_stream.head_present && (u_linker.u_outer_stream.level == 2'd0)
                && !u_linker.u_outer_stream.g_stage.first_valid && !u_linker.u_outer_stream.g_stage.second_valid
                && !u_linker.outer_valid && (u_linker.outer_address == 8'd0)
                && ((inner_held > 3'd2) || !outer_return[1])
                && ((inner_held > 3'd1) || !outer_return[0])
                && ((inner_held > 3'd0) || !u_linker.u_outer_stream.req_q));
      end
    end
  end

endmodule
