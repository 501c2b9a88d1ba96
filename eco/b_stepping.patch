--- a/rtl/kca_linker.sv
+++ b/rtl/kca_linker.sv
@@ -762,10 +762,9 @@
     end
   end
 
-  // The split term drives nothing in the A stepping and is kept for B.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // B stepping: the split term of each lane drives the second input of its
+  // kept link OR, which was tied low in A.
   (* keep *) logic [LANES-1:0] split_term;
-  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic [LANES-1:0] split_link;
   logic [LANES-1:0] result_link;
   logic [7:0]       result_address [LANES];
@@ -855,7 +854,7 @@
 
     kca_linker_split_or u_split_link (
       .equal_link (equal_link),
-      .split_in   (1'b0),
+      .split_in   (split_term[k]),
       .link       (split_link[k])
     );
 
--- a/rtl/kca_core_regs.sv
+++ b/rtl/kca_core_regs.sv
@@ -207,13 +207,13 @@
   logic [2:0] cell_increment;
   logic [2:0] link_increment;
   logic [2:0] dropped_increment;
-  logic [7:0] status_set;
+  logic [6:0] status_set;
   logic [2:0] hit_increment_q;
   logic [2:0] cell_increment_q;
   logic [2:0] link_increment_q;
   logic [2:0] built_increment_q;
   logic [2:0] dropped_increment_q;
-  logic [7:0] status_set_q;
+  logic [6:0] status_set_q;
 
   // Several units can report in one cycle
   always_comb begin
@@ -241,7 +241,6 @@
   assign status_set[4] = |candidate_overflow_q;
   assign status_set[5] = |slice_dropped_q;
   assign status_set[6] = |framing_error_q;
-  assign status_set[7] = link_overflow_q;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -250,7 +249,7 @@
       link_increment_q    <= 3'd0;
       built_increment_q   <= 3'd0;
       dropped_increment_q <= 3'd0;
-      status_set_q        <= 8'd0;
+      status_set_q        <= 7'd0;
     end else begin
       hit_increment_q     <= hit_increment;
       cell_increment_q    <= cell_increment;
@@ -270,8 +269,9 @@
   logic [7:0] status_clear_q;
   logic [7:0] status;
 
-  // Reserved bit 7 has its set input tied low in the A stepping. Keep the
-  // flop so that the B stepping only has to reconnect its set input.
+  // Bit 7 is set straight from its arrival flop, without the reduction
+  // stage, because the B stepping has one spare flop for its set path. Its
+  // set and a clear executed in the same cycle still meet at the flag.
   (* keep *) logic link_overflow_flag;
 
   assign status_clear = (execute && (command_kind == KIND_CLEAR)) ? command_data[7:0] : 8'd0;
@@ -292,8 +292,8 @@
       status_flags       <= '0;
       link_overflow_flag <= 1'b0;
     end else begin
-      status_flags       <= (status_flags & ~status_clear_q[6:0]) | status_set_q[6:0];
-      link_overflow_flag <= (link_overflow_flag & ~status_clear_q[7]) | status_set_q[7];
+      status_flags       <= (status_flags & ~status_clear_q[6:0]) | status_set_q;
+      link_overflow_flag <= (link_overflow_flag & ~status_clear_q[7]) | link_overflow_q;
     end
   end
 
--- a/rtl/koocanusa_ca.sv
+++ b/rtl/koocanusa_ca.sv
@@ -141,6 +141,7 @@
   logic [2:0]            link_done;
   logic [2:0]            window_overflow;
   logic [2:0]            candidate_overflow;
+  logic [2:0]            links_over_four;
 
   logic [2:0]            nb_wr_en;
   logic [2:0][7:0]       nb_wr_addr;
@@ -206,7 +207,7 @@
     .candidate_overflow (candidate_overflow),
     .slice_built        (slice_built),
     .slice_dropped      (slice_dropped),
-    .link_overflow      (1'b0)
+    .link_overflow      (|links_over_four)
   );
 
   // ---------------------------------------------------------------------------
@@ -771,8 +772,9 @@
   // Linkers and neighbour banks
   // ---------------------------------------------------------------------------
 
-  // links_over_four is left open here. The linker keeps the net for the
-  // B stepping.
+  // links_over_four leaves each linker from its merge logic, not from a flop,
+  // and crosses the strip to the arrival flop in the control block within
+  // one cycle.
   kca_linker #(
     .LANES (LANES)
   ) u_linker0 (
@@ -801,7 +803,7 @@
     .link_done          (link_done[0]),
     .window_overflow    (window_overflow[0]),
     .candidate_overflow (candidate_overflow[0]),
-    .links_over_four    ()
+    .links_over_four    (links_over_four[0])
   );
 
   kca_sram_2p u_neighbour_bank0 (
@@ -843,7 +845,7 @@
     .link_done          (link_done[1]),
     .window_overflow    (window_overflow[1]),
     .candidate_overflow (candidate_overflow[1]),
-    .links_over_four    ()
+    .links_over_four    (links_over_four[1])
   );
 
   kca_sram_2p u_neighbour_bank1 (
@@ -885,7 +887,7 @@
     .link_done          (link_done[2]),
     .window_overflow    (window_overflow[2]),
     .candidate_overflow (candidate_overflow[2]),
-    .links_over_four    ()
+    .links_over_four    (links_over_four[2])
   );
 
   kca_sram_2p u_neighbour_bank2 (
--- a/model/kca_model.py
+++ b/model/kca_model.py
@@ -33,6 +33,9 @@
 
 RESET_TRAILER = (1 << 64) | (1 << 63)
 
+# B links split halves and sets STATUS bit 7. A stays selectable with --stepping A.
+STEPPING = "B"
+
 
 # ---------------------------------------------------------------------------
 # Field helpers
@@ -282,7 +285,7 @@
             and abs(outer.curvature - inner.curvature) <= cuts.curv_cut(junction))
 
 
