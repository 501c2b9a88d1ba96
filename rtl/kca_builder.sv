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
  localparam int PREFETCH    = 4;
  localparam int DEPTH       = W + PREFETCH;
  localparam int INNER_DEPTH = 5;
  localparam int GROUPS      = 2;
  localparam int HIT_BITS    = 28;
  localparam int GROUP_BITS  = LANES * (HIT_BITS + 1) + HIT_BITS + 18;
  localparam int DROP_BITS   = 16;
  localparam int SCALE       = (PAIR == 0) ? 45 : ((PAIR == 1) ? 29 : 34);

  typedef struct packed {
    logic        split;
    logic [12:0] z;
    logic [13:0] phi;
  } hit_t;

  typedef struct packed {
    hit_t        hit;
    logic [6:0]  index;
    logic [14:0] phi_low;
    logic [14:0] phi_high;
  } staged_t;

  typedef struct packed {
    staged_t     inner;
    logic [13:0] z_low;
    logic [13:0] z_high;
  } slot_t;

  typedef struct packed {
    logic        split;
    logic [13:0] dz;
    logic [14:0] dphi;
  } lane_t;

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

  // Each bound is clamped to one step outside the range of the hits it is
  // tested against (phi 0 to 16383, z -4096 to 4095). Every test keeps its
  // outcome and the compares are two or three bits narrower.
  function automatic logic [14:0] clamp_phi_low(input logic signed [16:0] sum);
    logic [14:0] result;
    if (sum < 17'sd0) begin
      result = 15'd0;
    end else if (sum > 17'sd16384) begin
      result = 15'd16384;
    end else begin
      result = sum[14:0];
    end
    return result;
  endfunction

  function automatic logic [14:0] clamp_phi_high(input logic signed [16:0] sum);
    logic [14:0] result;
    if (sum < -17'sd1) begin
      result = 15'h7FFF;
    end else if (sum > 17'sd16383) begin
      result = 15'd16383;
    end else begin
      result = sum[14:0];
    end
    return result;
  endfunction

  function automatic logic [13:0] clamp_z_low(input logic signed [16:0] sum);
    logic [13:0] result;
    if (sum < -17'sd4096) begin
      result = 14'h3000;
    end else if (sum > 17'sd4096) begin
      result = 14'h1000;
    end else begin
      result = sum[13:0];
    end
    return result;
  endfunction

  function automatic logic [13:0] clamp_z_high(input logic signed [16:0] sum);
    logic [13:0] result;
    if (sum < -17'sd4097) begin
      result = 14'h2FFF;
    end else if (sum > 17'sd4095) begin
      result = 14'h0FFF;
    end else begin
      result = sum[13:0];
    end
    return result;
  endfunction

  // Signed a >= b on 14 bits, formed as two 7-bit compares so the lane test
  // settles in two short carry chains instead of one long one.
  function automatic logic at_least(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] a_offset;
    logic [13:0] b_offset;
    a_offset = a ^ 14'h2000;
    b_offset = b ^ 14'h2000;
    return (a_offset[13:7] > b_offset[13:7])
        || ((a_offset[13:7] == b_offset[13:7]) && (a_offset[6:0] >= b_offset[6:0]));
  endfunction

  // ==========================================================================
  // Start and clock gates
  // ==========================================================================

  state_t               state;
  logic                 start;
  logic                 start_request;
  logic                 build_done_q;
  logic                 gated_clk;
  logic                 copy_clk;
  logic [DROP_BITS-1:0] drop_count;
  logic                 drop_nonzero;
  logic                 cell_drop_q;
  logic                 draining;
  logic                 running;
  logic                 running_next;
  logic                 inner_done;

  // slice_start arrives late from across the strip. It only opens the
  // gates and sets start, and the build begins one cycle later.
  assign start_request = slice_start && (state == IDLE) && !start;
  assign draining      = drop_nonzero || cell_drop_q;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (slice_start || start || (state != IDLE) || build_done_q || draining),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  kca_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (start_request),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_request;
    end
  end

  // running is state RUN in a flop of its own, for the wide decisions
  assign running_next = start || (running && !inner_done);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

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

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phi_min_q    <= '0;
      phi_max_q    <= '0;
      z_min_q      <= '0;
      z_max_q      <= '0;
      inner_half_q <= 1'b0;
      outer_half_q <= 1'b0;
      inner_total  <= '0;
      outer_total  <= '0;
    end else begin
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

  logic                   inner_req_q;
  logic [7:0]             inner_addr_q;
  logic [7:0]             inner_next;
  logic [7:0]             inner_popped;
  logic                   inner_want;
  logic                   inner_pop;
  logic                   inner_load;
  hit_t [INNER_DEPTH-1:0] inner_entries;
  logic [INNER_DEPTH-1:0] inner_filled;

  assign inner_want = running
                   && (inner_next < inner_total)
                   && ((inner_next - inner_popped) < 8'(INNER_DEPTH));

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
    .clk         (gated_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .push        (inner_rvalid),
    .push_data   ({inner_rdata[31], inner_rdata[26:0]}),
    .pop         (inner_pop),
    .entries     (inner_entries),
    .filled      (inner_filled),
    .filled_next (),
    .load_kept   (),
    .load_popped ()
  );

  // ==========================================================================
  // Inner hit staging
  // ==========================================================================

  // The hit at the queue head gets its phi bounds one cycle before it can
  // reach a slot, so a slot loads only flops and the flag refresh of a new
  // hit starts from flops too.
  staged_t            staged;
  staged_t            staged_next;
  logic               staged_valid;
  logic signed [16:0] head_phi;

  assign head_phi  = {3'b000, inner_entries[0].phi};
  assign inner_pop = running && inner_filled[0] && (!staged_valid || inner_load);

  assign staged_next = {inner_entries[0],
                        inner_popped[6:0],
                        clamp_phi_low(head_phi + {phi_min_q[15], phi_min_q}),
                        clamp_phi_high(head_phi + {phi_max_q[15], phi_max_q})};

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged       <= '0;
      staged_valid <= 1'b0;
      inner_popped <= '0;
    end else if (start) begin
      staged_valid <= 1'b0;
      inner_popped <= '0;
    end else begin
      staged_valid <= inner_pop || (staged_valid && !inner_load);
      if (inner_pop) begin
        staged       <= staged_next;
        inner_popped <= inner_popped + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Outer window reads
  // ==========================================================================

  logic                                outer_req_q;
  logic [7:0]                          outer_addr_q;
  logic [7:0]                          outer_next;
  logic [1:0]                          outer_inflight;
  logic                                outer_want;
  logic                                outer_room;
  logic [7:0]                          outer_used;
  logic [7:0]                          window_start;
  logic [7:0]                          outer_left;
  logic [W-1:0]                        exists;
  logic [W-1:0]                        exists_next;
  logic                                window_complete;
  logic                                advance;
  hit_t [DEPTH-1:0]                    window_entries;
  logic [DEPTH-1:0]                    window_filled;
  logic [DEPTH-1:0]                    window_filled_next;
  logic [DEPTH-1:0]                    window_load_kept;
  logic [DEPTH-1:0]                    window_load_popped;

  // Hits from window_start on, in flight or requested, occupy one entry each.
  // The entry freed by an advance in this cycle is already counted, which
  // takes one cycle out of the refill loop.
  assign outer_used = outer_next - window_start;
  assign outer_room = outer_used < 8'(DEPTH);
  assign outer_want = running
                   && (inner_total != 8'd0)
                   && (outer_next < outer_total)
                   && (outer_room || advance);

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

  // Returned outer hits are registered before the window and its flags, so
  // the phi tests of a new entry start from flops and not from the far read
  // port. The register is counted in outer_used like a read in flight.
  logic outer_return_valid;
  hit_t outer_return;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_return_valid <= 1'b0;
      outer_return       <= '0;
    end else begin
      outer_return_valid <= outer_rvalid;
      outer_return       <= {outer_rdata[31], outer_rdata[26:0]};
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_start <= '0;
      outer_left   <= '0;
    end else if (start) begin
      window_start <= '0;
      outer_left   <= outer_total;
    end else if (advance) begin
      window_start <= window_start + 8'd1;
      outer_left   <= outer_left - 8'd1;
    end
  end

  // exists marks the window entries that hold an outer hit of the slice,
  // as a thermometer that shifts with the window. window_complete is set
  // when every such entry is filled, from the next values of both, so the
  // readiness of the prefix costs no logic in the issue cycle.
  always_comb begin
    if (start) begin
      for (int k = 0; k < W; k++) begin
        exists_next[k] = outer_total > 8'(k);
      end
    end else if (advance) begin
      exists_next = {outer_left > 8'(W), exists[W-1:1]};
    end else begin
      exists_next = exists;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exists          <= '0;
      window_complete <= 1'b1;
    end else begin
      exists          <= exists_next;
      window_complete <= !(|(exists_next & ~window_filled_next[W-1:0]));
    end
  end

  kca_builder_fifo #(
    .WIDTH (HIT_BITS),
    .DEPTH (DEPTH)
  ) u_window (
    .clk         (gated_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .push        (outer_return_valid),
    .push_data   (outer_return),
    .pop         (advance),
    .entries     (window_entries),
    .filled      (window_filled),
    .filled_next (window_filled_next),
    .load_kept   (window_load_kept),
    .load_popped (window_load_popped)
  );

  // ==========================================================================
  // Inner hit slots
  // ==========================================================================

  // Two registers hold the current inner hit and the next one with their
  // cut bounds. The next hit moves into current at the end of a hit, so
  // the lanes and the flags read current straight from flops.
  slot_t              current;
  slot_t              upcoming;
  slot_t              incoming;
  logic               current_valid;
  logic               next_valid;
  logic               current_valid_next;
  logic               next_valid_next;
  logic               load_current;
  logic               refresh;
  logic signed [16:0] staged_z;
  logic        [14:0] current_phi_low;
  logic signed [14:0] current_phi_high;
  logic signed [13:0] current_z_low;
  logic signed [13:0] current_z_high;
  logic        [14:0] fresh_phi_low;
  logic signed [14:0] fresh_phi_high;
  logic               hit_finish;
  logic               current_clk;

  assign staged_z = 17'(signed'(staged.hit.z));
  assign incoming = {staged,
                     clamp_z_low(staged_z + {z_min_q[15], z_min_q}),
                     clamp_z_high(staged_z + {z_max_q[15], z_max_q})};

  assign inner_load   = running && staged_valid && !(current_valid && next_valid);
  assign load_current = inner_load && !current_valid;

  // A refresh makes the next hit current when there is one and the staged
  // hit otherwise. fresh_phi_low and fresh_phi_high hold the phi bounds of
  // that hit in flops of their own, taken from the next values of the two
  // registers, so the flag compares of a refresh start from flops.
  assign refresh = hit_finish || load_current;

  assign current_phi_low  = current.inner.phi_low;
  assign current_phi_high = current.inner.phi_high;
  assign current_z_low    = current.z_low;
  assign current_z_high   = current.z_high;

  always_comb begin
    current_valid_next = current_valid;
    next_valid_next    = next_valid;
    if (hit_finish) begin
      current_valid_next = next_valid || inner_load;
      next_valid_next    = 1'b0;
    end else if (inner_load) begin
      current_valid_next = 1'b1;
      next_valid_next    = current_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upcoming      <= '0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      next_valid    <= next_valid_next;
      if (inner_load) begin
        upcoming <= incoming;
      end
    end
  end

  // The fresh bounds load in every cycle, start included, so hit_finish
  // drives only their data select. A slice ends with both slots empty, so
  // the staged hit is the right choice at start.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh_phi_low  <= '0;
      fresh_phi_high <= '0;
    end else if (!hit_finish && (inner_load ? current_valid : next_valid)) begin
      fresh_phi_low  <= inner_load ? staged.phi_low : upcoming.inner.phi_low;
      fresh_phi_high <= inner_load ? staged.phi_high : upcoming.inner.phi_high;
    end else begin
      fresh_phi_low  <= inner_pop ? staged_next.phi_low : staged.phi_low;
      fresh_phi_high <= inner_pop ? staged_next.phi_high : staged.phi_high;
    end
  end

  // refresh is decided late in the cycle, so it gates the clock of current
  // instead of driving a hold multiplexer on each of its bits.
  kca_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (refresh),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current <= '0;
    end else begin
      current <= next_valid ? upcoming : incoming;
    end
  end

  // ==========================================================================
  // Window evaluation
  // ==========================================================================

  logic [14:0]        window_phi [W+1];
  logic [14:0]        push_phi;
  logic [W-1:0]       filled;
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

  (* keep *) logic [3:0] group_clear;
  (* keep *) logic [3:0] group_above;

  assign filled   = window_filled[W-1:0];
  assign push_phi = {1'b0, outer_return.phi};

  always_comb begin
    for (int k = 0; k <= W; k++) begin
      window_phi[k] = {1'b0, window_entries[k].phi};
    end
    for (int k = 0; k < W; k++) begin
      fresh_above[k] = signed'(window_phi[k]) > fresh_phi_high;
    end
  end

  assign push_above       = signed'(push_phi) > current_phi_high;
  assign push_fresh_above = signed'(push_phi) > fresh_phi_high;
  assign tail_above       = signed'(window_phi[W]) > current_phi_high;

  assign fresh_below[0]   = window_phi[0] < fresh_phi_low;
  assign fresh_below[1]   = window_phi[1] < fresh_phi_low;
  assign push_below       = push_phi < current_phi_low;
  assign push_fresh_below = push_phi < fresh_phi_low;
  assign tail_below       = window_phi[2] < current_phi_low;

  // The phi_max test of every window entry, and the phi_min test of the
  // first two, are kept in flag registers that follow the window, so the
  // evaluation and the advance start from flops. A change of the current
  // hit and an advance never fall in the same cycle. refresh is decided
  // last, so it makes the last selection.
  always_comb begin
    for (int k = 0; k < W; k++) begin
      if (refresh) begin
        above_next[k] = (outer_return_valid && window_load_kept[k]) ? push_fresh_above : fresh_above[k];
      end else if (advance) begin
        if (outer_return_valid && window_load_popped[k]) begin
          above_next[k] = push_above;
        end else begin
          above_next[k] = (k == W - 1) ? tail_above : above[(k + 1) % W];
        end
      end else if (outer_return_valid && window_load_kept[k]) begin
        above_next[k] = push_above;
      end else begin
        above_next[k] = above[k];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (refresh) begin
        below_next[k] = (outer_return_valid && window_load_kept[k]) ? push_fresh_below : fresh_below[k];
      end else if (advance) begin
        if (outer_return_valid && window_load_popped[k]) begin
          below_next[k] = push_below;
        end else begin
          below_next[k] = (k == 1) ? tail_below : below[(k + 1) % 2];
        end
      end else if (outer_return_valid && window_load_kept[k]) begin
        below_next[k] = push_below;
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

  // The prefix and the search for a filled entry above the window are
  // formed per group of LANES entries and then across the four groups. The
  // group terms are kept nets, because area mapping would otherwise chain
  // the whole window into one ripple, and this cycle also decides the issue
  // and the next inner hit.
  assign stop = ~filled | above;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_clear[g] = !(|stop[g*LANES +: LANES]);
      group_above[g] = |(above[g*LANES +: LANES] & filled[g*LANES +: LANES]);
    end
    for (int k = 0; k < W; k++) begin
      in_prefix[k] = !(|(stop[(k/LANES)*LANES +: LANES] & LANES'((8'd1 << (k%LANES + 1)) - 8'd1)));
      for (int g = 0; g < k / LANES; g++) begin
        in_prefix[k] = in_prefix[k] && group_clear[g];
      end
    end
  end

  // Filled entries form a run from the head, so the prefix is known once a
  // filled entry lies above the window or no hit of the window is missing.
  assign prefix_ready = window_complete || (|group_above);
  assign head_below   = window_filled[0] && below[0];

  assign last_step_now = in_prefix[3*LANES] ? 2'd3
                       : in_prefix[2*LANES] ? 2'd2
                       : in_prefix[LANES]   ? 2'd1
                       :                      2'd0;

  // ==========================================================================
  // Compare sequencing
  // ==========================================================================

  // idle_step is running, current_valid and step 0 taken together from
  // their next values, so advance is one gate from flops.
  logic [1:0]       step;
  logic             step_zero_next;
  logic             idle_step;
  logic [3:1]       lane_select [LANES];
  logic [3:1]       lane_select_next [LANES];
  logic [3:1]       lane_select_z [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_idle_z;
  logic [W-1:0]     prefix_q;
  logic [1:0]       last_step_q;
  logic             saturated_q;
  logic             evaluate;
  logic             busy_step;
  logic             issue;
  logic             stall;
  logic [W-1:0]     prefix_mask;
  logic             builder_saturated_q;

  assign advance   = idle_step && head_below;
  assign evaluate  = idle_step && !head_below && prefix_ready;
  assign busy_step = running && current_valid && (step != 2'd0);
  assign issue     = !stall && (evaluate || busy_step);

  assign hit_finish     = issue && ((step == 2'd0) ? !in_prefix[LANES] : (step == last_step_q));
  assign prefix_mask    = (step == 2'd0) ? in_prefix : prefix_q;
  assign step_zero_next = issue ? hit_finish : (step == 2'd0);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step      <= '0;
      idle_step <= 1'b0;
    end else if (start) begin
      step      <= '0;
      idle_step <= 1'b0;
    end else begin
      idle_step <= running_next && current_valid_next && step_zero_next;
      if (issue) begin
        if (hit_finish) begin
          step <= '0;
        end else begin
          step <= step + 2'd1;
        end
      end
    end
  end

  // Step 0 is left only through an issue, so the values taken in the last
  // cycle at step 0 are those of the issue, and issue need not drive them.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefix_q    <= '0;
      last_step_q <= '0;
      saturated_q <= 1'b0;
    end else if (step == 2'd0) begin
      prefix_q    <= in_prefix;
      last_step_q <= last_step_now;
      saturated_q <= in_prefix[W-1];
    end
  end

  // Lane selects. lane_select[l][s] is set for step s (1 to 3) when the
  // lane's entry of that step is in the prefix, and lane_idle selects entry
  // l otherwise. Every lane has select flops of its own with a small load,
  // and they differ, so synthesis keeps them apart. The prefix is
  // contiguous, so a finishing hit finds the selects of the next step low.
  // lane_idle resets low, because start sets it before the first compare.
  // The z bits on their way to the compares have copies of their own. A
  // copy also tests current_valid, which is always set at an issue, so its
  // value is the same but synthesis keeps it apart.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 1; s < 4; s++) begin
        lane_select_next[l][s] = (step == 2'(s - 1)) && prefix_mask[s*LANES + l];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_select[l] <= '0;
      end
      lane_busy   <= '0;
      lane_idle   <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_select_z[l] <= '0;
      end
      lane_idle_z <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (start) begin
          lane_select[l]   <= '0;
          lane_busy[l]     <= 1'b0;
          lane_idle[l]     <= 1'b1;
          lane_select_z[l] <= '0;
          lane_idle_z[l]   <= 1'b1;
        end else if (issue) begin
          lane_select[l]   <= lane_select_next[l];
          lane_busy[l]     <= |lane_select_next[l];
          lane_idle[l]     <= !(|lane_select_next[l]);
          lane_select_z[l] <= lane_select_next[l] & {3{current_valid}};
          lane_idle_z[l]   <= !((|lane_select_next[l]) && current_valid);
        end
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
  logic signed [13:0] lane_z [LANES];
  logic [LANES-1:0]   lane_cell;

  // Each select drives one hit word. A lane outside the prefix in steps 1
  // to 3 selects nothing and its result is masked.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l] = window_entries[l] & {HIT_BITS{lane_idle[l]}};
      for (int s = 1; s < 4; s++) begin
        lane_hit[l] = lane_hit[l] | (window_entries[s*LANES + l] & {HIT_BITS{lane_select[l][s]}});
      end
      lane_valid[l] = (step == 2'd0) ? in_prefix[l] : lane_busy[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_z[l] = {14{lane_idle_z[l]}} & 14'(signed'(window_entries[l].z));
      for (int s = 1; s < 4; s++) begin
        lane_z[l] = lane_z[l] | ({14{lane_select_z[l][s]}} & 14'(signed'(window_entries[s*LANES + l].z)));
      end
      lane_cell[l] = lane_valid[l] && at_least(lane_z[l], current_z_low) && at_least(current_z_high, lane_z[l]);
    end
  end

  // ==========================================================================
  // Cell queue
  // ==========================================================================

  group_t              group_in;
  group_t [GROUPS-1:0] group_entries;
  logic [GROUPS-1:0]   group_filled;
  logic                group_push;
  logic                group_pop;
  logic                pair_full;
  logic [LANES-1:0]    surplus_found;

  // A full queue holds the compare even when it empties in this cycle or the
  // next step finds no cell, which keeps the writer and the lane results off
  // the issue path. Once the pair holds 255 cells nothing more is queued and
  // the writer empties the queue one entry per cycle.
  assign stall      = group_filled[GROUPS-1];
  assign group_push = issue && (|lane_cell) && !pair_full;

  assign group_in = {lane_cell,
                     lane_hit,
                     current.inner.hit,
                     current.inner.index,
                     window_start,
                     step,
                     (step == 2'd0) ? in_prefix[W-1] : saturated_q};

  kca_builder_fifo #(
    .WIDTH (GROUP_BITS),
    .DEPTH (GROUPS)
  ) u_cell_queue (
    .clk         (gated_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .push        (group_push),
    .push_data   (group_in),
    .pop         (group_pop),
    .entries     (group_entries),
    .filled      (group_filled),
    .filled_next (),
    .load_kept   (),
    .load_popped ()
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

  group_t            head;
  logic [LANES-1:0]  written;
  logic [LANES-1:0]  pending;
  logic [LANES-1:0]  pick;
  lane_t [LANES-1:0] head_fields;
  lane_t             picked;
  logic [2:0]        picked_offset;
  logic [7:0]        taken;
  logic              take;
  logic [LANES-1:0]  surplus_queued;

  logic               scale_valid;
  logic [7:0]         scale_addr;
  logic signed [13:0] scale_dz;
  logic signed [14:0] scale_dphi;
  logic [7:0]         scale_window_start;
  logic [1:0]         scale_step;
  logic [2:0]         scale_offset;
  logic [6:0]         scale_inner_index;
  logic               scale_inner_split;
  logic               scale_outer_split;
  logic               scale_saturated;

  assign head      = group_entries[0];
  assign pending   = head.mask & ~written;
  assign pick      = pending & ~(pending - 1'b1);
  assign take      = group_filled[0];
  assign group_pop = take && (pair_full || ((pending & ~pick) == '0));

  // dz and dphi of every lane of the head group are formed from flops while
  // the pick settles, so only a one-hot select follows the subtraction.
  for (genvar l = 0; l < LANES; l++) begin : g_head_fields
    assign head_fields[l].split = head.lane[l].split;
    assign head_fields[l].dz    = {head.lane[l].z[12], head.lane[l].z} - {head.inner.z[12], head.inner.z};
    assign head_fields[l].dphi  = {1'b0, head.lane[l].phi} - {1'b0, head.inner.phi};
  end

  always_comb begin
    picked        = '0;
    picked_offset = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        picked        = picked | head_fields[l];
        picked_offset = picked_offset | 3'(l);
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
      scale_window_start <= '0;
      scale_step         <= '0;
      scale_offset       <= '0;
      scale_inner_index  <= '0;
      scale_inner_split  <= 1'b0;
      scale_outer_split  <= 1'b0;
      scale_saturated    <= 1'b0;
    end else begin
      scale_addr         <= taken;
      scale_dz           <= picked.dz;
      scale_dphi         <= picked.dphi;
      scale_window_start <= head.window_start;
      scale_step         <= head.step;
      scale_offset       <= picked_offset;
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
  logic [7:0]  scale_outer_index;

  assign scale_outer_index = scale_window_start + (8'(scale_step) * 8'(LANES)) + 8'(scale_offset);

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
  //
  // drop_nonzero is drop_count != 0 held in a flop, so the counter loop
  // holds only the add and the pulse output hangs on one flop. The count
  // stops taking drops at 0xFFE0 (drop_full, one cycle late) and so never
  // overflows. More than 65,535 pulses are certain by then, so CELL_DROPS
  // still ends at 0xFFFF.
  logic [3:0]           drop_added;
  logic [3:0]           drop_taken;
  logic [DROP_BITS-1:0] drop_sum;
  logic                 drop_seen;
  logic                 drop_owed;
  logic                 drop_full;

  always_comb begin
    drop_added = '0;
    for (int l = 0; l < LANES; l++) begin
      drop_added = drop_added + 4'(surplus_found[l]) + 4'(surplus_queued[l]);
    end
  end

  assign drop_seen = (|surplus_found) || (|surplus_queued);
  assign drop_taken = drop_full ? 4'd0 : drop_added;
  assign drop_sum   = drop_count + DROP_BITS'(drop_taken) - DROP_BITS'(drop_nonzero);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count   <= '0;
      drop_nonzero <= 1'b0;
      drop_full    <= 1'b0;
      cell_drop_q  <= 1'b0;
    end else begin
      drop_count   <= drop_sum;
      drop_nonzero <= (drop_taken != '0) || (|drop_count[DROP_BITS-1:1]);
      drop_full    <= &drop_count[DROP_BITS-1:5];
      cell_drop_q  <= drop_nonzero;
    end
  end

  // build_done waits while surplus cells are still being counted, so the
  // slice's overflow flag is final when the sequencer samples it.
  assign drop_owed = drop_seen || (drop_nonzero && !cell_drop_q);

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

  assign inner_done = !current_valid
                   && !staged_valid
                   && (inner_popped == inner_total);

  assign drained = !take
                && !scale_valid
                && !drop_owed
                && !inner_req_q
                && !outer_req_q
                && (outer_inflight == 2'd0)
                && !outer_return_valid;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      build_done_q <= 1'b0;
    end else begin
      build_done_q <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (inner_done) begin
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
