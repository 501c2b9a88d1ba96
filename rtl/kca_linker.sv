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
  localparam int TALLY_BITS  = 2 * LANES + 1;
  localparam int TREE_SIZE   = 1 << LEVELS;
  localparam int INNER_WIDTH = 37;
  localparam int OUTER_WIDTH = 29;

  // ==========================================================================
  // Clock gate and control
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic busy;
  logic finish;
  logic start;
  logic link_done_q;
  logic window_overflow_q;
  logic candidate_overflow_q;

  assign clock_enable = busy || start || link_start || slice_start || link_done_q;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // link_start crosses the die from the sequencer and would fan out to most
  // of the state here. It is registered first, so the unit starts one cycle
  // later. The counts are still taken with link_start itself.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= link_start;
    end
  end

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

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_total <= 8'd0;
      outer_total <= 8'd0;
    end else if (link_start) begin
      inner_total <= inner_count;
      outer_total <= outer_count;
    end
  end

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
  logic                   inner_head_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [INNER_WIDTH-1:0] inner_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   inner_quiet;
  logic                   outer_pop;
  logic                   outer_head_valid;
  logic [OUTER_WIDTH-1:0] outer_head;
  logic                   outer_quiet;

  kca_linker_stream #(
    .WIDTH (INNER_WIDTH),
    .STAGE (1'b0)
  ) u_inner_stream (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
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
    .head_load  (inner_head_load),
    .head_next  (inner_next),
    .quiet      (inner_quiet)
  );

  kca_linker_stream #(
    .WIDTH (OUTER_WIDTH),
    .STAGE (1'b1)
  ) u_outer_stream (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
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
    /* verilator lint_off PINCONNECTEMPTY */
    .head_load  (),
    .head_next  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .quiet      (outer_quiet)
  );

  // ==========================================================================
  // Window loop
  // ==========================================================================

  // The stream head is the next outer cell. The current one sits in its own
  // register, and the free and candidate flags of every slot are registered
  // against it. Every input of the fill and compare decision is a flop, and
  // what the next cycle needs is prepared from flops beside the decision, so
  // the decision only picks. The unit spans the distance between two banks,
  // and the loop has time for little more than the wires.
  logic       outer_valid;
  logic [7:0] outer_middle;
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

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_valid <= 1'b0;
    end else if (start) begin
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

  always_ff @(posedge outer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_middle <= 8'd0;
      outer_slope <= 10'd0;
      outer_curv <= 10'd0;
      outer_split <= 1'b0;
    end else begin
      outer_middle <= next_middle;
      outer_slope <= outer_head[17:8];
      outer_curv <= outer_head[27:18];
      outer_split <= next_split;
    end
  end

  // Next inner cell
  logic       inner_left;
  logic       inner_left_after;
  logic [7:0] head_middle;
  logic       head_split;
  logic       head_in_bound;
  logic       head_stale;
  logic       head_candidate;
  logic       fill_take;
  logic       compare_now;
  logic       inner_count_clk;

  assign inner_left_after = ((inner_taken + 8'd1) != inner_total);

  kca_clock_gate u_inner_count_gate (
    .clk       (clk),
    .enable    (fill_take || start),
    .scan_en   (scan_en),
    .gated_clk (inner_count_clk)
  );

  always_ff @(posedge inner_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inner_taken <= 8'd0;
      inner_left <= 1'b0;
    end else if (start) begin
      inner_taken <= 8'd0;
      inner_left <= (inner_total != 8'd0);
    end else begin
      inner_taken <= inner_taken + 8'd1;
      inner_left <= inner_left_after;
    end
  end

  // Head flags
  // The tests of the inner head against the outer cell come from flops. Two
  // sets are kept every cycle, against the outer cell held and against the
  // next one at the outer stream head, and a flop that marks the cycle after
  // an outer load picks the set. The tests then never wait for outer_load,
  // which is decided on the far side of the unit.
  function automatic logic [2:0] head_tests(
    input logic [7:0] middle,
    input logic [7:0] window_start,
    input logic       split,
    input logic [7:0] outer,
    input logic       outer_flag
  );
    logic in_bound;
    logic stale;
    logic partner;
    in_bound = (window_start <= (outer | 8'd1));
    stale = (middle[7:1] < outer[7:1]);
    partner = (middle[7:1] == outer[7:1]) && ((middle[0] == outer[0]) || (split && outer_flag));
    head_tests = {partner, stale, in_bound};
  endfunction

  logic [2:0] tests_new_held;
  logic [2:0] tests_old_held;
  logic [2:0] tests_new_next;
  logic [2:0] tests_old_next;
  logic [2:0] tests_held;
  logic [2:0] tests_next;
  logic       outer_fresh;

  assign tests_new_held = head_tests(inner_next[7:0], inner_next[15:8], inner_next[36], outer_middle,
                                     outer_split);
  assign tests_old_held = head_tests(inner_head[7:0], inner_head[15:8], inner_head[36], outer_middle,
                                     outer_split);
  assign tests_new_next = head_tests(inner_next[7:0], inner_next[15:8], inner_next[36], next_middle,
                                     next_split);
  assign tests_old_next = head_tests(inner_head[7:0], inner_head[15:8], inner_head[36], next_middle,
                                     next_split);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tests_held <= '0;
      tests_next <= '0;
      outer_fresh <= 1'b0;
    end else begin
      tests_held <= inner_head_load ? tests_new_held : tests_old_held;
      tests_next <= inner_head_load ? tests_new_next : tests_old_next;
      outer_fresh <= outer_load;
    end
  end

  assign {head_candidate, head_stale, head_in_bound} = outer_fresh ? tests_next : tests_held;

  assign head_middle = inner_head[7:0];
  assign head_split = inner_head[36];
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

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        address_q <= 8'd0;
        middle_q <= 8'd0;
        slope_q <= 10'd0;
        curv_q <= 10'd0;
        split_q <= 1'b0;
      end else begin
        address_q <= inner_taken;
        middle_q <= head_middle;
        slope_q <= inner_head[25:16];
        curv_q <= inner_head[35:26];
        split_q <= head_split;
      end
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
  logic [W-1:0] slot_kept;
  logic [W-1:0] load_candidate;
  logic [W-1:0] first_free;
  logic [W-1:0] free_at_fill;
  logic         free_loaded;
  logic         any_free;
  logic         insert;
  logic         fill_drop;

  function automatic logic [W-1:0] lowest_one(input logic [W-1:0] bits);
    logic [W-1:0] below;
    below = bits << 1;
    for (int step = 1; step < W; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_one = bits & ~below;
  endfunction

  assign slot_free = ~slot_valid | slot_stale;
  assign any_free = free_loaded ? (|slot_free) : (|free_at_fill);
  assign insert = fill_take && !head_stale && any_free;
  assign fill_drop = fill_take && !head_stale && !any_free;
  assign insert_slot = first_free & {W{insert}};

  // A slot flagged stale is free. The flags refer to the last outer cell
  // loaded, and a slot stale for it is stale for every later one, so stale
  // slots are dropped from the valid flags at the next load. No fill is
  // taken in the cycle that loads a new outer cell.
  assign slot_kept = slot_valid & ~slot_stale;
  assign load_candidate = slot_kept & next_candidate;

  // The window flags change only at start, at an outer load and at an
  // insert, so they sit on one gate. An outer load and a fill never share a
  // cycle, so fill_take, which is a few gates from flops, tells the two
  // apart in place of the later outer_load.
  logic window_clk;

  kca_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (start || outer_load || insert),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
    end else if (start) begin
      slot_valid <= '0;
    end else if (fill_take) begin
      slot_valid <= slot_valid | first_free;
    end else begin
      slot_valid <= slot_kept;
    end
  end

  // Only the valid flags are cleared at start. The stale and candidate
  // flags and the tally take a load value then, which the first outer load
  // rewrites before anything reads it.
  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_stale <= '0;
      candidate <= '0;
    end else if (fill_take) begin
      slot_stale <= slot_stale & ~first_free;
      candidate <= candidate | (first_free & {W{head_candidate}});
    end else begin
      slot_stale <= next_stale;
      candidate <= load_candidate;
    end
  end

  // Lowest free slot
  // After an outer load the lowest free slot is found from the window
  // flags. After an insert it is kept in free_at_fill, which is prepared
  // from flops and written on a gate of its own, so the priority network
  // never sees the fill decision.
  logic         insert_clk;

  kca_clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (insert),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_at_fill <= W'(1);
    end else begin
      free_at_fill <= lowest_one(slot_free & ~first_free);
    end
  end

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_loaded <= 1'b1;
    end else begin
      free_loaded <= !fill_take;
    end
  end

  assign first_free = free_loaded ? lowest_one(slot_free) : free_at_fill;

  // Candidate tally
  // The tally is a thermometer count (bit i set for at least i+1) that
  // follows every change of the candidate flags, so the end of an outer cell
  // is known from flops and not from the rank scan below.
  function automatic logic [TALLY_BITS-1:0] add_tally(
    input logic [TALLY_BITS-1:0] low,
    input logic [TALLY_BITS-1:0] high
  );
    logic [TALLY_BITS:0] a;
    logic [TALLY_BITS:0] b;
    logic                sum;
    a = {low, 1'b1};
    b = {high, 1'b1};
    for (int i = 1; i <= TALLY_BITS; i++) begin
      sum = 1'b0;
      for (int j = 0; j <= i; j++) begin
        sum = sum | (a[j] & b[i - j]);
      end
      add_tally[i - 1] = sum;
    end
  endfunction

  logic [TALLY_BITS-1:0] tally_tree [LEVELS + 1][TREE_SIZE] /* verilator split_var */;
  logic [TALLY_BITS-1:0] candidate_tally;
  logic                  over_lanes;
  logic                  over_limit;

  for (genvar s = 0; s < TREE_SIZE; s++) begin : g_tally_leaf
    if (s < W) begin : g_slot_leaf
      assign tally_tree[0][s] = {{(TALLY_BITS - 1){1'b0}}, load_candidate[s]};
    end else begin : g_empty_leaf
      assign tally_tree[0][s] = '0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_tally_level
    for (genvar node = 0; node < TREE_SIZE; node++) begin : g_tally_node
      if (node < (TREE_SIZE >> (level + 1))) begin : g_sum
        assign tally_tree[level + 1][node] = add_tally(tally_tree[level][2 * node],
                                                       tally_tree[level][2 * node + 1]);
      end else begin : g_unused
        assign tally_tree[level + 1][node] = '0;
      end
    end
  end

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_tally <= '0;
    end else if (!fill_take) begin
      candidate_tally <= tally_tree[LEVELS][0];
    end else if (head_candidate) begin
      candidate_tally <= {candidate_tally[TALLY_BITS-2:0], 1'b1};
    end
  end

  assign over_lanes = candidate_tally[LANES];
  assign over_limit = candidate_tally[2 * LANES];

  // Candidate ranks: thermometer prefix counts, bit i set for at least i+1
  logic [W-1:0] tested;
  logic [W-1:0] remaining;
  logic         round;
  logic         round_last;
  logic         lane_clk;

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

  // A second round follows only with more than LANES candidates, and it
  // is always the last, because C = 2 * LANES.
  assign round_last = round || !over_lanes;
  assign outer_finish = compare_now && round_last;

  always_ff @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tested <= '0;
      round <= 1'b0;
    end else if (round_last) begin
      tested <= '0;
      round <= 1'b0;
    end else begin
      tested <= tested | take_mask;
      round <= 1'b1;
    end
  end

  // Outer position
  logic outer_count_clk;

  kca_clock_gate u_outer_count_gate (
    .clk       (clk),
    .enable    (outer_finish || start),
    .scan_en   (scan_en),
    .gated_clk (outer_count_clk)
  );

  always_ff @(posedge outer_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_address <= 8'd0;
    end else if (start) begin
      outer_address <= 8'd0;
    end else begin
      outer_address <= outer_address + 8'd1;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Three stages follow a compare cycle. The lane stage holds the one-hot
  // slot selection of each lane, the pick stage holds the selected cells and
  // the cut bounds, and the result stage holds the link decisions. The
  // crossbar reads the window in the cycle after the compare, which cannot
  // write a slot, because no fill is taken in a compare cycle.
  logic        lane_valid;
  logic        lane_last;
  logic [7:0]  lane_outer_address;
  logic        lane_outer_middle0;
  logic        lane_outer_split;
  logic [9:0]  lane_outer_slope;
  logic [9:0]  lane_outer_curv;
  logic        pick_valid;
  logic        pick_last;
  logic [7:0]  pick_outer_address;
  logic        pick_outer_middle0;
  logic        pick_outer_split;
  logic [11:0] pick_slope_low;
  logic [11:0] pick_slope_high;
  logic [11:0] pick_curv_low;
  logic [11:0] pick_curv_high;
  logic        pick_clk;
  logic        result_valid;
  logic        result_last;
  logic [7:0]  result_outer_address;
  logic        result_clk;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= 1'b0;
      pick_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lane_valid <= compare_now;
      pick_valid <= lane_valid;
      result_valid <= pick_valid;
    end
  end

  kca_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (compare_now),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  kca_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  kca_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_last <= 1'b0;
      lane_outer_address <= 8'd0;
      lane_outer_middle0 <= 1'b0;
      lane_outer_split <= 1'b0;
      lane_outer_slope <= 10'd0;
      lane_outer_curv <= 10'd0;
    end else begin
      lane_last <= round_last;
      lane_outer_address <= outer_address;
      lane_outer_middle0 <= outer_middle[0];
      lane_outer_split <= outer_split;
      lane_outer_slope <= outer_slope;
      lane_outer_curv <= outer_curv;
    end
  end

  always_ff @(posedge pick_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pick_last <= 1'b0;
      pick_outer_address <= 8'd0;
      pick_outer_middle0 <= 1'b0;
      pick_outer_split <= 1'b0;
      pick_slope_low <= 12'd0;
      pick_slope_high <= 12'd0;
      pick_curv_low <= 12'd0;
      pick_curv_high <= 12'd0;
    end else begin
      pick_last <= lane_last;
      pick_outer_address <= lane_outer_address;
      pick_outer_middle0 <= lane_outer_middle0;
      pick_outer_split <= lane_outer_split;
      pick_slope_low <= 12'($signed(lane_outer_slope)) - {2'b00, slope_limit};
      pick_slope_high <= 12'($signed(lane_outer_slope)) + {2'b00, slope_limit};
      pick_curv_low <= 12'($signed(lane_outer_curv)) - {2'b00, curv_limit};
      pick_curv_high <= 12'($signed(lane_outer_curv)) + {2'b00, curv_limit};
    end
  end

  always_ff @(posedge result_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_last <= 1'b0;
      result_outer_address <= 8'd0;
    end else begin
      result_last <= pick_last;
      result_outer_address <= pick_outer_address;
    end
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
    logic [7:0]         address;
    logic               middle0;
    logic               split;
    logic [9:0]         slope;
    logic [9:0]         curv;
    logic               pick_present;
    logic [7:0]         pick_address;
    logic               pick_middle0;
    logic               pick_split;
    logic [9:0]         pick_slope;
    logic [9:0]         pick_curv;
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

    always_ff @(posedge lane_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        select_q <= '0;
      end else begin
        select_q <= select;
      end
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

    always_ff @(posedge pick_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pick_present <= 1'b0;
        pick_address <= 8'd0;
        pick_middle0 <= 1'b0;
        pick_split <= 1'b0;
        pick_slope <= 10'd0;
        pick_curv <= 10'd0;
      end else begin
        pick_present <= |select_q;
        pick_address <= address;
        pick_middle0 <= middle0;
        pick_split <= split;
        pick_slope <= slope;
        pick_curv <= curv;
      end
    end

    // Cut tests against the outer cell's bounds
    assign slope_wide = 12'($signed(pick_slope));
    assign curv_wide = 12'($signed(pick_curv));
    assign cuts_ok = (slope_wide >= $signed(pick_slope_low)) && (slope_wide <= $signed(pick_slope_high))
                  && (curv_wide >= $signed(pick_curv_low)) && (curv_wide <= $signed(pick_curv_high));

    // Link decision
    assign equal_link = pick_present && (pick_middle0 == pick_outer_middle0) && cuts_ok;
    assign split_term[k] = pick_present && (pick_middle0 != pick_outer_middle0) && pick_split
                        && pick_outer_split && cuts_ok;

    kca_linker_split_or u_split_link (
      .equal_link (equal_link),
      .split_in   (1'b0),
      .link       (split_link[k])
    );

    always_ff @(posedge result_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        link_q <= 1'b0;
        address_q <= 8'd0;
      end else begin
        link_q <= split_link[k];
        address_q <= pick_address;
      end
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
  assign finish = busy && outer_all_done && !lane_valid && !pick_valid && !result_valid
               && inner_quiet && outer_quiet;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      link_done_q <= 1'b0;
      window_overflow_q <= 1'b0;
      candidate_overflow_q <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      link_done_q <= finish;
      window_overflow_q <= fill_drop;
      candidate_overflow_q <= compare_now && round && over_limit;
    end
  end

  assign link_done = link_done_q;
  assign window_overflow = window_overflow_q;
  assign candidate_overflow = candidate_overflow_q;

endmodule