-def link_junction(junction, inner_cells, outer_cells, cuts, lanes=4, stepping="A"):
+def link_junction(junction, inner_cells, outer_cells, cuts, lanes=4, stepping=STEPPING):
     width = 4 * lanes
     most_candidates = 2 * lanes
     slots = [None] * width
@@ -444,7 +447,8 @@
     return ALIGNMENT_CYCLES + build + link + sum(counts[1:]) + HANDOFF_CYCLES
 
 
-def run_slice(number, layer_hits, hit_overflow, slice_dropped, cuts, lanes=4, stepping="A"):
+def run_slice(number, layer_hits, hit_overflow, slice_dropped, cuts, lanes=4,
+              stepping=STEPPING):
     builds = [build_pair(p, layer_hits[p], layer_hits[p + 1], cuts, lanes) for p in range(PAIRS)]
     cells = [b.cells for b in builds]
     links = [link_junction(j, cells[j], cells[j + 1], cuts, lanes, stepping) for j in range(JUNCTIONS)]
@@ -506,7 +510,7 @@
     'candidate' adds one per candidate dropped.
     """
 
-    def __init__(self, lanes=4, stepping="A", candidate_count="cell"):
+    def __init__(self, lanes=4, stepping=STEPPING, candidate_count="cell"):
         self.lanes = lanes
         self.stepping = stepping
         self.candidate_count = candidate_count
@@ -599,7 +603,7 @@
     return values[1:]
 
 
-def run_streams(layers, cut_sets, selection=(), resets=(), lanes=4, stepping="A",
+def run_streams(layers, cut_sets, selection=(), resets=(), lanes=4, stepping=STEPPING,
                 candidate_count="cell"):
     """Replay layer streams with reset points (9 words each, see generate.py)."""
 
@@ -628,7 +632,7 @@
     return block
 
 
-def run_case(folder, lanes=4, stepping="A", candidate_count="cell"):
+def run_case(folder, lanes=4, stepping=STEPPING, candidate_count="cell"):
     """Replay a case folder: layers, cut sets, cut selection and reset points."""
     layers = [read_counted(os.path.join(folder, f"layer{n}.hex")) for n in range(LAYERS)]
     cut_sets = [Cuts(read_hex(os.path.join(folder, "cuts.hex")))]
@@ -693,7 +697,7 @@
     parser.add_argument("command", choices=["summary", "check"])
     parser.add_argument("case", nargs="+", help="case folder under tests/cases")
     parser.add_argument("--lanes", type=int, default=4)
-    parser.add_argument("--stepping", choices=["A", "B"], default="A")
+    parser.add_argument("--stepping", choices=["A", "B"], default=STEPPING)
     parser.add_argument("--candidate-count", choices=["cell", "candidate"], default="cell")
     args = parser.parse_args()
 
--- a/tb/koocanusa_ca_tb.sv
+++ b/tb/koocanusa_ca_tb.sv
@@ -207,6 +207,7 @@
   logic [31:0] budget_mem [0:255];
   logic [31:0] status_mem [0:4];
   logic [31:0] mid_mem    [0:4];
+  logic [31:0] slice_status_mem [0:255];
 
   int layer_count [LAYERS];
   int expect_count;
@@ -341,6 +342,14 @@
     end
   endtask
 
+  task automatic load_slice_status(input int slices);
+    slice_status_mem[0] = 32'hFFFF_FFFF;
+    $readmemh(case_file("status_slice.hex"), slice_status_mem);
+    if (slice_status_mem[0] != 32'(slices)) begin
+      fail("missing or unreadable status_slice.hex, or its count differs from cutsel.hex");
+    end
+  endtask
+
   function automatic logic [33:0] layer_beat(input int layer, input int index);
     return layer_mem[layer * LAYER_DEPTH + 1 + index][33:0];
   endfunction
@@ -1191,7 +1200,9 @@
     end
   endtask
 
-  task automatic test_directed();
+  // With status_each set, STATUS is checked and cleared after every slice,
+  // so it reads 0 at the end.
+  task automatic test_directed(input bit status_each = 1'b0);
     int slices;
     load_case(1'b1);
     load_cut_selection();
@@ -1199,6 +1210,9 @@
     start_run();
     slices = int'(cutsel_mem[0]);
     load_budgets(slices);
+    if (status_each) begin
+      load_slice_status(slices);
+    end
     for (int layer = 0; layer < LAYERS; layer++) begin
       push_through(layer, 0);
     end
@@ -1207,10 +1221,18 @@
       push_slice(number);
       wait_trailer(number, 20000);
       check_slice_budget(number);
+      if (status_each) begin
+        apb_expect(ADDR_STATUS, slice_status_mem[number], $sformatf("STATUS after slice %0d", number));
+        apb_write(ADDR_STATUS, 32'hFF);
+      end
     end
     wait_expected_done(20000);
     wait_clk(100);
-    check_status(status_mem, "at the end");
+    if (status_each) begin
+      check_status('{32'h0, status_mem[1], status_mem[2], status_mem[3], status_mem[4]}, "at the end");
+    end else begin
+      check_status(status_mem, "at the end");
+    end
   endtask
 
   // -------------------------------------------------------------------------
@@ -1855,10 +1877,10 @@
     wait_clk(50);
     check_status(mid_mem, "after slices 1 to 7");
 
-    // W1C one bit at a time, bit 7 reserved and reading 0
+    // W1C one bit at a time, bit 7 first
     apb_write(ADDR_STATUS, 32'h80);
     apb_expect(ADDR_STATUS, mid_mem[0] & 32'h7F, "STATUS after writing bit 7");
-    data = mid_mem[0];
+    data = mid_mem[0] & 32'h7F;
     for (int bit_index = 0; bit_index < 7; bit_index++) begin
       apb_write(ADDR_STATUS, 32'h1 << bit_index);
       data &= ~(32'h1 << bit_index);
@@ -1951,6 +1973,173 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // sticky_bit: STATUS bit 7, set by a cell with more than four links
+  // -------------------------------------------------------------------------
+
+  localparam logic [31:0] LINK_OVERFLOW = 32'h0000_0080;
+  localparam int          RACE_EDGES    = 60;
+  localparam int          RACE_LATE     = 220;
+
+  // The case holds one slice whose pair-2 cell has five links.
+  task automatic five_link_slice(input bit after_core_reset, input string when);
+    run_check_slice(after_core_reset, when);
+    apb_expect(ADDR_STATUS, LINK_OVERFLOW, {"STATUS ", when});
+  endtask
+
+  // The clear's setup edge is RACE_EDGES pclk cycles after a reference edge,
+  // and the slice is queued `lead` clk cycles after that edge.
+  task automatic race_trial(input int lead, output bit kept);
+    logic [31:0] state;
+    int          number;
+    number = next_slice + 1;
+    next_slice += 2;
+    @(posedge pclk);
+    fork
+      begin
+        repeat (RACE_EDGES - 1) @(posedge pclk);
+        apb_write(ADDR_STATUS, LINK_OVERFLOW);
+      end
+      begin
+        repeat (lead) @(posedge clk);
+        push_check_slice(number, 1'b0, 1'b0);
+      end
+    join
+    wait_expected_done(40000);
+    wait_clk(20);
+    apb_read(ADDR_STATUS, state);
+    kept = state[7];
+    if (state != 0 && state != LINK_OVERFLOW) begin
+      fail($sformatf("STATUS %h after a race trial", state));
+    end
+    if (kept) begin
+      apb_write(ADDR_STATUS, LINK_OVERFLOW);
+    end
+  endtask
+
+  // Event against a W1C of bit 7. A coarse pass finds the first lead whose
+  // event outlasts the clear, and a fine pass steps one clk cycle at a time
+  // up to it, so that one trial puts the event in the clear's core cycle or
+  // next to it. The ports do not show which trial that is. What is checked
+  // is that an early event is cleared, a late one stays set, and the
+  // outcome changes once over the fine pass.
+  task automatic test_sticky_race();
+    bit kept;
+    int first_kept;
+    bit results [$];
+    int changes;
+
+    first_kept = -1;
+    for (int lead = 0; lead <= RACE_LATE; lead += 4) begin
+      race_trial(lead, kept);
+      if (lead == 0 && kept) begin
+        fail("an event long before the W1C of bit 7 was not cleared");
+        return;
+      end
+      if (kept) begin
+        first_kept = lead;
+        break;
+      end
+    end
+    if (first_kept < 0) begin
+      fail("no race trial kept bit 7");
+      return;
+    end
+
+    for (int lead = first_kept - 6; lead <= first_kept + 1; lead++) begin
+      race_trial(lead, kept);
+      results.push_back(kept);
+    end
+    changes = 0;
+    for (int index = 1; index < results.size(); index++) begin
+      if (results[index] != results[index - 1]) changes++;
+    end
+    $display("sticky_bit: W1C race at leads %0d to %0d clk cycles, bit 7 after each: %p",
+             first_kept - 6, first_kept + 1, results);
+    if (changes != 1 || results[0] || !results[results.size() - 1]) begin
+      fail("bit 7 does not change once from cleared to kept over the fine race pass");
+    end
+
+    race_trial(RACE_LATE, kept);
+    if (!kept) begin
+      fail("an event after the completed W1C left bit 7 clear");
+    end
+  endtask
+
+  // One five-link slice is held in readout, after its links are written,
+  // when a reset comes (kind 1 rst_n, 2 presetn, 3 both). An APB access to
+  // STATUS starts in the first pclk cycle after the reset pins are released.
+  task automatic reset_in_slice(input int kind, input bit write_first, output logic [31:0] data,
+                                output logic error);
+    bit aborted;
+    int number;
+    number = next_slice + 1;
+    next_slice += 2;
+    ready_mode = 2;
+    push_check_slice(number, 1'b0, 1'b0);
+    if (kind != 2) begin
+      repeat (expect_count - 1) void'(expect_queue.pop_back());
+      expect_queue.push_back(RESET_BEAT);
+    end
+    while (!readout_tvalid) @(posedge clk);
+    wait_clk(300);
+    apply_min_reset(kind);
+    apb_transfer(write_first, ADDR_STATUS, LINK_OVERFLOW, data, error, aborted);
+    if (aborted) begin
+      fail("STATUS access in the first pclk cycle after a reset was not accepted");
+    end
+    ready_mode = 0;
+    wait_expected_done(40000);
+    wait_clk(20);
+    check_idle("after a reset in a slice");
+  endtask
+
+  task automatic test_sticky_bit();
+    logic [31:0] data;
+    logic        error;
+
+    load_case(1'b0);
+    expect_queue.push_back(RESET_BEAT);
+    start_run();
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+
+    // set, write 0, write 1
+    five_link_slice(1'b1, "after the first five-link slice");
+    apb_write(ADDR_STATUS, 32'h0);
+    apb_expect(ADDR_STATUS, LINK_OVERFLOW, "STATUS after writing 0");
+    apb_write(ADDR_STATUS, ~LINK_OVERFLOW);
+    apb_expect(ADDR_STATUS, LINK_OVERFLOW, "STATUS after writing 1 to every other bit");
+    apb_write(ADDR_STATUS, LINK_OVERFLOW);
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to bit 7");
+
+    test_sticky_race();
+
+    // presetn keeps the bit, and a W1C first after presetn clears it
+    five_link_slice(1'b0, "before presetn");
+    reset_in_slice(2, 1'b0, data, error);
+    if (error || data != LINK_OVERFLOW) begin
+      fail($sformatf("first STATUS read after presetn: data %h, pslverr %0d", data, error));
+    end
+    reset_in_slice(2, 1'b1, data, error);
+    if (error) begin
+      fail("W1C of bit 7 first after presetn: pslverr");
+    end
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a W1C first after presetn");
+
+    // rst_n and both resets clear it
+    for (int kind = 1; kind <= 3; kind += 2) begin
+      five_link_slice(kind == 1 ? 1'b0 : 1'b1, $sformatf("before reset kind %0d", kind));
+      reset_in_slice(kind, 1'b0, data, error);
+      if (data != 0) begin
+        fail($sformatf("first STATUS read after reset kind %0d: data %h", kind, data));
+      end
+      $display("sticky_bit: STATUS read in the first pclk cycle after reset kind %0d gives pslverr %0d",
+               kind, error);
+      apb_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after reset kind %0d in a slice", kind));
+    end
+    five_link_slice(1'b1, "after both resets");
+  endtask
+
+  // -------------------------------------------------------------------------
   // Run selection and watchdog
   // -------------------------------------------------------------------------
 
@@ -1996,6 +2185,8 @@
       "power_up": test_power_up();
       "cut_writes": test_cut_writes();
       "registers": test_registers();
+      "split_half": test_directed(1'b1);
+      "sticky_bit": test_sticky_bit();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -30,6 +30,8 @@
 #                   (bit 64 tlast, bits 63:0 tdata), reset trailers included
 #   status.hex      STATUS, HIT_DROPS, CELL_DROPS, LINK_DROPS, SLICES at the end
 #   status_mid.hex  registers case only, the same five words after slice 7
+#   status_slice.hex  split_half case only, count, then STATUS after each
+#                   slice, which the testbench clears before the next
 #   budget.hex      directed case only, count, then the most cycles each
 #                   slice may take (kca_model.slice_budget), 0 if unchecked
 #   resets.hex      count, then 9 words per core reset: beats accepted on
@@ -145,7 +147,7 @@
 
 
 def write_case(name, streams, cut_sets, selection=None, resets=None,
-               stepping="A", folder_root=HERE):
+               stepping=kca.STEPPING, folder_root=HERE):
     folder = os.path.join(folder_root, name)
     os.makedirs(folder, exist_ok=True)
     for stale in os.listdir(folder):
@@ -852,6 +854,219 @@
 
 
 # ---------------------------------------------------------------------------
+# split_half: B links across the two halves of a split cluster
+# ---------------------------------------------------------------------------
+
+def split_lane_layers(junction):
+    """Sixteen groups on one junction whose candidates are all split partners.
+
+    The middle layer holds the two flagged halves of each group at an even
+    index and the next, two phi counts apart, and a phi window of one count
+    keeps every cell on one half. Eight fan hits make inner-pair cells on one
+    half and the outer hit makes the outer-pair cell on the other. Groups 0
+    to 7 put the fans on the even half, groups 8 to 15 on the odd half, where
+    each fan cell has its window start on the odd index (design review, row
+    S1). Only the candidate of rank q = group mod 8 meets the link cut and,
+    above junction 0, has a link of its own.
+    """
+    rows = [[] for _ in range(kca.LAYERS)]
+    fans = [60 * i - 200 for i in range(8)]
+    for group in range(16):
+        rank = group % 8
+        phi = 1000 + 400 * group
+        inner_phi, outer_phi = (phi, phi + 2) if group < 8 else (phi + 2, phi)
+        target = slope_of(junction, -fans[rank])
+        rows[junction] += [(inner_phi, z) for z in fans]
+        rows[junction + 1] += [(phi, 0, 1), (phi + 2, 0, 1)]
+        rows[junction + 2].append((outer_phi, nearest_z(junction + 1, target, 0)))
+        if junction > 0:
+            source = min(range(-4000, 4001),
+                         key=lambda z: (abs(slope_of(junction - 1, fans[rank] - z) - target), abs(z)))
+            rows[junction - 1].append((inner_phi, source))
+    return rows
+
+
+def split_group(rows, junction, phi, inner_half, flags, slope_step=0, curv_step=0, parity=0):
+    """One pair of halves on the middle layer of a junction, apart in z.
+
+    The halves are 600 apart in z, so a z window of 20 keeps every cell on
+    one half. The inner hit makes its cell on inner_half (0 the first, 1 the
+    second) and the outer hit its cell on the other half. slope_step and
+    curv_step offset the outer cell's dz and dphi. parity 1 puts a spacer
+    hit first, which moves the halves of this group to an odd index and the
+    next, and those of the following group back.
+    """
+    if parity:
+        rows[junction + 1].append((phi - 200, 3000, 0))
+    rows[junction + 1] += [(phi, 0, flags[0]), (phi, 600, flags[1])]
+    rows[junction].append((phi, 600 * inner_half))
+    rows[junction + 2].append((phi + curv_step, 600 * (1 - inner_half) + slope_step))
+
+
+def split_rule_layers():
+    """Groups on junction 0 at the edges of the split-half rule, in pairs that
+    link and pairs that must not."""
+    rows = [[] for _ in range(kca.LAYERS)]
+
+    # both directions, one flag missing, odd and even index, cut edges
+    groups = [
+        dict(inner_half=0, flags=(1, 1)),
+        dict(inner_half=1, flags=(1, 1)),
+        dict(inner_half=0, flags=(1, 0)),
+        dict(inner_half=1, flags=(0, 1)),
+        dict(inner_half=0, flags=(1, 1), parity=1),
+        dict(inner_half=0, flags=(1, 1), parity=1),
+        dict(inner_half=0, flags=(1, 1), slope_step=5),
+        dict(inner_half=0, flags=(1, 1), slope_step=7),
+        dict(inner_half=1, flags=(1, 1), slope_step=-4),
+        dict(inner_half=1, flags=(1, 1), slope_step=-5),
+        dict(inner_half=0, flags=(1, 1), curv_step=5),
+        dict(inner_half=0, flags=(1, 1), curv_step=7),
+    ]
+    for number, group in enumerate(groups):
+        split_group(rows, 0, 1000 + 400 * number, **group)
+    return rows, [True, True, False, False, False, True, True, False, True, False, True, False]
+
+
+def split_over_four_layers():
+    """Six candidates on junction 1, alternating between the two halves.
+
+    The outer-pair cell starts on the second half. Pair-1 cells 0 to 5
+    alternate between the halves, so three are equal-middle candidates and
+    three split partners, and all six meet the cuts. Only cell 5 has a link
+    of its own, because its layer-1 hit sits 10 higher in z and the layer-0
+    hit matches its slope alone. The outer cell reaches state 2 if it keeps
+    more than its first four links.
+    """
+    phi = 3000
+    rows = [[(phi, 617)], [], [(phi, 0, 1), (phi, 600, 1)], [(phi, 600)], []]
+    rows[1] = [(phi, 0), (phi, 600), (phi, 0), (phi, 600), (phi, 0), (phi, 610)]
+    return rows
+
+
+def split_track_layers():
+    """One track whose hits on layers 1 to 3 are each split in two halves."""
+    phi = 5000
+    rows = [[(phi, 0)]]
+    for _ in range(3):
+        rows.append([(phi, 0, 1), (phi + 2, 0, 1)])
+    rows.append([(phi + 2, 0)])
+    return rows
+
+
+def split_top_layers():
+    """Review row S1 at the last two hit indices: halves 126 and 127."""
+    phi = 5000
+    rows = [[(phi + 2, 0)], [(phi + 2, 0)], [(10 * k, 0) for k in range(126)], [(phi, 0)], [(phi, 0)]]
+    rows[2] += [(phi, 0, 1), (phi + 2, 0, 1)]
+    return rows
+
+
+def split_half_slices():
+    """(name, layer hits, cut words) of each split_half slice."""
+    slices = []
+    wide_links = [(1023, 1023)] * 3
+    zero_z = [(-20, 20)] * 4
+
+    # Review row S1: layer-2 hits 6 and 7 are flagged, the pair-1 cell ends
+    # on 7 with window start 7, the pair-2 cell starts on 6.
+    l2 = [(100 * (k + 1), 0, 0) for k in range(6)] + [(700, 0, 1), (702, 0, 1)]
+    rows = [[(702, 0)], [(702, 0)], l2, [(700, 0)], [(700, 0)]]
+    slices.append(("S1 split halves", rows, kca.cut_words([(0, 10)] * 4, zero_z, wide_links)))
+
+    for junction in range(kca.JUNCTIONS):
+        cuts = kca.cut_words([(0, 0)] * 4, [(-4000, 4000)] * 4, [(3, 3)] * 3)
+        slices.append((f"split lanes of linker {junction}", split_lane_layers(junction), cuts))
+
+    rows, _ = split_rule_layers()
+    cuts = kca.cut_words([(0, 20)] * 4, zero_z, [(2, 2)] * 3)
+    slices.append(("split rule edges", rows, cuts))
+
+    cuts = kca.cut_words([(0, 0)] * 4, zero_z, [(2, 2), (8, 8), (2, 2)])
+    slices.append(("split and equal links over four", split_over_four_layers(), cuts))
+
+    cuts = kca.cut_words([(0, 0)] * 4, zero_z, [(2, 2)] * 3)
+    slices.append(("split track", split_track_layers(), cuts))
+
+    # Five cells on one middle hit link one outer-pair cell of linker j
+    # alone, so each linker's links beyond four reach STATUS bit 7.
+    for junction in range(kca.JUNCTIONS):
+        rows = [[] for _ in range(kca.LAYERS)]
+        rows[junction] = [(3000, 0)] * 5
+        rows[junction + 1] = [(3000, 0)]
+        rows[junction + 2] = [(3000, 0)]
+        cuts = kca.cut_words([(-5, 5)] * 4, zero_z, wide_links)
+        slices.append((f"five links on linker {junction}", rows, cuts))
+
+    cuts = kca.cut_words([(0, 10)] * 4, zero_z, wide_links)
+    slices.append(("split halves 126 and 127", split_top_layers(), cuts))
+    return slices
+
+
+def split_half_checks(name, rows, cuts):
+    """Holds each slice to the links it was written for, in A and in B."""
+    words = layer_words(rows)
+    b_result = kca.run_slice(0, words, False, False, kca.Cuts(cuts), stepping="B")
+    a_result = kca.run_slice(0, words, False, False, kca.Cuts(cuts), stepping="A")
+    if b_result.beats == a_result.beats and not name.startswith("five links"):
+        raise RuntimeError(f"{name}: the same readout in A and B")
+    if name.startswith("split lanes"):
+        junction = int(name[-1])
+        links = b_result.links[junction]
+        if links.lanes_used != [[group % 8 % 4] for group in range(16)]:
+            raise RuntimeError(f"{name}: lanes {links.lanes_used}")
+    if name == "split rule edges":
+        _, wanted = split_rule_layers()
+        if [bool(links) for links in b_result.links[0].neighbours] != wanted:
+            raise RuntimeError(f"{name}: links {b_result.links[0].neighbours}")
+    if name == "split and equal links over four":
+        if b_result.links_over_four != 2 or b_result.states[2] != [1]:
+            raise RuntimeError(f"{name}: {b_result.links_over_four} over four, states {b_result.states}")
+    return b_result
+
+
+def slice_status(result):
+    """STATUS after one slice built from a cleared STATUS."""
+    status = sum(1 << bit for bit, flag in enumerate(result.flags) if flag)
+    if result.links_over_four:
+        status |= 1 << kca.STATUS_LINK_OVERFLOW
+    return status
+
+
+def case_split_half():
+    streams = Streams()
+    cut_sets = [kca.DEFAULT_CUT_WORDS]
+    selection = []
+    statuses = []
+    for number, (name, rows, cuts) in enumerate(split_half_slices(), start=1):
+        statuses.append(slice_status(split_half_checks(name, rows, cuts)))
+        if cuts not in cut_sets:
+            cut_sets.append(cuts)
+        selection.append(cut_sets.index(cuts))
+        streams.add(number, layer_words(rows))
+    block = write_case("split_half", streams, cut_sets, selection)
+    write_words(os.path.join(HERE, "split_half", "budget.hex"), [0] * len(selection), 8, True)
+    write_words(os.path.join(HERE, "split_half", "status_slice.hex"), statuses, 8, True)
+    return block
+
+
+# ---------------------------------------------------------------------------
+# sticky_bit: one five-link slice, renumbered
+# ---------------------------------------------------------------------------
+
+def case_sticky_bit():
+    # Five pair-1 cells on one middle hit link one pair-2 cell, which sets
+    # STATUS bit 7 and no other.
+    streams = Streams()
+    streams.layers = [[closing(0xFFFF)] for _ in range(kca.LAYERS)]
+    streams.add(0, layer_words([[(3000, 0)], [(3000, 0)] * 5, [(3000, 0)], [(3000, 0)], [(3000, 0)]]))
+    block = write_case("sticky_bit", streams, [kca.DEFAULT_CUT_WORDS])
+    if block.registers()[0] != 1 << kca.STATUS_LINK_OVERFLOW:
+        raise RuntimeError(f"sticky_bit: STATUS {block.registers()[0]:08x}")
+    return block
+
+
+# ---------------------------------------------------------------------------
 # Main
 # ---------------------------------------------------------------------------
 
@@ -868,6 +1083,8 @@
     "backpressure": case_backpressure,
     "cut_writes": case_cut_writes,
     "registers": case_registers,
+    "split_half": case_split_half,
+    "sticky_bit": case_sticky_bit,
 }
 
 
