// ===========================================================================
// builder_prefix.sv -- prefix registers of builder 1 outside step 0
// ===========================================================================

module builder_prefix #(
  parameter bit STUCK = 1'b1
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        slice_start,
  input logic [15:0] phi_min,
  input logic [15:0] phi_max,
  input logic [15:0] z_min,
  input logic [15:0] z_max,
  input logic        inner_half,
  input logic        outer_half,
  input logic [7:0]  inner_count,
  input logic [7:0]  outer_count,
  input logic        inner_gnt,
  input logic        inner_rvalid,
  input logic [31:0] inner_rdata,
  input logic        outer_gnt,
  input logic        outer_rvalid,
  input logic [31:0] outer_rdata
);

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic inner_req;
  logic outer_req;

  kca_builder #(
    .LANES (4),
    .PAIR  (1)
  ) u_builder (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .slice_start       (slice_start),
    .phi_min           (phi_min),
    .phi_max           (phi_max),
    .z_min             (z_min),
    .z_max             (z_max),
    .inner_half        (inner_half),
    .outer_half        (outer_half),
    .inner_count       (inner_count),
    .outer_count       (outer_count),
    .inner_req         (inner_req),
    .inner_addr        (),
    .inner_gnt         (inner_gnt),
    .inner_rvalid      (inner_rvalid),
    .inner_rdata       (inner_rdata),
    .outer_req         (outer_req),
    .outer_addr        (),
    .outer_gnt         (outer_gnt),
    .outer_rvalid      (outer_rvalid),
    .outer_rdata       (outer_rdata),
    .cell_wr_en        (),
    .cell_wr_addr      (),
    .cell_wr_data      (),
    .build_done        (),
    .cell_count        (),
    .cell_drop         (),
    .cell_overflow     (),
    .builder_saturated ()
  );

  // ==========================================================================
  // Environment of u_builder1
  // ==========================================================================

  // Each granted read returns two cycles later, as kca_read_arbiter does.
  // Grants may wait, because both hit buffer ports are shared.
  logic [1:0] inner_return;
  logic [1:0] outer_return;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_return <= '0;
      outer_return <= '0;
    end else begin
      inner_return <= {inner_return[0], inner_req && inner_gnt};
      outer_return <= {outer_return[0], outer_req && outer_gnt};
    end
  end

  logic outer_return_valid_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_return_valid_q <= 1'b0;
    end else begin
      outer_return_valid_q <= outer_rvalid;
    end
  end

  always_comb begin
    assume (inner_rvalid == inner_return[1]);
    assume (outer_rvalid == outer_return[1]);
  end

  // ==========================================================================
  // Prefix registers
  // ==========================================================================

  // The mutant loads prefix_q, last_step_q and saturated_q in every cycle,
  // not only at step 0 (STUCK = 0 loads them never). Nothing else differs,
  // so it stays in the same state when these registers already hold what
  // they would load in every cycle where the two differ.
  // Helper invariants
  // A compare step other than 0 belongs to a current hit that issued with
  // its prefix ready. The prefix then ends at a filled entry above the hit
  // or at the last hit of the slice, so later window fills leave it as it
  // is, and the window neither advances nor refreshes before step 0.
  logic [4:0] window_count;
  logic [8:0] outer_requested;
  logic [8:0] inner_requested;

  always_comb begin
    window_count = '0;
    for (int k = 0; k < 20; k++) begin
      window_count = window_count + 5'(u_builder.window_filled[k]);
    end
  end

  assign inner_requested = 9'(u_builder.inner_popped) + 9'(u_builder.inner_filled[0]) + 9'(u_builder.inner_filled[1])
                         + 9'(u_builder.inner_filled[2]) + 9'(u_builder.inner_filled[3])
                         + 9'(u_builder.inner_filled[4]) + 9'(inner_return[0]) + 9'(inner_return[1])
                         + 9'(u_builder.inner_req_q);
  assign outer_requested = 9'(window_count) + 9'(u_builder.outer_inflight) + 9'(u_builder.outer_return_valid)
                         + 9'(u_builder.outer_req_q);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end else begin
      if (STUCK ? (u_builder.step != 2'd0) : (u_builder.u_clock_gate.enable && (u_builder.step == 2'd0))) begin
        assert ((u_builder.prefix_q == u_builder.in_prefix)
                && (u_builder.last_step_q == u_builder.last_step_now)
                && (u_builder.saturated_q == u_builder.in_prefix[15]));
      end
      if (u_builder.step != 2'd0) begin
        assert (u_builder.running && u_builder.current_valid && u_builder.prefix_ready);
        assert (u_builder.step <= u_builder.last_step_q);
      end
      assert (u_builder.running == (u_builder.state == 2'd1));
      if (u_builder.state == 2'd2) begin
        assert (u_builder.inner_done);
      end
      if (u_builder.state == 2'd0) begin
        assert (!u_builder.outer_req_q && (outer_return == 2'd0) && !u_builder.outer_return_valid
                && !u_builder.inner_req_q && (inner_return == 2'd0) && (u_builder.step == 2'd0));
      end
      assert (u_builder.idle_step == (u_builder.running && u_builder.current_valid && (u_builder.step == 2'd0)));
      for (int k = 0; k < 19; k++) begin
        assert (!u_builder.window_filled[k + 1] || u_builder.window_filled[k]);
      end
      if (!u_builder.start) begin
        for (int k = 0; k < 16; k++) begin
          assert (u_builder.exists[k] == ((9'(u_builder.window_start) + 9'(k)) < 9'(u_builder.outer_total)));
        end
        assert (outer_requested == 9'(u_builder.outer_next) - 9'(u_builder.window_start));
        assert (u_builder.outer_next <= u_builder.outer_total);
        assert (u_builder.window_start <= u_builder.outer_total);
        assert (u_builder.outer_left == u_builder.outer_total - u_builder.window_start);
        assert (outer_requested <= 9'd20);
        assert (inner_requested == 9'(u_builder.inner_next));
        assert (9'(u_builder.inner_next) <= 9'(u_builder.inner_popped) + 9'd5);
        assert (u_builder.inner_next <= u_builder.inner_total);
        for (int k = 0; k < 4; k++) begin
          assert (!u_builder.inner_filled[k + 1] || u_builder.inner_filled[k]);
        end
      end
      assert (u_builder.outer_inflight == 2'(outer_return[0]) + 2'(outer_return[1]));
      assert (u_builder.outer_return_valid == outer_return_valid_q);
    end
  end

endmodule
