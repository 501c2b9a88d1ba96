// ===========================================================================
// kca_builder.sv -- doublet builder of one layer pair
// ===========================================================================

module kca_builder #(
  parameter int LANES = 4,
  parameter int PAIR  = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        slice_start,
  input  logic [15:0] phi_min,
  input  logic [15:0] phi_max,
  input  logic [15:0] z_min,
  input  logic [15:0] z_max,
  input  logic        inner_half,
  input  logic        outer_half,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  input  logic [31:0] inner_rdata,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  input  logic [31:0] outer_rdata,
  output logic        cell_wr_en,
  output logic [7:0]  cell_wr_addr,
  output logic [47:0] cell_wr_data,
  output logic        build_done,
  output logic [7:0]  cell_count,
  output logic        cell_drop,
  output logic        builder_saturated
);

  localparam int W           = 4 * LANES;
  localparam int PREFETCH    = 3;
  localparam int DEPTH       = W + PREFETCH;
  localparam int INNER_DEPTH = 4;
  localparam int GROUPS      = 2;
  localparam int HIT_BITS    = 28;
  localparam int GROUP_BITS  = LANES * (HIT_BITS + 1) + HIT_BITS + 18;
  localparam int SCALE       = (PAIR == 0) ? 45 : ((PAIR == 1) ? 29 : 34);

  typedef struct packed {
    logic        split;
    logic [12:0] z;
    logic [13:0] phi;
  } hit_t;

  typedef struct packed {
    logic [LANES-1:0] mask;
    hit_t [LANES-1:0] lane;
    hit_t             inner;
    logic [6:0]       inner_index;
    logic [7:0]       window_start;
    logic [1:0]       step;
    logic             saturated;
  } group_t;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH
  } state_t;

  // (difference * SCALE) >>> 6 with the factored forms 45 = 9 * 5,
  // 29 = 32 - 4 + 1 and 34 = 32 + 2
  function automatic logic signed [15:0] scaled(input logic signed [14:0] difference);
    logic signed [21:0] extended;
    logic signed [21:0] nine;
    logic signed [21:0] product;
    extended = {{7{difference[14]}}, difference};
    if (SCALE == 45) begin
      nine    = (extended <<< 3) + extended;
      product = (nine <<< 2) + nine;
    end else if (SCALE == 29) begin
      product = (extended <<< 5) - (extended <<< 2) + extended;
    end else begin
      product = (extended <<< 5) + (extended <<< 1);
    end
    return product[21:6];
  endfunction

  function automatic logic [9:0] saturate(input logic signed [15:0] value);
    logic [9:0] result;
    if (value > 16'sd511) begin
      result = 10'h1FF;
    end else if (value < -16'sd512) begin
      result = 10'h200;
    end else begin
      result = 10'(value);
    end
    return result;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  state_t state;
  logic   build_done_q;
  logic   gated_clk;
  logic   start;

  assign start = slice_start && (state == IDLE);

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (slice_start || (state != IDLE) || build_done_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Slice parameters
  // ==========================================================================

  logic signed [15:0] phi_min_q;
  logic signed [15:0] phi_max_q;
  logic signed [15:0] z_min_q;
  logic signed [15:0] z_max_q;
  logic               inner_half_q;
  logic               outer_half_q;
  logic [7:0]         inner_total;
  logic [7:0]         outer_total;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phi_min_q    <= '0;
      phi_max_q    <= '0;
      z_min_q      <= '0;
      z_max_q      <= '0;
      inner_half_q <= 1'b0;
      outer_half_q <= 1'b0;
      inner_total  <= '0;
      outer_total  <= '0;
    end else if (start) begin
      phi_min_q    <= phi_min;
      phi_max_q    <= phi_max;
      z_min_q      <= z_min;
      z_max_q      <= z_max;
      inner_half_q <= inner_half;
      outer_half_q <= outer_half;
      inner_total  <= inner_count;
      outer_total  <= outer_count;
    end
  end

  // ==========================================================================
  // Inner hit reads
  // ==========================================================================

  logic                                inner_req_q;
  logic [7:0]                          inner_addr_q;
  logic [7:0]                          inner_next;
  logic [7:0]                          inner_taken;
  logic                                inner_want;
  logic                                inner_load;
  logic                                inner_bypass;
  hit_t                                next_inner;
  hit_t [INNER_DEPTH-1:0]              inner_entries;
  logic [INNER_DEPTH-1:0]              inner_filled;

  assign inner_want = (state == RUN)
                   && (inner_next < inner_total)
                   && ((inner_next - inner_taken) < 8'(INNER_DEPTH));

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_req_q  <= 1'b0;
      inner_addr_q <= '0;
      inner_next   <= '0;
    end else if (start) begin
      inner_req_q  <= 1'b0;
      inner_next   <= '0;
    end else if (!inner_req_q || inner_gnt) begin
      inner_req_q <= inner_want;
      if (inner_want) begin
        inner_addr_q <= {inner_half_q, inner_next[6:0]};
        inner_next   <= inner_next + 8'd1;
      end
    end
  end

  kca_builder_fifo #(
    .WIDTH (HIT_BITS),
    .DEPTH (INNER_DEPTH)
  ) u_inner_fifo (
    .clk        (gated_clk),
    .core_rst_n (core_rst_n),
    .clear      (start),
    .push       (inner_rvalid && !inner_bypass),
    .push_data  ({inner_rdata[31], inner_rdata[26:0]}),
    .pop        (inner_load && inner_filled[0]),
    .entries    (inner_entries),
    .filled     (inner_filled)
  );

  // ==========================================================================
  // Outer window reads
  // ==========================================================================

  logic                                outer_req_q;
  logic [7:0]                          outer_addr_q;
  logic [7:0]                          outer_next;
  logic [1:0]                          outer_inflight;
  logic                                outer_want;
  logic [7:0]                          outer_used;
  logic [7:0]                          window_start;
  logic [7:0]                          outer_left;
  logic                                advance;
  hit_t [DEPTH-1:0]                    window_entries;
  logic [DEPTH-1:0]                    window_filled;

  // Hits from window_start on, in flight or requested, occupy one entry each.
  // The entry freed by an advance in this cycle is already counted, which
  // takes one cycle out of the refill loop.
  assign outer_used = outer_next - window_start;
  assign outer_want = (state == RUN)
                   && (inner_total != 8'd0)
                   && (outer_next < outer_total)
                   && ((outer_used < 8'(DEPTH)) || advance);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_req_q  <= 1'b0;
      outer_addr_q <= '0;
      outer_next   <= '0;
    end else if (start) begin
      outer_req_q  <= 1'b0;
      outer_next   <= '0;
    end else if (!outer_req_q || outer_gnt) begin
      outer_req_q <= outer_want;
      if (outer_want) begin
        outer_addr_q <= {outer_half_q, outer_next[6:0]};
        outer_next   <= outer_next + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_inflight <= '0;
    end else begin
      outer_inflight <= outer_inflight + 2'(outer_req_q && outer_gnt) - 2'(outer_rvalid);
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_start <= '0;
      outer_left   <= '0;
    end else if (start) begin
      window_start <= '0;
      outer_left   <= outer_count;
    end else if (advance) begin
      window_start <= window_start + 8'd1;
      outer_left   <= outer_left - 8'd1;
    end
  end

  kca_builder_fifo #(
    .WIDTH (HIT_BITS),
    .DEPTH (DEPTH)
  ) u_window (
    .clk        (gated_clk),
    .core_rst_n (core_rst_n),
    .clear      (start),
    .push       (outer_rvalid),
    .push_data  ({outer_rdata[31], outer_rdata[26:0]}),
    .pop        (advance),
    .entries    (window_entries),
    .filled     (window_filled)
  );

  // ==========================================================================
  // Current inner hit
  // ==========================================================================

  logic               cur_valid;
  hit_t               cur_hit;
  logic [6:0]         cur_index;
  logic signed [16:0] cur_phi_low;
  logic signed [16:0] cur_phi_high;
  logic signed [16:0] cur_z_low;
  logic signed [16:0] cur_z_high;
  logic signed [16:0] head_phi;
  logic signed [16:0] head_z;
  logic               hit_finish;

  // An empty queue passes the returning hit straight on, which saves the
  // cycle that would otherwise need a fifth prefetch entry.
  assign next_inner   = inner_filled[0] ? inner_entries[0] : {inner_rdata[31], inner_rdata[26:0]};
  assign head_phi     = {3'b000, next_inner.phi};
  assign head_z       = 17'(signed'(next_inner.z));
  assign inner_load   = (state == RUN) && (inner_filled[0] || inner_rvalid) && (!cur_valid || hit_finish);
  assign inner_bypass = inner_load && !inner_filled[0];

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_valid    <= 1'b0;
      cur_hit      <= '0;
      cur_index    <= '0;
      cur_phi_low  <= '0;
      cur_phi_high <= '0;
      cur_z_low    <= '0;
      cur_z_high   <= '0;
      inner_taken  <= '0;
    end else if (start) begin
      cur_valid   <= 1'b0;
      inner_taken <= '0;
    end else if (inner_load) begin
      cur_valid    <= 1'b1;
      cur_hit      <= next_inner;
      cur_index    <= inner_taken[6:0];
      cur_phi_low  <= head_phi + {phi_min_q[15], phi_min_q};
      cur_phi_high <= head_phi + {phi_max_q[15], phi_max_q};
      cur_z_low    <= head_z + {z_min_q[15], z_min_q};
      cur_z_high   <= head_z + {z_max_q[15], z_max_q};
      inner_taken  <= inner_taken + 8'd1;
    end else if (hit_finish) begin
      cur_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Window evaluation
  // ==========================================================================

  logic signed [16:0] window_phi [W];
  logic [W-1:0]       filled;
  logic [W-1:0]       exists;
  logic [W-1:0]       above;
  logic [W-1:0]       stop;
  logic [W-1:0]       in_prefix;
  logic               prefix_ready;
  logic               head_below;
  logic [1:0]         last_step_now;

  assign filled = window_filled[W-1:0];

  always_comb begin
    for (int k = 0; k < W; k++) begin
      window_phi[k] = {3'b000, window_entries[k].phi};
      exists[k]     = outer_left > 8'(k);
      above[k]      = window_phi[k] > cur_phi_high;
    end
  end

  // Each prefix bit is its own wide AND rather than a ripple, because this
  // cycle also decides the issue and the next inner hit.
  assign stop = ~filled | above;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      in_prefix[k] = !(|(stop & W'((64'd1 << (k + 1)) - 64'd1)));
    end
  end

  // Filled entries form a run from the head, so the prefix is known once a
  // filled entry lies above the window or no hit of the window is missing.
  assign prefix_ready = !(|(exists & ~filled)) || (|(above & filled));
  assign head_below   = window_filled[0] && (window_phi[0] < cur_phi_low);

  assign last_step_now = in_prefix[3*LANES] ? 2'd3
                       : in_prefix[2*LANES] ? 2'd2
                       : in_prefix[LANES]   ? 2'd1
                       :                      2'd0;

  // ==========================================================================
  // Compare sequencing
  // ==========================================================================

  logic [1:0]   step;
  logic [W-1:0] prefix_q;
  logic [1:0]   last_step_q;
  logic         saturated_q;
  logic         evaluate;
  logic         issue;
  logic         stall;
  logic [W-1:0] prefix_mask;
  logic         builder_saturated_q;

  assign advance  = (state == RUN) && cur_valid && (step == 2'd0) && head_below;
  assign evaluate = (state == RUN) && cur_valid && (step == 2'd0) && !head_below && prefix_ready;
  assign issue    = !stall && (evaluate || ((state == RUN) && cur_valid && (step != 2'd0)));

  assign hit_finish  = issue && (step == ((step == 2'd0) ? last_step_now : last_step_q));
  assign prefix_mask = (step == 2'd0) ? in_prefix : prefix_q;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step        <= '0;
      prefix_q    <= '0;
      last_step_q <= '0;
      saturated_q <= 1'b0;
    end else if (start) begin
      step <= '0;
    end else if (issue) begin
      if (hit_finish) begin
        step <= '0;
      end else begin
        step <= step + 2'd1;
      end
      if (step == 2'd0) begin
        prefix_q    <= in_prefix;
        last_step_q <= last_step_now;
        saturated_q <= in_prefix[W-1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      builder_saturated_q <= 1'b0;
    end else begin
      builder_saturated_q <= issue && (step == 2'd0) && in_prefix[W-1];
    end
  end

  // ==========================================================================
  // Compare lanes
  // ==========================================================================

  hit_t [LANES-1:0]   lane_hit;
  logic [LANES-1:0]   lane_valid;
  logic signed [16:0] lane_z [LANES];
  logic [LANES-1:0]   lane_cell;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l]   = window_entries[l];
      lane_valid[l] = prefix_mask[l];
      for (int s = 1; s < 4; s++) begin
        if (step == 2'(s)) begin
          lane_hit[l]   = window_entries[s*LANES + l];
          lane_valid[l] = prefix_mask[s*LANES + l];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_z[l]    = 17'(signed'(lane_hit[l].z));
      lane_cell[l] = lane_valid[l] && (lane_z[l] >= cur_z_low) && (lane_z[l] <= cur_z_high);
    end
  end

  // ==========================================================================
  // Cell queue
  // ==========================================================================

  group_t              group_in;
  group_t [GROUPS-1:0] group_entries;
  logic [GROUPS-1:0]   group_filled;
  logic                group_pop;

  // A full queue holds the compare even when the next step finds no cell,
  // which keeps the lane results off the stall path.
  assign stall = group_filled[GROUPS-1] && !group_pop;

  assign group_in = {lane_cell,
                     lane_hit,
                     cur_hit,
                     cur_index,
                     window_start,
                     step,
                     (step == 2'd0) ? in_prefix[W-1] : saturated_q};

  kca_builder_fifo #(
    .WIDTH (GROUP_BITS),
    .DEPTH (GROUPS)
  ) u_cell_queue (
    .clk        (gated_clk),
    .core_rst_n (core_rst_n),
    .clear      (start),
    .push       (issue && (|lane_cell)),
    .push_data  (group_in),
    .pop        (group_pop),
    .entries    (group_entries),
    .filled     (group_filled)
  );

  // ==========================================================================
  // Cell selection and limit
  // ==========================================================================

  group_t           head;
  hit_t [LANES-1:0] head_lanes;
  logic [LANES-1:0] written;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] pick;
  hit_t             picked;
  logic [7:0]       picked_offset;
  logic [7:0]       taken;
  logic             take;
  logic             cell_drop_q;

  logic               w1_valid;
  logic [7:0]         w1_addr;
  logic signed [13:0] w1_dz;
  logic signed [14:0] w1_dphi;
  logic [7:0]         w1_outer_index;
  logic [7:0]         w1_window_start;
  logic [6:0]         w1_inner_index;
  logic               w1_inner_split;
  logic               w1_outer_split;
  logic               w1_saturated;

  assign head       = group_entries[0];
  assign head_lanes = head.lane;
  assign pending    = head.mask & ~written;
  assign pick       = pending & ~(pending - 1'b1);
  assign take       = group_filled[0];
  assign group_pop  = take && ((pending & ~pick) == '0);

  always_comb begin
    picked        = '0;
    picked_offset = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        picked        = head_lanes[l];
        picked_offset = 8'(l);
      end
    end
  end

  // Cells beyond 255 leave as drop pulses in the order they were found.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written     <= '0;
      taken       <= '0;
      w1_valid    <= 1'b0;
      cell_drop_q <= 1'b0;
    end else if (start) begin
      written     <= '0;
      taken       <= '0;
      w1_valid    <= 1'b0;
      cell_drop_q <= 1'b0;
    end else begin
      w1_valid    <= take && (taken != 8'd255);
      cell_drop_q <= take && (taken == 8'd255);
      if (take && (taken != 8'd255)) begin
        taken <= taken + 8'd1;
      end
      if (group_pop) begin
        written <= '0;
      end else if (take) begin
        written <= written | pick;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w1_addr         <= '0;
      w1_dz           <= '0;
      w1_dphi         <= '0;
      w1_outer_index  <= '0;
      w1_window_start <= '0;
      w1_inner_index  <= '0;
      w1_inner_split  <= 1'b0;
      w1_outer_split  <= 1'b0;
      w1_saturated    <= 1'b0;
    end else begin
      w1_addr         <= taken;
      w1_dz           <= {picked.z[12], picked.z} - {head.inner.z[12], head.inner.z};
      w1_dphi         <= {1'b0, picked.phi} - {1'b0, head.inner.phi};
      w1_outer_index  <= head.window_start + (8'(head.step) * 8'(LANES)) + picked_offset;
      w1_window_start <= head.window_start;
      w1_inner_index  <= head.inner_index;
      w1_inner_split  <= head.inner.split;
      w1_outer_split  <= picked.split;
      w1_saturated    <= head.saturated;
    end
  end

  // ==========================================================================
  // Scaling and cell bank write
  // ==========================================================================

  logic        cell_wr_en_q;
  logic [7:0]  cell_wr_addr_q;
  logic [47:0] cell_wr_data_q;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_wr_en_q <= 1'b0;
    end else begin
      cell_wr_en_q <= w1_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_wr_addr_q <= '0;
      cell_wr_data_q <= '0;
    end else begin
      cell_wr_addr_q <= w1_addr;
      cell_wr_data_q <= {1'b0,
                         w1_saturated,
                         w1_outer_split,
                         w1_inner_split,
                         saturate(scaled(w1_dphi)),
                         saturate(scaled({w1_dz[13], w1_dz})),
                         w1_window_start,
                         w1_outer_index,
                         1'b0,
                         w1_inner_index};
    end
  end

  // ==========================================================================
  // Build state
  // ==========================================================================

  logic drained;

  assign drained = !group_filled[0]
                && !w1_valid
                && !inner_req_q
                && !outer_req_q
                && (outer_inflight == 2'd0);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      build_done_q <= 1'b0;
    end else begin
      build_done_q <= 1'b0;
      case (state)
        IDLE: begin
          if (slice_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!cur_valid && (inner_taken == inner_total)) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (drained) begin
            state        <= IDLE;
            build_done_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign inner_req         = inner_req_q;
  assign inner_addr        = inner_addr_q;
  assign outer_req         = outer_req_q;
  assign outer_addr        = outer_addr_q;
  assign cell_wr_en        = cell_wr_en_q;
  assign cell_wr_addr      = cell_wr_addr_q;
  assign cell_wr_data      = cell_wr_data_q;
  assign build_done        = build_done_q;
  assign cell_count        = taken;
  assign cell_drop         = cell_drop_q;
  assign builder_saturated = builder_saturated_q;

endmodule
