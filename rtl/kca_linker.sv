// ===========================================================================
// kca_linker.sv -- junction linker, cell window and compare lanes
// ===========================================================================

module kca_linker #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        slice_start,
  input  logic [9:0]  slope_cut,
  input  logic [9:0]  curv_cut,
  input  logic        link_start,
  input  logic [7:0]  inner_count,
  input  logic [7:0]  outer_count,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  input  logic        inner_gnt,
  input  logic        inner_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] inner_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  input  logic        outer_gnt,
  input  logic        outer_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] outer_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        nb_wr_en,
  output logic [7:0]  nb_wr_addr,
  output logic [31:0] nb_wr_data,
  output logic        link_done,
  output logic        window_overflow,
  output logic        candidate_overflow,
  (* keep *)
  output logic        links_over_four
);

  localparam int W           = 4 * LANES;
  localparam int LEVELS      = $clog2(W);
  localparam int RANK_BITS   = LANES + 1;
  localparam int INNER_WIDTH = 37;
  localparam int OUTER_WIDTH = 29;

  // ==========================================================================
  // Clock gate and control
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic busy;
  logic finish;
  logic link_done_q;
  logic window_overflow_q;
  logic candidate_overflow_q;

  assign clock_enable = busy || link_start || slice_start || link_done_q;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Cuts
  logic [9:0] slope_limit;
  logic [9:0] curv_limit;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slope_limit <= 10'd0;
      curv_limit <= 10'd0;
    end else if (slice_start) begin
      slope_limit <= slope_cut;
      curv_limit <= curv_cut;
    end
  end

  // Counts
  logic [7:0] inner_total;
  logic [7:0] outer_total;
  logic [7:0] inner_taken;
  logic [7:0] outer_address;
  logic       outer_all_done;

  assign outer_all_done = (outer_address == outer_total);

  // ==========================================================================
  // Read streams
  // ==========================================================================

  logic                   inner_pop;
  logic                   inner_head_valid;
  logic [INNER_WIDTH-1:0] inner_head;
  logic                   inner_quiet;
  logic                   outer_pop;
  logic                   outer_head_valid;
  logic [OUTER_WIDTH-1:0] outer_head;
  logic                   outer_quiet;

  kca_linker_stream #(
    .WIDTH (INNER_WIDTH)
  ) u_inner_stream (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (link_start),
    .count      (inner_total),
    .active     (busy && !outer_all_done),
    .req        (inner_req),
    .addr       (inner_addr),
    .gnt        (inner_gnt),
    .rvalid     (inner_rvalid),
    .rdata      ({inner_rdata[45], inner_rdata[43:16], inner_rdata[15:8]}),
    .pop        (inner_pop),
    .head_valid (inner_head_valid),
    .head       (inner_head),
    .quiet      (inner_quiet)
  );

  kca_linker_stream #(
    .WIDTH (OUTER_WIDTH)
  ) u_outer_stream (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (link_start),
    .count      (outer_total),
    .active     (busy),
    .req        (outer_req),
    .addr       (outer_addr),
    .gnt        (outer_gnt),
    .rvalid     (outer_rvalid),
    .rdata      ({outer_rdata[44], outer_rdata[43:24], outer_rdata[7:0]}),
    .pop        (outer_pop),
    .head_valid (outer_head_valid),
    .head       (outer_head),
    .quiet      (outer_quiet)
  );

  // ==========================================================================
  // Window loop
  // ==========================================================================

  // The stream head is the next outer cell. The current one sits in its own
  // register, and the free and candidate flags of every slot are registered
  // against it, so the loop starts from flops. The flags for the next outer
  // cell are prepared from the stream head in the cycle that finishes the
  // current one.
  logic       outer_valid;
  logic [7:0] outer_middle;
  logic [7:0] outer_bound;
  logic [9:0] outer_slope;
  logic [9:0] outer_curv;
  logic       outer_split;
  logic       outer_finish;
  logic       outer_load;
  logic       outer_clk;
  logic [7:0] next_middle;
  logic       next_split;

  assign next_middle = outer_head[7:0];
  assign next_split = outer_head[28];
  assign outer_load = outer_head_valid && (!outer_valid || outer_finish);
  assign outer_pop = outer_load;
  assign outer_bound = outer_middle | 8'd1;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_valid <= 1'b0;
    end else if (link_start) begin
      outer_valid <= 1'b0;
    end else if (outer_load) begin
      outer_valid <= 1'b1;
    end else if (outer_finish) begin
      outer_valid <= 1'b0;
    end
  end

  kca_clock_gate u_outer_gate (
    .clk       (clk),
    .enable    (outer_load),
    .scan_en   (scan_en),
    .gated_clk (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    outer_middle <= next_middle;
    outer_slope <= outer_head[17:8];
    outer_curv <= outer_head[27:18];
    outer_split <= next_split;
  end

  // Next inner cell
  logic       inner_left;
  logic [7:0] head_middle;
  logic [7:0] head_start;
  logic       head_split;
  logic       head_in_bound;
  logic       head_stale;
  logic       head_candidate;
  logic       fill_take;
  logic       compare_now;

  assign inner_left = (inner_taken != inner_total);
  assign head_middle = inner_head[7:0];
  assign head_start = inner_head[15:8];
  assign head_split = inner_head[36];
  assign head_in_bound = (head_start <= outer_bound);
  assign head_stale = (head_middle[7:1] < outer_middle[7:1]);
  assign head_candidate = (head_middle[7:1] == outer_middle[7:1])
                       && ((head_middle[0] == outer_middle[0]) || (head_split && outer_split));
  assign fill_take = outer_valid && inner_left && inner_head_valid && head_in_bound;
  assign compare_now = outer_valid && (!inner_left || (inner_head_valid && !head_in_bound));
  assign inner_pop = fill_take;

  // Slots
  logic [W-1:0] slot_valid;
  logic [W-1:0] slot_split;
  logic [7:0]   slot_address [W];
  logic [7:0]   slot_middle [W];
  logic [9:0]   slot_slope [W];
  logic [9:0]   slot_curv [W];
  logic [W-1:0] slot_stale;
  logic [W-1:0] candidate;
  logic [W-1:0] next_stale;
  logic [W-1:0] next_candidate;
  logic [W-1:0] insert_slot;

  for (genvar s = 0; s < W; s++) begin : g_slot
    logic       slot_clk;
    logic [7:0] address_q;
    logic [7:0] middle_q;
    logic [9:0] slope_q;
    logic [9:0] curv_q;
    logic       split_q;

    kca_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (insert_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address_q <= inner_taken;
      middle_q <= head_middle;
      slope_q <= inner_head[25:16];
      curv_q <= inner_head[35:26];
      split_q <= head_split;
    end

    assign slot_address[s] = address_q;
    assign slot_middle[s] = middle_q;
    assign slot_slope[s] = slope_q;
    assign slot_curv[s] = curv_q;
    assign slot_split[s] = split_q;

    // Free and candidate tests against the next outer cell
    assign next_stale[s] = (middle_q[7:1] < next_middle[7:1]);
    assign next_candidate[s] = (middle_q[7:1] == next_middle[7:1])
                             && ((middle_q[0] == next_middle[0]) || (split_q && next_split));
  end

  // Fill
  logic [W-1:0] slot_free;
  logic [W-1:0] free_below;
  logic [W-1:0] slot_kept;
  logic         lower_free;
  logic         any_free;
  logic         insert;
  logic         fill_drop;

  assign slot_free = ~slot_valid | slot_stale;
  assign any_free = |slot_free;
  assign insert = fill_take && !head_stale && any_free;
  assign fill_drop = fill_take && !head_stale && !any_free;

  always_comb begin
    lower_free = 1'b0;
    for (int s = 0; s < W; s++) begin
      free_below[s] = lower_free;
      lower_free = lower_free | slot_free[s];
    end
  end

  assign insert_slot = slot_free & ~free_below & {W{insert}};

  // Slots stale for the current outer cell are freed while it is held. No
  // fill is taken in the cycle that loads a new outer cell.
  assign slot_kept = outer_valid ? (slot_valid & ~slot_stale) : slot_valid;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      slot_stale <= '0;
      candidate <= '0;
    end else if (link_start) begin
      slot_valid <= '0;
      slot_stale <= '0;
      candidate <= '0;
    end else if (outer_load) begin
      slot_valid <= slot_kept;
      slot_stale <= next_stale;
      candidate <= slot_kept & next_candidate;
    end else begin
      slot_valid <= slot_kept | insert_slot;
      slot_stale <= slot_stale & ~insert_slot;
      candidate <= candidate | (insert_slot & {W{head_candidate}});
    end
  end

  // Candidate ranks: thermometer prefix counts, bit i set for at least i+1
  logic [W-1:0] tested;
  logic [W-1:0] remaining;
  logic         round;
  logic         round_last;
  logic         over_lanes;

  assign remaining = candidate & ~tested;

  function automatic logic [RANK_BITS-1:0] add_counts(
    input logic [RANK_BITS-1:0] low,
    input logic [RANK_BITS-1:0] high
  );
    logic [RANK_BITS:0] a;
    logic [RANK_BITS:0] b;
    logic               sum;
    a = {low, 1'b1};
    b = {high, 1'b1};
    for (int i = 1; i <= RANK_BITS; i++) begin
      sum = 1'b0;
      for (int j = 0; j <= i; j++) begin
        sum = sum | (a[j] & b[i - j]);
      end
      add_counts[i - 1] = sum;
    end
  endfunction

  logic [RANK_BITS-1:0] rank_scan [LEVELS + 1][W] /* verilator split_var */;

  for (genvar s = 0; s < W; s++) begin : g_rank_leaf
    assign rank_scan[0][s] = {{(RANK_BITS - 1){1'b0}}, remaining[s]};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_rank_level
    for (genvar s = 0; s < W; s++) begin : g_rank_slot
      if (((s >> level) & 1) == 1) begin : g_combine
        assign rank_scan[level + 1][s] = add_counts(rank_scan[level][((s >> level) << level) - 1],
                                                    rank_scan[level][s]);
      end else begin : g_pass
        assign rank_scan[level + 1][s] = rank_scan[level][s];
      end
    end
  end

  logic [RANK_BITS-1:0] rank_before [W];
  logic [W-1:0]         take_mask;

  assign rank_before[0] = '0;

  for (genvar s = 1; s < W; s++) begin : g_rank_before
    assign rank_before[s] = rank_scan[LEVELS][s - 1];
  end

  for (genvar s = 0; s < W; s++) begin : g_take
    assign take_mask[s] = remaining[s] && !rank_before[s][LANES - 1];
  end

  assign over_lanes = rank_scan[LEVELS][W - 1][LANES];
  assign round_last = round || !over_lanes;
  assign outer_finish = compare_now && round_last;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tested <= '0;
      round <= 1'b0;
    end else if (link_start) begin
      tested <= '0;
      round <= 1'b0;
    end else if (compare_now) begin
      if (round_last) begin
        tested <= '0;
        round <= 1'b0;
      end else begin
        tested <= tested | take_mask;
        round <= 1'b1;
      end
    end
  end

  // Stream positions
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_total <= 8'd0;
      outer_total <= 8'd0;
      inner_taken <= 8'd0;
      outer_address <= 8'd0;
    end else if (link_start) begin
      inner_total <= inner_count;
      outer_total <= outer_count;
      inner_taken <= 8'd0;
      outer_address <= 8'd0;
    end else begin
      if (fill_take) begin
        inner_taken <= inner_taken + 8'd1;
      end
      if (outer_finish) begin
        outer_address <= outer_address + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lane registers keep the one-hot slot selection of each lane. The
  // selected slots cannot be written in the following cycle, because no fill
  // is taken in a compare cycle, so the crossbar reads the window one stage
  // later, beside the cut tests.
  logic        lane_valid;
  logic        lane_last;
  logic [7:0]  lane_outer_address;
  logic        lane_outer_middle0;
  logic        lane_outer_split;
  logic [11:0] lane_slope_low;
  logic [11:0] lane_slope_high;
  logic [11:0] lane_curv_low;
  logic [11:0] lane_curv_high;
  logic        lane_clk;
  logic        result_valid;
  logic        result_last;
  logic [7:0]  result_outer_address;
  logic        result_clk;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lane_valid <= compare_now;
      result_valid <= lane_valid;
    end
  end

  kca_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (compare_now),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  kca_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_last <= round_last;
    lane_outer_address <= outer_address;
    lane_outer_middle0 <= outer_middle[0];
    lane_outer_split <= outer_split;
    lane_slope_low <= 12'($signed(outer_slope)) - {2'b00, slope_limit};
    lane_slope_high <= 12'($signed(outer_slope)) + {2'b00, slope_limit};
    lane_curv_low <= 12'($signed(outer_curv)) - {2'b00, curv_limit};
    lane_curv_high <= 12'($signed(outer_curv)) + {2'b00, curv_limit};
  end

  always_ff @(posedge result_clk) begin
    result_last <= lane_last;
    result_outer_address <= lane_outer_address;
  end

  // The split term drives nothing in the A stepping and is kept for B.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [LANES-1:0] split_term;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [LANES-1:0] split_link;
  logic [LANES-1:0] result_link;
  logic [7:0]       result_address [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [W-1:0]       select;
    logic [W-1:0]       select_q;
    logic               valid;
    logic [7:0]         address;
    logic               middle0;
    logic               split;
    logic [9:0]         slope;
    logic [9:0]         curv;
    logic signed [11:0] slope_wide;
    logic signed [11:0] curv_wide;
    logic               cuts_ok;
    logic               equal_link;
    logic               link_q;
    logic [7:0]         address_q;

    // Selection of the candidate of rank k in this round
    for (genvar s = 0; s < W; s++) begin : g_select
      if (k == 0) begin : g_first
        assign select[s] = remaining[s] && !rank_before[s][0];
      end else begin : g_next
        assign select[s] = remaining[s] && rank_before[s][k - 1] && !rank_before[s][k];
      end
    end

    always_ff @(posedge lane_clk) begin
      select_q <= select;
    end

    // Crossbar
    always_comb begin
      address = 8'd0;
      middle0 = 1'b0;
      split = 1'b0;
      slope = 10'd0;
      curv = 10'd0;
      for (int s = 0; s < W; s++) begin
        address = address | (slot_address[s] & {8{select_q[s]}});
        middle0 = middle0 | (slot_middle[s][0] & select_q[s]);
        split = split | (slot_split[s] & select_q[s]);
        slope = slope | (slot_slope[s] & {10{select_q[s]}});
        curv = curv | (slot_curv[s] & {10{select_q[s]}});
      end
    end

    assign valid = |select_q;

    // Cut tests against the outer cell's bounds
    assign slope_wide = 12'($signed(slope));
    assign curv_wide = 12'($signed(curv));
    assign cuts_ok = (slope_wide >= $signed(lane_slope_low)) && (slope_wide <= $signed(lane_slope_high))
                  && (curv_wide >= $signed(lane_curv_low)) && (curv_wide <= $signed(lane_curv_high));

    // Link decision
    assign equal_link = valid && (middle0 == lane_outer_middle0) && cuts_ok;
    assign split_term[k] = valid && (middle0 != lane_outer_middle0) && split && lane_outer_split && cuts_ok;

    kca_linker_split_or u_split_link (
      .equal_link (equal_link),
      .split_in   (1'b0),
      .link       (split_link[k])
    );

    always_ff @(posedge result_clk) begin
      link_q <= split_link[k];
      address_q <= address;
    end

    assign result_link[k] = link_q;
    assign result_address[k] = address_q;
  end

  // ==========================================================================
  // Neighbour word
  // ==========================================================================

  logic [7:0] collect [4];
  logic [7:0] merged [4];
  logic [2:0] link_count;
  logic [3:0] position;
  logic       over_four;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[b] = collect[b];
    end
    position = {1'b0, link_count};
    over_four = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (result_link[k]) begin
        if (position < 4'd4) begin
          merged[position[1:0]] = result_address[k];
        end else begin
          over_four = 1'b1;
        end
        position = position + 4'd1;
      end
    end
  end

  assign links_over_four = result_valid && over_four;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        collect[b] <= 8'hFF;
      end
      link_count <= 3'd0;
      nb_wr_en <= 1'b0;
      nb_wr_addr <= 8'd0;
      nb_wr_data <= 32'd0;
    end else begin
      nb_wr_en <= result_valid && result_last;
      if (result_valid) begin
        if (result_last) begin
          nb_wr_addr <= result_outer_address;
          nb_wr_data <= {merged[3], merged[2], merged[1], merged[0]};
          for (int b = 0; b < 4; b++) begin
            collect[b] <= 8'hFF;
          end
          link_count <= 3'd0;
        end else begin
          for (int b = 0; b < 4; b++) begin
            collect[b] <= merged[b];
          end
          link_count <= (position > 4'd4) ? 3'd4 : position[2:0];
        end
      end
    end
  end

  // ==========================================================================
  // Completion and events
  // ==========================================================================

  // link_done follows the cycle that presents the last neighbour write.
  assign finish = busy && outer_all_done && !lane_valid && !result_valid && inner_quiet && outer_quiet;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      link_done_q <= 1'b0;
      window_overflow_q <= 1'b0;
      candidate_overflow_q <= 1'b0;
    end else begin
      if (link_start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      link_done_q <= finish;
      window_overflow_q <= fill_drop;
      candidate_overflow_q <= compare_now && round && over_lanes;
    end
  end

  assign link_done = link_done_q;
  assign window_overflow = window_overflow_q;
  assign candidate_overflow = candidate_overflow_q;

endmodule
