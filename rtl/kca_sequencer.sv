// ===========================================================================
// kca_sequencer.sv -- slice alignment and step starts
// ===========================================================================

module kca_sequencer (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [4:0]       closed_valid,
  input  logic [4:0]       closed_half,
  input  logic [4:0][15:0] closed_slice,
  input  logic [4:0][7:0]  closed_count,
  input  logic [4:0]       closed_overflow,
  output logic [4:0]       release_half,
  input  logic             cut_valid,
  input  logic             reset_trailer_done,
  input  logic             slice_done,
  input  logic [3:0]       build_done,
  input  logic [3:0]       cell_overflow,
  input  logic [3:0]       builder_saturated,
  input  logic [2:0]       window_overflow,
  input  logic [2:0]       candidate_overflow,
  output logic             slice_start,
  output logic [4:0]       read_half,
  output logic [4:0][7:0]  hit_count,
  output logic             link_start,
  output logic [15:0]      slice_number,
  output logic [5:0]       trailer_flags,
  output logic             slice_built,
  output logic [4:0]       slice_dropped
);

  localparam logic [2:0] STEP_IDLE    = 3'd0;
  localparam logic [2:0] STEP_COMPARE = 3'd1;
  localparam logic [2:0] STEP_DECIDE  = 3'd2;
  localparam logic [2:0] STEP_BUILD   = 3'd3;
  localparam logic [2:0] STEP_SETTLE  = 3'd4;

  logic             gated_clk;
  logic             clock_enable;

  logic [2:0]       step;
  logic             slice_active;
  logic             may_start;
  logic [3:0]       builds_seen;
  logic             builds_complete;

  logic [4:0][15:0] sample_slice;
  logic [4:0]       sample_overflow;
  logic [4:0]       older;
  logic             all_equal;
  logic [4:0]       older_q;
  logic             equal_q;

  logic             flag_hit_overflow;
  logic             flag_cell_overflow;
  logic             flag_saturation;
  logic             flag_window_overflow;
  logic             flag_candidate_overflow;
  logic             flag_slice_dropped;
  logic             dropped_pending;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign clock_enable = (step != STEP_IDLE)
                      | (&closed_valid)
                      | slice_active
                      | slice_built;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Slice number compare
  // ---------------------------------------------------------------------------

  // Slice numbers are compared in serial-number order, where a is older than
  // b when (b - a) mod 65536 lies in 1 to 32768. One difference serves both
  // directions of a pair. Two numbers exactly 32768 apart are each older than
  // the other, and both halves are freed.
  always_comb begin
    logic [15:0] difference;
    older     = '0;
    all_equal = 1'b1;
    for (int first = 0; first < 4; first++) begin
      for (int second = 1; second < 5; second++) begin
        difference = sample_slice[second] - sample_slice[first];
        if ((second > first) && (difference != 16'd0)) begin
          all_equal = 1'b0;
          if (!difference[15] || (difference[14:0] == 15'd0)) begin
            older[first] = 1'b1;
          end
          if (difference[15]) begin
            older[second] = 1'b1;
          end
        end
      end
    end
  end

  assign may_start       = ~slice_active & reset_trailer_done & cut_valid;
  assign builds_complete = &(builds_seen | build_done);

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------

  // The sample registers also drive the builders' counts and halves. They
  // hold through the build, because a new sample is taken only in the idle
  // step that follows the release.

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step            <= STEP_IDLE;
      sample_slice    <= '0;
      sample_overflow <= '0;
      read_half       <= '0;
      hit_count       <= '0;
      older_q         <= '0;
      equal_q         <= 1'b0;
      builds_seen     <= '0;
      slice_start     <= 1'b0;
      link_start      <= 1'b0;
      release_half    <= '0;
      slice_dropped   <= '0;
    end else begin
      slice_start   <= 1'b0;
      link_start    <= 1'b0;
      release_half  <= '0;
      slice_dropped <= '0;
      case (step)
        STEP_IDLE: begin
          if (&closed_valid) begin
            sample_slice    <= closed_slice;
            sample_overflow <= closed_overflow;
            read_half       <= closed_half;
            hit_count       <= closed_count;
            step            <= STEP_COMPARE;
          end
        end
        STEP_COMPARE: begin
          older_q <= older;
          equal_q <= all_equal;
          step    <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          if (!equal_q) begin
            release_half  <= older_q;
            slice_dropped <= older_q;
            step          <= STEP_SETTLE;
          end else if (may_start) begin
            slice_start <= 1'b1;
            builds_seen <= '0;
            step        <= STEP_BUILD;
          end
        end
        STEP_BUILD: begin
          builds_seen <= builds_seen | build_done;
          if (builds_complete) begin
            link_start   <= 1'b1;
            release_half <= '1;
            step         <= STEP_SETTLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Slice tracking and trailer flags
  // ---------------------------------------------------------------------------

  // A drop is charged to the slice that the sequencer was aligning when it
  // happened, so the pending flag moves into the trailer flags at slice
  // start. Alignment of the next slice runs during link and readout, and a
  // flag cleared at the trailer would lose drops that land in between.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_active            <= 1'b0;
      slice_built             <= 1'b0;
      slice_number            <= '0;
      dropped_pending         <= 1'b0;
      flag_hit_overflow       <= 1'b0;
      flag_cell_overflow      <= 1'b0;
      flag_saturation         <= 1'b0;
      flag_window_overflow    <= 1'b0;
      flag_candidate_overflow <= 1'b0;
      flag_slice_dropped      <= 1'b0;
    end else begin
      slice_built <= slice_active & slice_done;
      if ((step == STEP_DECIDE) && equal_q && may_start) begin
        slice_active            <= 1'b1;
        slice_number            <= sample_slice[0];
        dropped_pending         <= 1'b0;
        flag_hit_overflow       <= |sample_overflow;
        flag_cell_overflow      <= 1'b0;
        flag_saturation         <= 1'b0;
        flag_window_overflow    <= 1'b0;
        flag_candidate_overflow <= 1'b0;
        flag_slice_dropped      <= dropped_pending;
      end else begin
        if (slice_done) begin
          slice_active <= 1'b0;
        end
        if ((step == STEP_DECIDE) && !equal_q) begin
          dropped_pending <= 1'b1;
        end
        flag_cell_overflow      <= flag_cell_overflow | (|(cell_overflow & build_done));
        flag_saturation         <= flag_saturation | (|builder_saturated);
        flag_window_overflow    <= flag_window_overflow | (|window_overflow);
        flag_candidate_overflow <= flag_candidate_overflow | (|candidate_overflow);
      end
    end
  end

  assign trailer_flags = {flag_slice_dropped,
                          flag_candidate_overflow,
                          flag_window_overflow,
                          flag_saturation,
                          flag_cell_overflow,
                          flag_hit_overflow};

endmodule
