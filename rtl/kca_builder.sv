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
  output logic        cell_overflow,
  output logic        builder_saturated
);

  localparam int W           = 4 * LANES;
  localparam int PREFETCH    = 3;
  localparam int DEPTH       = W + PREFETCH;
  localparam int INNER_DEPTH = 4;
  localparam int GROUPS      = 2;
  localparam int HIT_BITS    = 28;
  localparam int GROUP_BITS  = LANES * (HIT_BITS + 1) + HIT_BITS + 18;
  localparam int DROP_BITS   = 16;
  localparam int SUM_BITS    = DROP_BITS + 1;
  localparam int SCALE       = (PAIR == 0) ? 45 : ((PAIR == 1) ? 29 : 34);

  typedef struct packed {
    logic        split;
    logic [12:0] z;
    logic [13:0] phi;
  } hit_t;

  typedef struct packed {
    hit_t        hit;
    logic [6:0]  index;
    logic [16:0] phi_low;
    logic [16:0] phi_high;
    logic [16:0] z_low;
    logic [16:0] z_high;
  } slot_t;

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

  // sat10((difference * SCALE) >>> 6). The limits are tested on the
  // difference itself, so the product is needed only modulo 2^16. The
  // factored forms are 45 = 9 * 5, 29 = 32 - 4 + 1 and 34 = 32 + 2.
  localparam int SAT_HIGH = (32768 + SCALE - 1) / SCALE;
  localparam int SAT_LOW  = -((32769 + SCALE - 1) / SCALE);

  function automatic logic [9:0] scaled(input logic signed [14:0] difference);
    logic [15:0] extended;
    logic [15:0] nine;
    logic [15:0] product;
    logic [9:0]  result;
    extended = 16'(difference);
    if (SCALE == 45) begin
      nine    = (extended << 3) + extended;
      product = (nine << 2) + nine;
    end else if (SCALE == 29) begin
      product = (extended << 5) - (extended << 2) + extended;
    end else begin
      product = (extended << 5) + (extended << 1);
    end
    if (difference >= 15'(SAT_HIGH)) begin
      result = 10'h1FF;
    end else if (difference <= 15'(SAT_LOW)) begin
      result = 10'h200;
    end else begin
      result = product[15:6];
    end
    return result;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  state_t                 state;
  logic                   build_done_q;
  logic                   gated_clk;
  logic                   start;
  logic [DROP_BITS-1:0]   drop_count;
  logic                   cell_drop_q;
  logic                   draining;

  assign start    = slice_start && (state == IDLE);
  assign draining = (drop_count != '0) || cell_drop_q;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (slice_start || (state != IDLE) || build_done_q || draining),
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
    .filled     (inner_filled),
    .load       ()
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
  logic [DEPTH-1:0]                    window_load;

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
    .filled     (window_filled),
    .load       (window_load)
  );

  // ==========================================================================
  // Inner hit slots
  // ==========================================================================

  // Two slots hold the current inner hit and the next one with its cut
  // bounds, so the end of a hit only flips the slot select and the flags.
  slot_t [1:0]        slots;
  logic [1:0]         slot_valid;
  logic [1:0]         slot_valid_next;
  logic               slot_select;
  logic               load_target;
  logic               load_current;
  logic               refresh;
  slot_t              current;
  slot_t              incoming;
  slot_t              fresh;
  logic               current_valid;
  logic signed [16:0] current_phi_low;
  logic signed [16:0] current_phi_high;
  logic signed [16:0] current_z_low;
  logic signed [16:0] current_z_high;
  logic signed [16:0] fresh_phi_low;
  logic signed [16:0] fresh_phi_high;
  logic signed [16:0] head_phi;
  logic signed [16:0] head_z;
  logic               hit_finish;

  // An empty queue passes the returning hit straight on, which saves the
  // cycle that would otherwise need a fifth prefetch entry.
  assign next_inner = inner_filled[0] ? inner_entries[0] : {inner_rdata[31], inner_rdata[26:0]};
  assign head_phi   = {3'b000, next_inner.phi};
  assign head_z     = 17'(signed'(next_inner.z));

  assign incoming = {next_inner,
                     inner_taken[6:0],
                     head_phi + {phi_min_q[15], phi_min_q},
                     head_phi + {phi_max_q[15], phi_max_q},
                     head_z + {z_min_q[15], z_min_q},
                     head_z + {z_max_q[15], z_max_q}};

  assign current   = slots[slot_select];
  assign current_valid = slot_valid[slot_select];

  assign inner_load   = (state == RUN) && (inner_filled[0] || inner_rvalid) && !(&slot_valid);
  assign inner_bypass = inner_load && !inner_filled[0];
  assign load_target  = slot_valid[slot_select] ? !slot_select : slot_select;
  assign load_current = inner_load && !slot_valid[slot_select];

  // Bounds of the hit that is current after this cycle, for the flags
  assign refresh = hit_finish || load_current;
  assign fresh   = inner_load ? incoming : slots[!slot_select];

  assign current_phi_low    = current.phi_low;
  assign current_phi_high   = current.phi_high;
  assign current_z_low      = current.z_low;
  assign current_z_high     = current.z_high;
  assign fresh_phi_low  = fresh.phi_low;
  assign fresh_phi_high = fresh.phi_high;

  always_comb begin
    slot_valid_next = slot_valid;
    if (hit_finish) begin
      slot_valid_next[slot_select] = 1'b0;
    end
    if (inner_load) begin
      slot_valid_next[load_target] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slots       <= '0;
      slot_valid  <= '0;
      slot_select         <= 1'b0;
      inner_taken <= '0;
    end else if (start) begin
      slot_valid  <= '0;
      slot_select         <= 1'b0;
      inner_taken <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      if (hit_finish) begin
        slot_select <= !slot_select;
      end
      if (inner_load) begin
        slots[load_target] <= incoming;
        inner_taken        <= inner_taken + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Window evaluation
  // ==========================================================================

  logic signed [16:0] window_phi [W+1];
  logic signed [16:0] push_phi;
  logic [W-1:0]       filled;
  logic [W-1:0]       exists;
  logic [W-1:0]       above;
  logic [W-1:0]       above_next;
  logic [W-1:0]       fresh_above;
  logic               push_above;
  logic               push_fresh_above;
  logic               tail_above;
  logic [1:0]         below;
  logic [1:0]         below_next;
  logic [1:0]         fresh_below;
  logic               push_below;
  logic               push_fresh_below;
  logic               tail_below;
  logic [W-1:0]       stop;
  logic [W-1:0]       in_prefix;
  logic               prefix_ready;
  logic               head_below;
  logic [1:0]         last_step_now;

  assign filled   = window_filled[W-1:0];
  assign push_phi = {3'b000, outer_rdata[13:0]};

  always_comb begin
    for (int k = 0; k <= W; k++) begin
      window_phi[k] = {3'b000, window_entries[k].phi};
    end
    for (int k = 0; k < W; k++) begin
      exists[k]      = outer_left > 8'(k);
      fresh_above[k] = window_phi[k] > fresh_phi_high;
    end
  end

  assign push_above       = push_phi > current_phi_high;
  assign push_fresh_above = push_phi > fresh_phi_high;
  assign tail_above       = window_phi[W] > current_phi_high;

  assign fresh_below[0]   = window_phi[0] < fresh_phi_low;
  assign fresh_below[1]   = window_phi[1] < fresh_phi_low;
  assign push_below       = push_phi < current_phi_low;
  assign push_fresh_below = push_phi < fresh_phi_low;
  assign tail_below       = window_phi[2] < current_phi_low;

  // The phi_max test of every window entry, and the phi_min test of the
  // first two, are kept in flag registers that follow the window, so the
  // evaluation and the advance start from flops. A change of the current
  // hit and an advance never fall in the same cycle.
  always_comb begin
    for (int k = 0; k < W; k++) begin
      if (refresh) begin
        above_next[k] = (outer_rvalid && window_load[k]) ? push_fresh_above : fresh_above[k];
      end else if (outer_rvalid && window_load[k]) begin
        above_next[k] = push_above;
      end else if (advance) begin
        above_next[k] = (k == W - 1) ? tail_above : above[(k + 1) % W];
      end else begin
        above_next[k] = above[k];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (refresh) begin
        below_next[k] = (outer_rvalid && window_load[k]) ? push_fresh_below : fresh_below[k];
      end else if (outer_rvalid && window_load[k]) begin
        below_next[k] = push_below;
      end else if (advance) begin
        below_next[k] = (k == 1) ? tail_below : below[(k + 1) % 2];
      end else begin
        below_next[k] = below[k];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      above <= '0;
      below <= '0;
    end else begin
      above <= above_next;
      below <= below_next;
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
  assign head_below   = window_filled[0] && below[0];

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

  assign advance  = (state == RUN) && current_valid && (step == 2'd0) && head_below;
  assign evaluate = (state == RUN) && current_valid && (step == 2'd0) && !head_below && prefix_ready;
  assign issue    = !stall && (evaluate || ((state == RUN) && current_valid && (step != 2'd0)));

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
      lane_cell[l] = lane_valid[l] && (lane_z[l] >= current_z_low) && (lane_z[l] <= current_z_high);
    end
  end

  // ==========================================================================
  // Cell queue
  // ==========================================================================

  group_t              group_in;
  group_t [GROUPS-1:0] group_entries;
  logic [GROUPS-1:0]   group_filled;
  logic                group_pop;
  logic                pair_full;
  logic [LANES-1:0]    surplus_found;

  // A full queue holds the compare even when it empties in this cycle or the
  // next step finds no cell, which keeps the writer and the lane results off
  // the issue path. Once the pair holds 255 cells nothing more is queued and
  // the writer empties the queue one entry per cycle.
  assign stall = group_filled[GROUPS-1];

  assign group_in = {lane_cell,
                     lane_hit,
                     current.hit,
                     current.index,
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
    .push       (issue && (|lane_cell) && !pair_full),
    .push_data  (group_in),
    .pop        (group_pop),
    .entries    (group_entries),
    .filled     (group_filled),
    .load       ()
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      surplus_found <= '0;
    end else if (issue && pair_full) begin
      surplus_found <= lane_cell;
    end else begin
      surplus_found <= '0;
    end
  end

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
  logic [LANES-1:0] surplus_queued;

  logic               scale_valid;
  logic [7:0]         scale_addr;
  logic signed [13:0] scale_dz;
  logic signed [14:0] scale_dphi;
  logic [7:0]         scale_outer_index;
  logic [7:0]         scale_window_start;
  logic [6:0]         scale_inner_index;
  logic               scale_inner_split;
  logic               scale_outer_split;
  logic               scale_saturated;

  assign head       = group_entries[0];
  assign head_lanes = head.lane;
  assign pending    = head.mask & ~written;
  assign pick       = pending & ~(pending - 1'b1);
  assign take       = group_filled[0];
  assign group_pop  = take && (pair_full || ((pending & ~pick) == '0));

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

  // With the pair full, the writer drops the rest of the head group in one
  // cycle.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written        <= '0;
      taken          <= '0;
      pair_full      <= 1'b0;
      scale_valid    <= 1'b0;
      surplus_queued <= '0;
    end else if (start) begin
      written        <= '0;
      taken          <= '0;
      pair_full      <= 1'b0;
      scale_valid    <= 1'b0;
      surplus_queued <= '0;
    end else begin
      scale_valid    <= take && !pair_full;
      surplus_queued <= (take && pair_full) ? pending : '0;
      if (take && !pair_full) begin
        taken     <= taken + 8'd1;
        pair_full <= (taken == 8'd254);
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
      scale_addr         <= '0;
      scale_dz           <= '0;
      scale_dphi         <= '0;
      scale_outer_index  <= '0;
      scale_window_start <= '0;
      scale_inner_index  <= '0;
      scale_inner_split  <= 1'b0;
      scale_outer_split  <= 1'b0;
      scale_saturated    <= 1'b0;
    end else begin
      scale_addr         <= taken;
      scale_dz           <= {picked.z[12], picked.z} - {head.inner.z[12], head.inner.z};
      scale_dphi         <= {1'b0, picked.phi} - {1'b0, head.inner.phi};
      scale_outer_index  <= head.window_start + (8'(head.step) * 8'(LANES)) + picked_offset;
      scale_window_start <= head.window_start;
      scale_inner_index  <= head.inner_index;
      scale_inner_split  <= head.inner.split;
      scale_outer_split  <= picked.split;
      scale_saturated    <= head.saturated;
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
      cell_wr_en_q <= scale_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_wr_addr_q <= '0;
      cell_wr_data_q <= '0;
    end else begin
      cell_wr_addr_q <= scale_addr;
      cell_wr_data_q <= {1'b0,
                         scale_saturated,
                         scale_outer_split,
                         scale_inner_split,
                         scaled(scale_dphi),
                         scaled({scale_dz[13], scale_dz}),
                         scale_window_start,
                         scale_outer_index,
                         1'b0,
                         scale_inner_index};
    end
  end

  // ==========================================================================
  // Drop counter
  // ==========================================================================

  // Surplus cells leave as one cell_drop pulse per cycle, also after
  // build_done and into later slices, so no slice waits for them. The
  // trailer flag comes from cell_overflow instead. The counter is as wide as
  // CELL_DROPS so that the register's final value stays exact when
  // overflowing slices follow each other.
  logic [3:0]           drop_added;
  logic [SUM_BITS-1:0]  drop_sum;
  logic                 drop_seen;
  logic                 drop_owed;

  always_comb begin
    drop_added = '0;
    for (int l = 0; l < LANES; l++) begin
      drop_added = drop_added + 4'(surplus_found[l]) + 4'(surplus_queued[l]);
    end
  end

  assign drop_seen = (|surplus_found) || (|surplus_queued);
  assign drop_sum  = {1'b0, drop_count} + SUM_BITS'(drop_added) - SUM_BITS'(drop_count != '0);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count  <= '0;
      cell_drop_q <= 1'b0;
    end else begin
      drop_count  <= drop_sum[DROP_BITS] ? '1 : drop_sum[DROP_BITS-1:0];
      cell_drop_q <= (drop_count != '0);
    end
  end

  // build_done waits while surplus cells are still being counted, so the
  // slice's overflow flag is final when the sequencer samples it.
  assign drop_owed = drop_seen || ((drop_count != '0) && !cell_drop_q);

  // Slice overflow flag for the trailer
  logic overflow_q;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
    end else if (start) begin
      overflow_q <= 1'b0;
    end else if (drop_seen) begin
      overflow_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Build state
  // ==========================================================================

  logic drained;

  assign drained = !group_filled[0]
                && !scale_valid
                && !drop_owed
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
          if ((slot_valid == 2'b00) && (inner_taken == inner_total)) begin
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
  assign cell_overflow     = overflow_q;
  assign builder_saturated = builder_saturated_q;

endmodule
