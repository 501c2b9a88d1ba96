// ===========================================================================
// koocanusa_ca_tb.sv -- self-checking top-level testbench
// ===========================================================================

module koocanusa_ca_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int LAYERS       = 5;
  localparam int LAYER_DEPTH  = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int CUT_SETS     = 32;
  localparam int CUT_WORDS    = 11;
  localparam int BUDGET       = 2560;
  localparam int APB_WATCHDOG = 400;

  // Inputs change 1 ns after the clock edge. A gated clock inside the block
  // rises some delta cycles after its source clock, so an input changed
  // right at the edge would be taken in that same edge by its flops.
  localparam realtime DRIVE_DELAY = 1.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CUT_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CUT_STATE   = 12'h008;
  localparam logic [11:0] ADDR_PHI_WINDOW0 = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_HIT_DROPS   = 12'h044;
  localparam logic [11:0] ADDR_CELL_DROPS  = 12'h048;
  localparam logic [11:0] ADDR_LINK_DROPS  = 12'h04C;
  localparam logic [11:0] ADDR_SLICES      = 12'h050;

  localparam logic [31:0] ID_VALUE    = 32'h4B43_0A01;
  localparam logic [64:0] RESET_BEAT  = {1'b1, 1'b1, 63'd0};

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic [31:0] hit_tdata  [LAYERS];
  logic        hit_tuser  [LAYERS];
  logic        hit_tlast  [LAYERS];
  logic        hit_tvalid [LAYERS];
  logic        hit_tready [LAYERS];

  logic [63:0] readout_tdata;
  logic        readout_tlast;
  logic        readout_tvalid;
  logic        readout_tready = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  koocanusa_ca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .hit0_tdata     (hit_tdata[0]),
    .hit0_tuser     (hit_tuser[0]),
    .hit0_tlast     (hit_tlast[0]),
    .hit0_tvalid    (hit_tvalid[0]),
    .hit0_tready    (hit_tready[0]),
    .hit1_tdata     (hit_tdata[1]),
    .hit1_tuser     (hit_tuser[1]),
    .hit1_tlast     (hit_tlast[1]),
    .hit1_tvalid    (hit_tvalid[1]),
    .hit1_tready    (hit_tready[1]),
    .hit2_tdata     (hit_tdata[2]),
    .hit2_tuser     (hit_tuser[2]),
    .hit2_tlast     (hit_tlast[2]),
    .hit2_tvalid    (hit_tvalid[2]),
    .hit2_tready    (hit_tready[2]),
    .hit3_tdata     (hit_tdata[3]),
    .hit3_tuser     (hit_tuser[3]),
    .hit3_tlast     (hit_tlast[3]),
    .hit3_tvalid    (hit_tvalid[3]),
    .hit3_tready    (hit_tready[3]),
    .hit4_tdata     (hit_tdata[4]),
    .hit4_tuser     (hit_tuser[4]),
    .hit4_tlast     (hit_tlast[4]),
    .hit4_tvalid    (hit_tvalid[4]),
    .hit4_tready    (hit_tready[4]),
    .readout_tdata  (readout_tdata),
    .readout_tlast  (readout_tlast),
    .readout_tvalid (readout_tvalid),
    .readout_tready (readout_tready),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real period_ns = 7.272;
  bit  clocks_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clocks_held) clk = ~clk;
    end
  end

  // pclk starts 3.7 ns late so its edges drift through the clk cycle.
  initial begin
    #3.7;
    forever begin
      #10.0;
      if (!clocks_held) pclk = ~pclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Output samples
  // -------------------------------------------------------------------------

  // Handshakes are judged on outputs sampled at the falling edge. Flops on a
  // gated clock may already show their new value when a process woken by
  // the rising edge of clk reads them, which would make a beat look taken
  // one cycle early.
  logic        tready_seen [LAYERS];
  logic [63:0] tdata_seen;
  logic        tlast_seen;
  logic        tvalid_seen;
  logic [31:0] prdata_seen;
  logic        pready_seen;
  logic        pslverr_seen;

  always @(negedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      tready_seen[layer] = hit_tready[layer];
    end
    tdata_seen = readout_tdata;
    tlast_seen = readout_tlast;
    tvalid_seen = readout_tvalid;
  end

  always @(negedge pclk) begin
    prdata_seen = prdata;
    pready_seen = pready;
    pslverr_seen = pslverr;
  end

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  string test_name = "";
  int    errors = 0;
  bit    keep_going = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("[%0t] cycle %0d %s: %s", $time, cycle, test_name, text);
    if (!keep_going) begin
      $error("%s: %s", test_name, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  string case_dir;

  logic [35:0] layer_mem  [0:LAYERS*LAYER_DEPTH-1];
  logic [64:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [31:0] cut_mem    [0:CUT_SETS*CUT_WORDS-1];
  logic [31:0] cutsel_mem [0:255];
  logic [31:0] reset_mem  [0:255];
  logic [31:0] budget_mem [0:255];
  logic [31:0] status_mem [0:4];
  logic [31:0] mid_mem    [0:4];

  int layer_count [LAYERS];
  int expect_count;
  int cut_set_count;

  function automatic string case_file(input string name);
    return {case_dir, "/", name};
  endfunction

  // Every entry starts all ones, which no beat can be, so a short file or
  // a count that does not match the lines shows.
  task automatic load_counted_layer(input int layer);
    string name;
    int    base;
    name = $sformatf("layer%0d.hex", layer);
    base = layer * LAYER_DEPTH;
    for (int index = 0; index < LAYER_DEPTH; index++) begin
      layer_mem[base + index] = '1;
    end
    $readmemh(case_file(name), layer_mem, base);
    if (&layer_mem[base] || layer_mem[base] >= LAYER_DEPTH - 1) begin
      fail({"missing or unreadable case file ", case_file(name)});
      return;
    end
    layer_count[layer] = int'(layer_mem[base]);
    for (int index = 1; index <= layer_count[layer]; index++) begin
      if (layer_mem[base + index][35:34] != 2'b00) begin
        fail({"case file shorter than its count: ", case_file(name)});
        return;
      end
    end
    if (!(&layer_mem[base + layer_count[layer] + 1])) begin
      fail({"case file longer than its count: ", case_file(name)});
    end
  endtask

  task automatic load_case(input bit need_status);
    string root;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    case_dir = {root, "/", test_name};

    for (int layer = 0; layer < LAYERS; layer++) begin
      load_counted_layer(layer);
    end

    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_mem[index] = '1;
    end
    $readmemh(case_file("expect.hex"), expect_mem);
    if (&expect_mem[0] || expect_mem[0] >= EXPECT_DEPTH - 1) begin
      fail("missing or unreadable expect.hex");
      return;
    end
    expect_count = int'(expect_mem[0]);
    for (int index = 1; index <= expect_count; index++) begin
      if (&expect_mem[index]) begin
        fail("expect.hex is shorter than its count");
        return;
      end
    end
    if (!(&expect_mem[expect_count + 1])) begin
      fail("expect.hex is longer than its count");
    end

    cut_set_count = 0;
    load_cut_set(0);
    if (need_status) begin
      status_mem[4] = 32'hDEAD_BEEF;
      $readmemh(case_file("status.hex"), status_mem);
      if (status_mem[4] == 32'hDEAD_BEEF) begin
        fail("missing or unreadable status.hex");
      end
    end
  endtask

  task automatic load_cut_set(input int set);
    string name;
    name = (set == 0) ? "cuts.hex" : $sformatf("cuts%0d.hex", set);
    cut_mem[set * CUT_WORDS + CUT_WORDS - 1] = 32'hDEAD_BEEF;
    $readmemh(case_file(name), cut_mem, set * CUT_WORDS);
    if (cut_mem[set * CUT_WORDS + CUT_WORDS - 1] == 32'hDEAD_BEEF) begin
      fail({"missing or unreadable ", name});
    end
    cut_set_count = set + 1;
  endtask

  // Cut sets 1 up to the largest that the selection names are loaded.
  task automatic load_cut_selection();
    int largest;
    cutsel_mem[0] = 32'hFFFF_FFFF;
    $readmemh(case_file("cutsel.hex"), cutsel_mem);
    if (cutsel_mem[0] == 32'hFFFF_FFFF || cutsel_mem[0] > 255) begin
      fail("missing or unreadable cutsel.hex");
      return;
    end
    largest = 0;
    for (int index = 1; index <= int'(cutsel_mem[0]); index++) begin
      if (int'(cutsel_mem[index]) > largest) largest = int'(cutsel_mem[index]);
    end
    if (largest >= CUT_SETS) begin
      fail("cutsel.hex names too many cut sets");
      return;
    end
    for (int set = 1; set <= largest; set++) begin
      load_cut_set(set);
    end
  endtask

  task automatic load_resets();
    reset_mem[0] = 32'hFFFF_FFFF;
    $readmemh(case_file("resets.hex"), reset_mem);
    if (reset_mem[0] == 32'hFFFF_FFFF || reset_mem[0] % 9 != 0) begin
      fail("missing or unreadable resets.hex");
    end
  endtask

  task automatic load_budgets(input int slices);
    budget_mem[0] = 32'hFFFF_FFFF;
    $readmemh(case_file("budget.hex"), budget_mem);
    if (budget_mem[0] != 32'(slices)) begin
      fail("missing or unreadable budget.hex, or its count differs from cutsel.hex");
    end
  endtask

  task automatic load_mid_status();
    mid_mem[4] = 32'hDEAD_BEEF;
    $readmemh(case_file("status_mid.hex"), mid_mem);
    if (mid_mem[4] == 32'hDEAD_BEEF) begin
      fail("missing or unreadable status_mid.hex");
    end
  endtask

  function automatic logic [33:0] layer_beat(input int layer, input int index);
    return layer_mem[layer * LAYER_DEPTH + 1 + index][33:0];
  endfunction

  function automatic bit is_closing(input logic [33:0] beat);
    return beat[33] | beat[32];
  endfunction

  // -------------------------------------------------------------------------
  // Hit stream queues
  // -------------------------------------------------------------------------

  // One plain queue per layer, because Verilator loses pushes made in a
  // subroutine to a queue that sits in an unpacked array or a class.
  logic [33:0] lane0 [$];
  logic [33:0] lane1 [$];
  logic [33:0] lane2 [$];
  logic [33:0] lane3 [$];
  logic [33:0] lane4 [$];
  longint      closes0 [$];
  longint      closes1 [$];
  longint      closes2 [$];
  longint      closes3 [$];
  longint      closes4 [$];

  function automatic void lane_push(input int layer, input logic [33:0] beat);
    case (layer)
      0: lane0.push_back(beat);
      1: lane1.push_back(beat);
      2: lane2.push_back(beat);
      3: lane3.push_back(beat);
      default: lane4.push_back(beat);
    endcase
  endfunction

  function automatic int lane_size(input int layer);
    case (layer)
      0: return lane0.size();
      1: return lane1.size();
      2: return lane2.size();
      3: return lane3.size();
      default: return lane4.size();
    endcase
  endfunction

  function automatic logic [33:0] lane_front(input int layer);
    case (layer)
      0: return lane0[0];
      1: return lane1[0];
      2: return lane2[0];
      3: return lane3[0];
      default: return lane4[0];
    endcase
  endfunction

  function automatic void lane_pop(input int layer);
    case (layer)
      0: void'(lane0.pop_front());
      1: void'(lane1.pop_front());
      2: void'(lane2.pop_front());
      3: void'(lane3.pop_front());
      default: void'(lane4.pop_front());
    endcase
  endfunction

  function automatic void lane_clear(input int layer);
    case (layer)
      0: lane0.delete();
      1: lane1.delete();
      2: lane2.delete();
      3: lane3.delete();
      default: lane4.delete();
    endcase
  endfunction

  function automatic void close_push(input int layer, input longint when);
    case (layer)
      0: closes0.push_back(when);
      1: closes1.push_back(when);
      2: closes2.push_back(when);
      3: closes3.push_back(when);
      default: closes4.push_back(when);
    endcase
  endfunction

  function automatic int close_count(input int layer);
    case (layer)
      0: return closes0.size();
      1: return closes1.size();
      2: return closes2.size();
      3: return closes3.size();
      default: return closes4.size();
    endcase
  endfunction

  function automatic longint close_at(input int layer, input int index);
    case (layer)
      0: return closes0[index];
      1: return closes1[index];
      2: return closes2[index];
      3: return closes3[index];
      default: return closes4[index];
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Hit stream drivers
  // -------------------------------------------------------------------------

  int          accepted [LAYERS];
  int          file_cursor [LAYERS];
  bit          hit_gaps = 1'b0;
  bit          hit_pauses = 1'b0;
  int          pause_left [LAYERS];
  bit          drop_on_core_reset = 1'b0;
  longint      beats_while_stalled = 0;
  longint      stalled_cycles = 0;

  initial begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_tdata[layer] = '0;
      hit_tuser[layer] = 1'b0;
      hit_tlast[layer] = 1'b0;
      hit_tvalid[layer] = 1'b0;
      accepted[layer] = 0;
      file_cursor[layer] = 0;
      pause_left[layer] = 0;
    end
  end

  task automatic drive_layer(input int layer);
    logic [33:0] next_beat;
    bit          hold;
    bit          next_valid;
    forever begin
      @(posedge clk);
      hold = 1'b0;
      next_valid = 1'b0;

      if (!rst_n && drop_on_core_reset) begin
        // random traffic is abandoned when rst_n cuts it
        lane_clear(layer);
      end else begin
        if (hit_tvalid[layer] && tready_seen[layer] && rst_n) begin
          accepted[layer]++;
          if (hit_tuser[layer] || hit_tlast[layer]) begin
            close_push(layer, cycle);
          end
          if (tvalid_seen && !readout_tready) begin
            beats_while_stalled++;
          end
          if (lane_size(layer) > 0) begin
            lane_pop(layer);
          end
        end else if (hit_tvalid[layer] && lane_size(layer) > 0) begin
          // a beat already offered stays until accepted
          hold = 1'b1;
        end

        // long pauses of one layer let the others run up to two slices ahead
        if (hit_pauses && pause_left[layer] == 0 && $urandom_range(0, 299) == 0) begin
          pause_left[layer] = $urandom_range(100, 1500);
        end

        if (!hold && pause_left[layer] > 0) begin
          pause_left[layer]--;
        end else if (!hold && lane_size(layer) > 0 && (!hit_gaps || $urandom_range(0, 3) != 0)) begin
          next_valid = 1'b1;
          next_beat = lane_front(layer);
        end
      end

      #(DRIVE_DELAY);
      if (!hold) begin
        hit_tvalid[layer] = next_valid;
        if (next_valid) begin
          hit_tuser[layer] = next_beat[33];
          hit_tlast[layer] = next_beat[32];
          hit_tdata[layer] = next_beat[31:0];
        end
      end
    end
  endtask

  initial begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      automatic int which = layer;
      fork
        drive_layer(which);
      join_none
    end
  end

  function automatic logic [33:0] renumber(input logic [33:0] beat, input int offset);
    if (is_closing(beat)) begin
      beat[15:0] = beat[15:0] + 16'(offset);
    end
    return beat;
  endfunction

  // Queue file beats of one layer up to, not including, index stop.
  task automatic push_until(input int layer, input int stop);
    while (file_cursor[layer] < stop) begin
      lane_push(layer, layer_beat(layer, file_cursor[layer]));
      file_cursor[layer]++;
    end
  endtask

  // Queue file beats of one layer through the closing beat of a slice number.
  task automatic push_through(input int layer, input int number);
    logic [33:0] beat;
    forever begin
      if (file_cursor[layer] >= layer_count[layer]) begin
        fail($sformatf("layer %0d has no closing beat for slice %0d", layer, number));
        return;
      end
      beat = layer_beat(layer, file_cursor[layer]);
      lane_push(layer, beat);
      file_cursor[layer]++;
      if (is_closing(beat) && int'(beat[15:0]) == number) begin
        return;
      end
    end
  endtask

  task automatic push_slice(input int number);
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_through(layer, number);
    end
  endtask

  task automatic push_all();
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_until(layer, layer_count[layer]);
    end
  endtask

  function automatic bit layers_drained();
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (lane_size(layer) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Readout sink and scoreboard
  // -------------------------------------------------------------------------

  logic [64:0] expect_queue [$];
  longint      trailer_cycles [$];
  int          readout_accepted = 0;
  int          readout_limit = -1;
  int          ready_mode = 0;
  int          ready_stretch = 0;
  bit          ready_level = 1'b1;
  bit          ignore_readout = 1'b0;
  bit          await_reset_trailer = 1'b0;
  bit          check_flags_clear = 1'b0;
  bit          rst_n_seen = 1'b0;
  bit          checks_armed = 1'b0;
  bit          ready_next = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [64:0] last_beat = '0;

  always @(posedge clk) begin
    if (checks_armed) begin
      scoreboard_step();
    end
  end

  task automatic scoreboard_step();
    logic [64:0] beat;
    logic [64:0] wanted;
    bit          next_ready;

    beat = {tlast_seen, tdata_seen};

    // reset state of the ports
    if (!rst_n) begin
      if (readout_tvalid) begin
        fail("readout_tvalid high while rst_n is asserted");
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (hit_tready[layer]) begin
          fail($sformatf("hit%0d_tready high while rst_n is asserted", layer));
        end
      end
    end
    if (rst_n && !rst_n_seen) begin
      await_reset_trailer = 1'b1;
    end

    if (rst_n && tvalid_seen && !readout_tready) begin
      stalled_cycles++;
    end

    // AXI4-Stream source rules
    if (rst_n && rst_n_seen && last_valid && !last_ready) begin
      if (!tvalid_seen) begin
        fail("readout_tvalid dropped before the beat was accepted");
      end else if (beat != last_beat) begin
        fail($sformatf("readout beat changed while stalled: %h -> %h", last_beat, beat));
      end
    end

    // accepted beat
    if (rst_n && tvalid_seen && readout_tready) begin
      readout_accepted++;
      if (tlast_seen) begin
        trailer_cycles.push_back(cycle);
      end
      if (await_reset_trailer) begin
        if (beat != RESET_BEAT) begin
          fail($sformatf("first beat after rst_n is %h, not the reset trailer", beat));
        end
        await_reset_trailer = 1'b0;
      end
      if (check_flags_clear && tlast_seen && !tdata_seen[63] && tdata_seen[53:48] != 0) begin
        fail($sformatf("trailer of slice %0d has overflow flags %b", tdata_seen[15:0], tdata_seen[53:48]));
      end
      if (!ignore_readout) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected readout beat %h", beat));
        end else begin
          wanted = expect_queue.pop_front();
          if (beat != wanted) begin
            fail($sformatf("readout beat %0d is %h, expected %h%s", readout_accepted - 1, beat, wanted,
                           describe_difference(beat, wanted)));
          end
        end
      end
    end

    last_valid = tvalid_seen && rst_n;
    last_ready = readout_tready;
    last_beat = beat;
    rst_n_seen = rst_n;

    // readout_tready for the next cycle
    case (ready_mode)
      0: next_ready = 1'b1;
      2: next_ready = 1'b0;
      default: begin
        if (ready_stretch == 0) begin
          case ($urandom_range(0, 3))
            0, 1: begin
              ready_level = 1'b0;
              ready_stretch = $urandom_range(200, 1500);
            end
            2: begin
              ready_level = 1'b1;
              ready_stretch = $urandom_range(40, 300);
            end
            default: begin
              ready_level = 1'b0;
              ready_stretch = -$urandom_range(100, 400);
            end
          endcase
        end
        if (ready_stretch > 0) begin
          next_ready = ready_level;
          ready_stretch--;
        end else begin
          next_ready = ($urandom_range(0, 1) == 1);
          ready_stretch++;
        end
      end
    endcase
    if (readout_limit >= 0 && readout_accepted >= readout_limit) begin
      next_ready = 1'b0;
    end
    ready_next = next_ready;
  endtask

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    readout_tready = ready_next;
  end

  function automatic string describe_difference(input logic [64:0] seen, input logic [64:0] wanted);
    if (wanted[64] != seen[64]) begin
      return " (tlast differs)";
    end
    if (wanted[64]) begin
      return $sformatf(" (trailer: slice %0d/%0d, counts %0d/%0d/%0d/%0d vs %0d/%0d/%0d/%0d, flags %b vs %b)",
                       seen[15:0], wanted[15:0],
                       seen[23:16], seen[31:24], seen[39:32], seen[47:40],
                       wanted[23:16], wanted[31:24], wanted[39:32], wanted[47:40],
                       seen[53:48], wanted[53:48]);
    end
    return $sformatf(" (record: pair %0d/%0d, address %0d/%0d, state %0d/%0d, inner %0d/%0d, outer %0d/%0d)",
                     seen[51:50], wanted[51:50], seen[59:52], wanted[59:52], seen[49:48], wanted[49:48],
                     seen[7:0], wanted[7:0], seen[15:8], wanted[15:8]);
  endfunction

  task automatic push_expected_all();
    for (int index = 1; index <= expect_count; index++) begin
      expect_queue.push_back(expect_mem[index]);
    end
  endtask

  // One beat of the expected list, renumbered to another slice number.
  function automatic logic [64:0] renumber_expected(input logic [64:0] beat, input int offset);
    if (beat[64] && !beat[63]) begin
      beat[15:0] = beat[15:0] + 16'(offset);
    end else if (!beat[64]) begin
      beat[63:60] = beat[63:60] + 4'(offset);
    end
    return beat;
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_expected_done(input int limit);
    int waited;
    waited = 0;
    while (expect_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readout stalled with %0d expected beats left (next %h), layers accepted %0d %0d %0d %0d %0d",
                       expect_queue.size(), expect_queue[0],
                       accepted[0], accepted[1], accepted[2], accepted[3], accepted[4]));
        return;
      end
    end
  endtask

  // Wait for the trailer of one slice number among the expected beats.
  task automatic wait_trailer(input int number, input int limit);
    int position;
    int size;
    int waited;
    position = -1;
    for (int index = 0; index < expect_queue.size(); index++) begin
      if (expect_queue[index][64] && !expect_queue[index][63] && int'(expect_queue[index][15:0]) == number) begin
        position = index;
        break;
      end
    end
    if (position < 0) begin
      return;
    end
    size = expect_queue.size();
    waited = 0;
    while (expect_queue.size() > size - position - 1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no trailer of slice %0d after %0d cycles", number, limit));
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------

  bit      apb_busy = 1'b0;
  longint  apb_setup_time = 0;
  realtime apb_setup_realtime = 0;
  realtime apb_done_time = 0;
  event   apb_setup_event;

  always @(posedge pclk) begin
    if (checks_armed && !presetn && pready) begin
      fail("pready high while presetn is asserted");
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    int waited;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;

    @(posedge pclk);
    apb_setup_time = cycle;
    apb_setup_realtime = $realtime;
    ->apb_setup_event;
    #(DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);

    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready_seen) begin
        read_data = prdata_seen;
        error = pslverr_seen;
        apb_done_time = $realtime;
        break;
      end
      waited++;
      if (waited > APB_WATCHDOG) begin
        fail($sformatf("APB %s of %h got no pready in %0d cycles", write ? "write" : "read", address, APB_WATCHDOG));
        aborted = 1'b1;
        break;
      end
    end

    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 1'b0);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (!aborted && error != error_expected) begin
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (!aborted && error) begin
      fail($sformatf("read of %h: unexpected pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, wanted));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (aborted || !error) begin
      fail($sformatf("%s of %h: no pslverr", write ? "write" : "read", address));
    end
    if (!write && data != 0) begin
      fail($sformatf("read of %h with pslverr returns %h, expected 0", address, data));
    end
  endtask

  // -------------------------------------------------------------------------
  // Cut sets and status
  // -------------------------------------------------------------------------

  function automatic logic [11:0] cut_address(input int word);
    return ADDR_PHI_WINDOW0 + 12'(4 * word);
  endfunction

  function automatic logic [31:0] default_cut(input int word);
    if (word < 4) return 32'h0040_FFC0;
    if (word < 8) return 32'h0200_FE00;
    return 32'h0008_0008;
  endfunction

  int current_cut_set = -1;

  task automatic write_cut_set(input int set);
    for (int word = 0; word < CUT_WORDS; word++) begin
      apb_write(cut_address(word), cut_mem[set * CUT_WORDS + word]);
    end
    current_cut_set = set;
  endtask

  task automatic wait_committed(input int limit = 400);
    logic [31:0] state;
    for (int poll = 0; poll < limit; poll++) begin
      apb_read(ADDR_CUT_STATE, state);
      if (state == 32'h2) begin
        return;
      end
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("CUT_STATE never reads committed (last %h)", state));
  endtask

  task automatic use_cut_set(input int set);
    if (set >= cut_set_count) begin
      fail($sformatf("cut set %0d is not in the case", set));
      return;
    end
    if (set != current_cut_set) begin
      write_cut_set(set);
      wait_committed();
    end
  endtask

  task automatic check_cut_readback(input int set, input bit defaults);
    for (int word = 0; word < CUT_WORDS; word++) begin
      apb_expect(cut_address(word), defaults ? default_cut(word) : cut_mem[set * CUT_WORDS + word],
                 $sformatf("cut word %0d", word));
    end
  endtask

  task automatic check_status(input logic [31:0] values [0:4], input string when);
    apb_expect(ADDR_STATUS,     values[0], {"STATUS ", when});
    apb_expect(ADDR_HIT_DROPS,  values[1], {"HIT_DROPS ", when});
    apb_expect(ADDR_CELL_DROPS, values[2], {"CELL_DROPS ", when});
    apb_expect(ADDR_LINK_DROPS, values[3], {"LINK_DROPS ", when});
    apb_expect(ADDR_SLICES,     values[4], {"SLICES ", when});
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  realtime core_reset_fall = 0;

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Both resets at minimum length, overlapping with a random offset.
  task automatic pulse_both_resets();
    fork
      pulse_core_reset(3);
      begin
        #($urandom_range(0, 15) * 1.0);
        pulse_apb_reset(3);
      end
    join
  endtask

  // Both resets start high for three pclk cycles and then fall, so each
  // synchronized reset sees a falling edge. Flops on a clock that is gated
  // off in reset are reset only by that edge in a two-state simulation.
  task automatic start_run(input bit write_cuts = 1'b1);
    repeat (3) @(posedge pclk);
    #1.0;
    checks_armed = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    readout_limit = -1;
    ready_mode = 0;
    wait_clk(6);
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (write_cuts) begin
      write_cut_set(0);
      wait_committed();
    end
  endtask

  task automatic check_idle(input string when);
    if (readout_tvalid) begin
      fail({"readout_tvalid high when idle ", when});
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!hit_tready[layer]) begin
        fail($sformatf("hit%0d_tready low when idle %s", layer, when));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Figures
  // -------------------------------------------------------------------------

  // Slice time for FIGURE lines: the number of clk edges from the edge that
  // accepted the last of the five closing beats of a slice (or the edge that
  // accepted the previous trailer, if that came later) to the edge that
  // accepted the slice's own trailer. The build start is not visible at the
  // ports, so the count starts in the first cycle the slice could start.
  // Slices are counted from the second closing beat of each layer, because
  // the first one is discarded after reset. Trailer 0 is the reset trailer.
  function automatic longint slice_cycles(input int number);
    longint start;
    longint closed;
    closed = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (close_count(layer) <= number) return -1;
      if (close_at(layer, number) > closed) closed = close_at(layer, number);
    end
    if (trailer_cycles.size() <= number) return -1;
    start = (trailer_cycles[number - 1] > closed) ? trailer_cycles[number - 1] : closed;
    return trailer_cycles[number] - start;
  endfunction

  function automatic longint slice_cycles_max(input int slices);
    longint worst;
    longint cycles;
    worst = 0;
    for (int number = 1; number <= slices; number++) begin
      cycles = slice_cycles(number);
      if (cycles < 0) return -1;
      if (cycles > worst) worst = cycles;
    end
    return worst;
  endfunction

  function automatic int trailers_expected();
    int count;
    count = 0;
    for (int index = 1; index <= expect_count; index++) begin
      if (expect_mem[index][64] && !expect_mem[index][63]) count++;
    end
    return count;
  endfunction

  task automatic report_figure(input string name, input bit budget_checked);
    longint worst;
    worst = slice_cycles_max(trailers_expected());
    if (worst < 0) begin
      fail("slice times incomplete, no figure");
      return;
    end
    $display("FIGURE %s %0d", name, worst);
    if (budget_checked && worst > BUDGET) begin
      fail($sformatf("%s %0d is over the budget of %0d cycles", name, worst, BUDGET));
    end
  endtask

  // -------------------------------------------------------------------------
  // Streaming runs: workload, stress cases, backpressure
  // -------------------------------------------------------------------------

  task automatic run_stream(input string figure, input bit flags_clear, input bit budget_checked);
    load_case(1'b1);
    push_expected_all();
    check_flags_clear = flags_clear;
    start_run();
    push_all();
    wait_expected_done(400000);
    wait_clk(200);
    check_status(status_mem, "at the end");
    if (figure != "") begin
      report_figure(figure, budget_checked);
    end
  endtask

  int widest_skew = 0;

  // Layer (s - 1) mod 5 leads slice s. The other layers send slice s only
  // once the leader has closed s + 1 as well, so each layer in turn holds
  // two closed halves, in both orders of the halves over the run.
  task automatic feed_with_leaders(input int layer, input int slices);
    int leader;
    push_through(layer, 0);
    for (int number = 1; number <= slices; number++) begin
      leader = (number - 1) % LAYERS;
      if (layer != leader && layer != (number - 2 + LAYERS) % LAYERS) begin
        while (close_count(leader) < number + 2 && number < slices) @(posedge clk);
      end
      push_through(layer, number);
      while (lane_size(layer) > 0) @(posedge clk);
    end
  endtask

  task automatic test_backpressure();
    int slices;
    load_case(1'b1);
    push_expected_all();
    start_run();
    ready_mode = 1;
    hit_pauses = 1'b1;
    slices = trailers_expected();
    for (int layer = 0; layer < LAYERS; layer++) begin
      automatic int which = layer;
      fork
        feed_with_leaders(which, slices);
      join_none
    end
    fork
      begin
        while (expect_queue.size() > 0) begin
          @(posedge clk);
          for (int first = 0; first < LAYERS; first++) begin
            for (int second = 0; second < LAYERS; second++) begin
              if (close_count(first) - close_count(second) > widest_skew) begin
                widest_skew = close_count(first) - close_count(second);
              end
            end
          end
        end
      end
      wait_expected_done(400000);
    join
    hit_pauses = 1'b0;
    ready_mode = 0;
    wait_clk(200);
    check_status(status_mem, "at the end");
    if (beats_while_stalled == 0) begin
      fail("no hit beat was accepted while the readout was stalled");
    end
    $display("backpressure: %0d stalled readout cycles, %0d hit beats accepted while stalled, layers up to %0d slices apart",
             stalled_cycles, beats_while_stalled, widest_skew);
  endtask

  // -------------------------------------------------------------------------
  // directed: one slice at a time, each with its own cut set
  // -------------------------------------------------------------------------

  // The slice time must stay within the worst-case budget counted from the
  // slice's own sizes. A read port that starves one builder, or a builder
  // that takes more compare steps than its prefix needs, shows only here.
  // Slices with a budget of 0 are only reported.
  task automatic check_slice_budget(input int number);
    longint cycles;
    cycles = slice_cycles(number);
    if (budget_mem[number] == 0) begin
      $display("directed: slice %0d took %0d cycles", number, cycles);
      return;
    end
    $display("directed: slice %0d took %0d cycles, budget %0d", number, cycles, budget_mem[number]);
    if (cycles < 0) begin
      fail($sformatf("no slice time for slice %0d", number));
    end else if (cycles > longint'(budget_mem[number])) begin
      fail($sformatf("slice %0d took %0d cycles, over its budget of %0d", number, cycles, budget_mem[number]));
    end
  endtask

  task automatic test_directed();
    int slices;
    load_case(1'b1);
    load_cut_selection();
    push_expected_all();
    start_run();
    slices = int'(cutsel_mem[0]);
    load_budgets(slices);
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_through(layer, 0);
    end
    for (int number = 1; number <= slices; number++) begin
      use_cut_set(int'(cutsel_mem[number]));
      push_slice(number);
      wait_trailer(number, 20000);
      check_slice_budget(number);
    end
    wait_expected_done(20000);
    wait_clk(100);
    check_status(status_mem, "at the end");
  endtask

  // -------------------------------------------------------------------------
  // reset_core: rst_n alone at the points of resets.hex
  // -------------------------------------------------------------------------

  task automatic test_reset_core();
    logic [31:0] state;
    int points;
    int waited;
    bit reached;
    load_case(1'b1);
    load_resets();
    push_expected_all();
    start_run();
    points = int'(reset_mem[0]) / 9;

    for (int point = 0; point < points; point++) begin
      int  base;
      bit  immediate;
      base = 1 + 9 * point;
      immediate = reset_mem[base + 8][0];
      for (int layer = 0; layer < LAYERS; layer++) begin
        push_until(layer, int'(reset_mem[base + layer]));
      end

      // An immediate reset holds back the last readout beat until the
      // layers are in place, then falls just after that beat is accepted.
      readout_limit = int'(reset_mem[base + 5]) - (immediate ? 1 : 0);

      waited = 0;
      reached = 1'b0;
      while (!reached) begin
        @(posedge clk);
        reached = (readout_accepted == readout_limit);
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (accepted[layer] != int'(reset_mem[base + layer])) reached = 1'b0;
        end
        waited++;
        if (waited > 100000) begin
          fail($sformatf("reset point %0d not reached: readout %0d of %0d, layers %0d %0d %0d %0d %0d",
                         point, readout_accepted, readout_limit,
                         accepted[0], accepted[1], accepted[2], accepted[3], accepted[4]));
          return;
        end
      end
      wait_clk(200);

      if (immediate) begin
        readout_limit++;
        while (readout_accepted < readout_limit) @(posedge clk);
        #0.5;
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        readout_limit = -1;
        $display("reset_core: rst_n pulse %0d just after readout beat %0d", point, readout_accepted);
        continue;
      end

      for (int layer = 0; layer < LAYERS; layer++) begin
        if (reset_mem[base + 7][layer] && hit_tready[layer] != reset_mem[base + 6][layer]) begin
          fail($sformatf("hit%0d_tready is %0d before reset %0d, expected %0d",
                         layer, hit_tready[layer], point, reset_mem[base + 6][layer]));
        end
      end
      if (readout_accepted != readout_limit) begin
        fail("readout beats accepted while readout_tready was low");
      end

      $display("reset_core: rst_n pulse %0d at layer beats %0d %0d %0d %0d %0d, readout beat %0d",
               point, accepted[0], accepted[1], accepted[2], accepted[3], accepted[4], readout_accepted);
      pulse_core_reset(8);
      readout_limit = -1;
      apb_read(ADDR_CUT_STATE, state);
      if (state[1]) begin
        fail($sformatf("CUT_STATE %h shows committed just after rst_n", state));
      end
    end

    push_all();
    wait_expected_done(100000);
    wait_clk(200);
    check_status(status_mem, "at the end");
  endtask

  // -------------------------------------------------------------------------
  // reset_apb: presetn alone after one write, after two writes, mid-slice
  // -------------------------------------------------------------------------

  task automatic hold_access_in_reset(input int cycles);
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = ADDR_ID;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    repeat (cycles) begin
      @(posedge pclk);
      if (pready) begin
        fail("access accepted while presetn is asserted");
      end
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic test_reset_apb();
    logic [31:0] state;
    int stalled_beats;
    load_case(1'b1);
    load_cut_selection();
    push_expected_all();
    start_run();
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_through(layer, 0);
    end

    // one write, presetn while its pass may still be on the way
    apb_write(cut_address(1), cut_mem[CUT_WORDS + 1]);
    pulse_apb_reset(3);
    apb_read(ADDR_CUT_STATE, state);
    if (state[1]) begin
      fail($sformatf("CUT_STATE %h shows committed just after presetn", state));
    end
    check_cut_readback(0, 1'b1);
    wait_committed();
    push_slice(1);
    wait_trailer(1, 20000);

    // two writes to one register, committed, then presetn
    apb_write(cut_address(0), cut_mem[CUT_WORDS + 0]);
    apb_write(cut_address(0), cut_mem[CUT_WORDS + 2]);
    wait_committed();
    pulse_apb_reset(3);
    check_cut_readback(0, 1'b1);
    push_slice(2);
    wait_trailer(2, 20000);

    // written set in use by a running slice when presetn comes
    write_cut_set(1);
    wait_committed();
    ready_mode = 2;
    push_slice(3);
    while (!readout_tvalid) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    hold_access_in_reset(4);
    ready_mode = 0;
    wait_trailer(3, 20000);

    // a slice arriving in presetn waits for the default set
    push_slice(4);
    stalled_beats = readout_accepted;
    wait_clk(3000);
    if (readout_accepted != stalled_beats) begin
      fail("a slice started while presetn was asserted");
    end
    @(negedge pclk);
    presetn = 1'b1;
    wait_trailer(4, 20000);
    wait_expected_done(20000);
    check_cut_readback(0, 1'b1);
    wait_committed();
    check_status(status_mem, "at the end");
  endtask

  // -------------------------------------------------------------------------
  // reset_min and first_access: a small slice, renumbered for each use
  // -------------------------------------------------------------------------

  int next_slice = 1;

  // Queue the case's slice as number `number`. With flush set, each layer
  // first gets the same slice as number - 1, which the ingress discards.
  task automatic push_check_slice(input int number, input bit flush, input bit reset_trailer);
    logic [33:0] beat;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (flush) begin
        for (int index = 1; index < layer_count[layer]; index++) begin
          lane_push(layer, renumber(layer_beat(layer, index), number - 1));
        end
      end
      for (int index = 1; index < layer_count[layer]; index++) begin
        lane_push(layer, renumber(layer_beat(layer, index), number));
      end
    end
    if (reset_trailer) begin
      expect_queue.push_back(RESET_BEAT);
    end
    for (int index = 2; index <= expect_count; index++) begin
      expect_queue.push_back(renumber_expected(expect_mem[index], number));
    end
  endtask

  task automatic run_check_slice(input bit after_core_reset, input string when);
    int number;
    number = next_slice + 1;
    next_slice += 2;
    ignore_readout = 1'b0;
    push_check_slice(number, after_core_reset, 1'b0);
    wait_expected_done(40000);
    wait_clk(20);
    check_idle(when);
  endtask

  task automatic push_random_slice(input int number);
    int phi;
    int hits;
    for (int layer = 0; layer < LAYERS; layer++) begin
      hits = $urandom_range(0, 24);
      phi = $urandom_range(0, 400);
      for (int hit = 0; hit < hits; hit++) begin
        phi += $urandom_range(0, 600);
        if (phi > 16383) phi = 16383;
        lane_push(layer, {2'b00, 1'b0, 4'd1, 13'($urandom_range(0, 1000) - 500), 14'(phi)});
      end
      lane_push(layer, {2'b11, 16'd0, 16'(number)});
    end
  endtask

  bit random_apb_stop = 1'b0;
  bit random_apb_done = 1'b0;

  task automatic random_apb();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    logic [11:0] address;
    while (!random_apb_stop) begin
      case ($urandom_range(0, 5))
        0: address = ADDR_STATUS;
        1: address = ADDR_SLICES;
        2: address = ADDR_CUT_STATE;
        3: address = cut_address($urandom_range(0, 10));
        4: address = ADDR_HIT_DROPS;
        default: address = ADDR_ID;
      endcase
      if (address >= ADDR_PHI_WINDOW0 && address < ADDR_STATUS && $urandom_range(0, 1) == 1) begin
        apb_transfer(1'b1, address, default_cut((address - ADDR_PHI_WINDOW0) / 4) ^ 32'($urandom_range(0, 3)),
                     data, error, aborted);
      end else begin
        apb_transfer(1'b0, address, '0, data, error, aborted);
        if (!aborted && error && data != 0) begin
          fail($sformatf("read of %h with pslverr returns %h", address, data));
        end
      end
      repeat ($urandom_range(0, 6)) @(posedge pclk);
    end
    random_apb_done = 1'b1;
  endtask

  // kind: 1 rst_n alone, 2 presetn alone, 3 both
  task automatic apply_min_reset(input int kind);
    case (kind)
      1: pulse_core_reset(3);
      2: pulse_apb_reset(3);
      default: pulse_both_resets();
    endcase
  endtask

  task automatic recover_after_random(input int kind, input string when);
    int quiet;
    random_apb_stop = 1'b1;
    while (!random_apb_done) @(posedge pclk);
    random_apb_stop = 1'b0;
    random_apb_done = 1'b0;
    hit_gaps = 1'b0;
    ready_mode = 0;

    // Traffic cut by rst_n was dropped. After presetn alone the layers
    // finish the slices they were sending, because the core still holds them.
    while (!layers_drained()) @(posedge clk);

    apb_write(ADDR_CUT_CONTROL, 32'h0);
    write_cut_set(0);
    wait_committed();

    quiet = 0;
    while (quiet < 3000) begin
      @(posedge clk);
      quiet = readout_tvalid ? 0 : quiet + 1;
    end
    check_idle(when);
    run_check_slice(kind != 2, when);
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          transfer_cycles;
    int          delay;
    string       kinds [4] = '{"", "rst_n", "presetn", "both"};

    load_case(1'b0);
    expect_queue.push_back(RESET_BEAT);
    start_run();

    // from a random state, each kind four times
    for (int round = 0; round < 12; round++) begin
      int kind;
      kind = 1 + round % 3;
      ignore_readout = 1'b1;
      hit_gaps = 1'b1;
      drop_on_core_reset = 1'b1;
      ready_mode = 1;
      fork
        random_apb();
      join_none
      for (int burst = 0; burst < 4; burst++) begin
        push_random_slice(next_slice);
        next_slice++;
      end
      wait_clk($urandom_range(200, 1500));
      apply_min_reset(kind);
      drop_on_core_reset = 1'b0;
      recover_after_random(kind, $sformatf("after %s from a random state", kinds[kind]));
    end

    // length of one APB-to-core transfer, in clk cycles
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, aborted);
    transfer_cycles = int'(cycle - apb_setup_time);
    $display("reset_min: STATUS read takes %0d clk cycles from setup", transfer_cycles);

    // reset start swept over every clk cycle of a STATUS read
    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
        if (kind != 2) begin
          expect_queue.push_back(RESET_BEAT);
        end
        fork
          begin
            apb_transfer(1'b0, ADDR_STATUS, '0, data, error, aborted);
            if (!aborted && error && data != 0) begin
              fail($sformatf("STATUS read cut by %s returns %h with pslverr", kinds[kind], data));
            end

            // rst_n that fell before pready rose must end the read with pslverr
            if (!aborted && kind == 1 && !error && core_reset_fall > apb_setup_realtime
                && core_reset_fall < apb_done_time - 20.0) begin
              fail($sformatf("STATUS read completed without pslverr, rst_n fell %0.1f ns before it ended",
                             apb_done_time - core_reset_fall));
            end
          end
          begin
            @(apb_setup_event);
            delay = offset;
            while (delay > 0) begin
              @(posedge clk);
              delay--;
            end
            apply_min_reset(kind);
          end
        join
        while (apb_busy) @(posedge pclk);
        run_check_slice(kind != 2, $sformatf("after %s at offset %0d", kinds[kind], offset));
      end
    end

    apb_expect(ADDR_ID, ID_VALUE, "ID after the sweep");
    wait_committed();
  endtask

  // -------------------------------------------------------------------------
  // power_up: reset pins in test mode with both clocks stopped
  // -------------------------------------------------------------------------

  // In test mode the reset pins reach every flop directly, so a pulse with
  // no clock edge must leave nothing of the power-up state. The block then
  // runs a few cycles in test mode before it returns to functional mode,
  // where the counters must read 0 and the first beat is the reset trailer.
  // A flop that lost its reset keeps its power-up value through the pulse,
  // which shows from an all-ones or random start.
  task automatic test_power_up();
    logic [31:0] zeros [0:4] = '{0, 0, 0, 0, 0};
    load_case(1'b0);

    // Both resets fall after time 0, so that every reset net has a falling
    // edge in a two-state simulation.
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #5.0;
    clocks_held = 1'b0;
    wait_clk(8);
    @(negedge clk);
    test_mode = 1'b0;

    expect_queue.push_back(RESET_BEAT);
    checks_armed = 1'b1;
    check_status(zeros, "after the test-mode reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the test-mode reset");
    apb_expect(ADDR_CUT_CONTROL, 32'h0, "CUT_CONTROL after the test-mode reset");
    check_cut_readback(0, 1'b1);
    wait_committed();
    wait_expected_done(1000);

    run_check_slice(1'b1, "after the test-mode reset");
    apb_expect(ADDR_SLICES, 32'h1, "SLICES after the check slice");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after the check slice");
  endtask

  task automatic test_first_access();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          number;

    load_case(1'b0);
    expect_queue.push_back(RESET_BEAT);
    start_run();

    // APB access in the first pclk cycle after presetn
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted);
    if (aborted || error || data != ID_VALUE) begin
      fail($sformatf("first read after presetn: data %h, pslverr %0d, aborted %0d", data, error, aborted));
    end
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_transfer(1'b1, cut_address(2), cut_mem[2], data, error, aborted);
    if (aborted || error) begin
      fail($sformatf("first write after presetn: pslverr %0d, aborted %0d", error, aborted));
    end
    apb_expect(cut_address(2), cut_mem[2], "PHI_WINDOW2 written first after presetn");
    write_cut_set(0);
    wait_committed();

    // core access while rst_n is asserted
    @(negedge clk);
    rst_n = 1'b0;
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, aborted);
    if (aborted || !error || data != 0) begin
      fail($sformatf("STATUS read in rst_n: data %h, pslverr %0d", data, error));
    end

    // release rst_n, then a core access and hit beats in the first cycles
    number = next_slice + 1;
    next_slice += 2;
    expect_queue.push_back(RESET_BEAT);
    for (int index = 2; index <= expect_count; index++) begin
      expect_queue.push_back(renumber_expected(expect_mem[index], number));
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 1; index < layer_count[layer]; index++) begin
        lane_push(layer, renumber(layer_beat(layer, index), number - 1));
      end
      for (int index = 1; index < layer_count[layer]; index++) begin
        lane_push(layer, renumber(layer_beat(layer, index), number));
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, aborted);
    if (aborted || data != 0) begin
      fail($sformatf("first STATUS read after rst_n: data %h, aborted %0d", data, aborted));
    end
    $display("first_access: STATUS read in the first pclk cycle after rst_n gives pslverr %0d", error);

    wait_expected_done(40000);
    wait_clk(20);
    check_idle("after the first-cycle accesses");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after the check slice");
    apb_expect(ADDR_SLICES, 32'h1, "SLICES after the check slice");
  endtask

  // -------------------------------------------------------------------------
  // cut_writes: cut changes against running slices
  // -------------------------------------------------------------------------

  task automatic test_cut_writes();
    logic [31:0] state;
    longint      closed_at;
    int          stalled_beats;
    load_case(1'b1);
    load_cut_selection();
    push_expected_all();
    start_run();
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_through(layer, 0);
    end

    // slice 1 keeps cuts.hex while set 1 is written and committed during
    // its build, which starts when its last closing beat is accepted
    ready_mode = 2;
    push_slice(1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      while (close_count(layer) < 2) @(posedge clk);
    end
    closed_at = cycle;
    apb_write(cut_address(0), cut_mem[CUT_WORDS + 0]);
    apb_read(ADDR_CUT_STATE, state);
    if (state[1]) begin
      fail($sformatf("CUT_STATE %h shows committed right after a cut write", state));
    end
    for (int word = 1; word < CUT_WORDS; word++) begin
      apb_write(cut_address(word), cut_mem[CUT_WORDS + word]);
    end
    current_cut_set = 1;
    wait_committed();
    $display("cut_writes: set 1 committed %0d clk cycles after slice 1 closed", cycle - closed_at);
    ready_mode = 0;
    wait_trailer(1, 20000);

    // slice 2 starts after the commit
    push_slice(2);
    wait_trailer(2, 20000);

    // hold keeps a partial set back
    apb_write(ADDR_CUT_CONTROL, 32'h1);
    apb_expect(ADDR_CUT_CONTROL, 32'h1, "CUT_CONTROL with hold");
    apb_write(cut_address(0), cut_mem[2 * CUT_WORDS + 0]);
    apb_write(cut_address(5), cut_mem[2 * CUT_WORDS + 5]);
    repeat (100) @(posedge pclk);
    apb_read(ADDR_CUT_STATE, state);
    if (state[1]) begin
      fail($sformatf("CUT_STATE %h shows committed under hold", state));
    end
    push_slice(3);
    stalled_beats = readout_accepted;
    wait_clk(3000);
    if (readout_accepted != stalled_beats) begin
      fail("a slice started while CUT_CONTROL.hold kept a partial set back");
    end
    apb_read(ADDR_CUT_STATE, state);
    if (state[1]) begin
      fail($sformatf("CUT_STATE %h shows committed under hold", state));
    end
    ready_mode = 2;
    apb_write(ADDR_CUT_CONTROL, 32'h0);
    wait_committed();
    while (!readout_tvalid) @(posedge clk);

    // Slice 4 closes while slice 3 is held in readout. The second write
    // comes during the pass of the first, after slice 3 has been let go, so
    // slice 4 waits at the first pass's commit and a commit sent there
    // would start it with a partial set.
    push_slice(4);
    apb_write(cut_address(8), cut_mem[3 * CUT_WORDS + 8]);
    repeat (8) @(posedge pclk);
    ready_mode = 0;
    apb_write(cut_address(3), cut_mem[3 * CUT_WORDS + 3]);
    wait_trailer(3, 20000);
    wait_committed();
    wait_trailer(4, 20000);

    wait_expected_done(20000);
    check_cut_readback(3, 1'b0);
    apb_expect(ADDR_CUT_STATE, 32'h2, "CUT_STATE at the end");
    check_status(status_mem, "at the end");
  endtask

  // -------------------------------------------------------------------------
  // registers: map, defaults, W1C, counters
  // -------------------------------------------------------------------------

  task automatic check_register_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] restore);
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
    foreach (patterns[index]) begin
      apb_write(address, patterns[index]);
      apb_expect(address, patterns[index] & mask, "read-back");
    end
    apb_write(address, restore);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] state;
    logic        error;
    bit          aborted;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h03C, 12'h054, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_CUT_STATE, ADDR_HIT_DROPS, ADDR_CELL_DROPS, ADDR_LINK_DROPS, ADDR_SLICES};
    logic [31:0] zeros [0:4] = '{0, 0, 0, 0, 0};
    int          race_offsets;
    int          extra_hits;
    int          first_set;
    int          last_clear;
    int          write_cycles;
    int          slice8_start;
    bit          results [$];
    logic [33:0] spare_hit;

    load_case(1'b1);
    load_mid_status();
    push_expected_all();
    start_run(1'b0);

    // defaults
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID at byte address 3");
    apb_expect(ADDR_CUT_CONTROL, 32'h0, "CUT_CONTROL default");
    check_cut_readback(0, 1'b1);
    check_status(zeros, "after reset");
    wait_committed();

    // read and write of every RW register
    check_register_rw(ADDR_CUT_CONTROL, 32'h0000_0001, 32'h0);
    for (int word = 0; word < CUT_WORDS; word++) begin
      check_register_rw(cut_address(word), word < 8 ? 32'hFFFF_FFFF : 32'h03FF_03FF, default_cut(word));
    end
    apb_read(ADDR_CUT_STATE, state);
    if (state[1]) begin
      fail($sformatf("CUT_STATE %h shows committed right after cut writes", state));
    end

    // unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      apb_expect_error(1'b0, unmapped[index]);
      apb_expect_error(1'b1, unmapped[index]);
    end
    foreach (read_only[index]) begin
      apb_expect_error(1'b1, read_only[index]);
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write attempt");
    check_cut_readback(0, 1'b1);
    check_status(zeros, "after writes to read-only registers");

    // slices 1 to 7 set STATUS bits 0 to 6
    write_cut_set(0);
    wait_committed();
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_through(layer, 0);
    end
    for (int number = 1; number <= 7; number++) begin
      push_slice(number);
      wait_trailer(number, 20000);
    end
    wait_clk(50);
    check_status(mid_mem, "after slices 1 to 7");

    // W1C one bit at a time, bit 7 reserved and reading 0
    apb_write(ADDR_STATUS, 32'h80);
    apb_expect(ADDR_STATUS, mid_mem[0] & 32'h7F, "STATUS after writing bit 7");
    data = mid_mem[0];
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      apb_write(ADDR_STATUS, 32'h1 << bit_index);
      data &= ~(32'h1 << bit_index);
      apb_expect(ADDR_STATUS, data, $sformatf("STATUS after clearing bit %0d", bit_index));
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing all");
    check_status('{32'h0, mid_mem[1], mid_mem[2], mid_mem[3], mid_mem[4]}, "after W1C");

    // W1C of bit 0 against a dropped hit. Slice 8 has 129 hits on layer 0,
    // of which 128 are sent. Then one extra hit is dropped per trial, offered
    // a swept number of clk cycles after the setup edge of the clear. The
    // sweep steps one clk cycle at a time across the clear's whole transfer,
    // so one trial puts the set in the clear's core cycle or next to it. The
    // ports do not show which trial that is, so a clear that wins would only
    // move the change from 0 to 1 by one trial. What is checked is that an
    // early hit is cleared, a hit after the completed write stays set, and
    // the count.
    for (int layer = 1; layer < LAYERS; layer++) begin
      push_through(layer, 8);
    end
    slice8_start = file_cursor[0];
    push_until(0, slice8_start + 128);
    spare_hit = layer_beat(0, slice8_start);
    while (!layers_drained()) @(posedge clk);
    extra_hits = 0;

    apb_transfer(1'b1, ADDR_STATUS, 32'h1, data, error, aborted);
    write_cycles = int'(cycle - apb_setup_time);
    race_offsets = write_cycles + 4;
    first_set = -1;
    last_clear = -1;
    for (int offset = 0; offset <= race_offsets; offset++) begin
      apb_read(ADDR_STATUS, state);
      if (!state[0]) begin
        lane_push(0, spare_hit);
        extra_hits++;
        wait_clk(20);
      end
      fork
        apb_write(ADDR_STATUS, 32'h1);
        begin
          @(apb_setup_event);
          repeat (offset) @(posedge clk);
          lane_push(0, spare_hit);
          extra_hits++;
        end
      join
      wait_clk(20);
      apb_read(ADDR_STATUS, state);
      results.push_back(state[0]);
      if (state[0] && first_set < 0) first_set = offset;
      if (!state[0]) last_clear = offset;
    end
    $display("registers: W1C race over %0d offsets (clear takes %0d clk cycles), bit 0 after each: %p",
             race_offsets + 1, write_cycles, results);
    if (!results[race_offsets]) begin
      fail("a hit dropped after the W1C completed left STATUS bit 0 clear");
    end
    if (last_clear < 0) begin
      fail("no trial cleared STATUS bit 0 before its dropped hit");
    end

    push_through(0, 8);
    wait_trailer(8, 20000);
    wait_clk(50);
    check_status('{32'h1, mid_mem[1] + 32'd1 + 32'(extra_hits), mid_mem[2], mid_mem[3], mid_mem[4] + 32'd1},
                 "after slice 8");

    // HIT_DROPS saturates: slice 9 gets 65,600 more hits on layer 0
    for (int layer = 1; layer < LAYERS; layer++) begin
      push_through(layer, 9);
    end
    push_until(0, file_cursor[0] + 129);
    for (int hit = 0; hit < 65600; hit++) begin
      lane_push(0, spare_hit);
    end
    push_through(0, 9);
    wait_trailer(9, 100000);

    // half-range slice numbers on every pair of layers, which also set
    // STATUS bit 5 again
    for (int number = 10; number < 30; number++) begin
      push_slice(number);
      wait_trailer(number, 20000);
    end
    wait_expected_done(20000);
    wait_clk(50);
    check_status('{32'h21, 32'hFFFF, status_mem[2], status_mem[3], status_mem[4]}, "at the end");
  endtask

  // -------------------------------------------------------------------------
  // Run selection and watchdog
  // -------------------------------------------------------------------------

  initial begin
    longint limit_ns;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    limit_ns = 30_000_000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("global watchdog after %0d ns", limit_ns));
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    join_none

    // power_up starts in test mode with the clocks stopped
    if (test_name == "power_up") begin
      clocks_held = 1'b1;
      test_mode = 1'b1;
    end

    case (test_name)
      "workload": begin
        run_stream("slice_cycles", 1'b1, 1'b0);
      end
      "stress_link": begin
        run_stream("slice_cycles_stress_link", 1'b0, 1'b1);
      end
      "stress_build": begin
        run_stream("slice_cycles_stress_build", 1'b0, 1'b1);
      end
      "backpressure": test_backpressure();
      "directed": test_directed();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "first_access": test_first_access();
      "power_up": test_power_up();
      "cut_writes": test_cut_writes();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
