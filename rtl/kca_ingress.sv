// ===========================================================================
// kca_ingress.sv -- hit stream receiver and hit buffer writer
// ===========================================================================

module kca_ingress (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [31:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready,
  input  logic        release_half,
  output logic        closed_valid,
  output logic        closed_half,
  output logic [15:0] closed_slice,
  output logic [7:0]  closed_count,
  output logic        closed_overflow,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        hit_drop,
  output logic        framing_error
);

  // A half taken by the builders stays closed here. The sequencer holds the
  // in-use state and releases the half when the builders are done with it.
  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_CLOSED  = 2'd2;

  logic             gated_clk;
  logic             clock_enable;

  logic [31:0]      beat_data;
  logic             beat_user;
  logic             beat_last;
  logic             beat_valid;
  logic             ready;

  logic [1:0][1:0]  half_state;
  logic [1:0][1:0]  half_state_next;
  logic             fill_half;
  logic             fill_half_next;
  logic             oldest_half;
  logic             discard;
  logic [7:0]       hit_count;
  logic             fill_overflow;
  logic [1:0][15:0] half_slice;
  logic [1:0][7:0]  half_count;
  logic [1:0]       half_overflow;

  logic             closing;
  logic             filling;
  logic             consume;
  logic             hit_write;
  logic             hit_dropped;
  logic             close;
  logic             discard_end;
  logic             single_flag;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Two cases with ready low still need a clock. A closing beat that fills
  // the last free half drops ready while its framing pulse is set, and after
  // reset the first half has to be claimed.
  assign clock_enable = ready
                      | release_half
                      | framing_error
                      | (half_state[fill_half] == HALF_FREE);

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  assign closing     = beat_user | beat_last;
  assign filling     = half_state[fill_half] == HALF_FILLING;
  assign consume     = beat_valid & (discard | filling);
  assign hit_write   = consume & ~discard & ~closing & ~hit_count[7];
  assign hit_dropped = consume & ~discard & ~closing & hit_count[7];
  assign close       = consume & ~discard & closing;
  assign discard_end = consume & discard & closing;
  assign single_flag = consume & (beat_user ^ beat_last);

  // ---------------------------------------------------------------------------
  // Half states
  // ---------------------------------------------------------------------------

  assign fill_half_next = fill_half ^ close;

  always_comb begin
    half_state_next = half_state;
    if (release_half) begin
      half_state_next[oldest_half] = HALF_FREE;
    end
    if (close) begin
      half_state_next[fill_half] = HALF_CLOSED;
    end
    if (half_state_next[fill_half_next] == HALF_FREE) begin
      half_state_next[fill_half_next] = HALF_FILLING;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The register doubles as a one-beat skid buffer. A beat taken just after
  // a closing beat waits here, with ready low, until the other half is free.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_data  <= '0;
      beat_user  <= 1'b0;
      beat_last  <= 1'b0;
      beat_valid <= 1'b0;
    end else if (ready) begin
      beat_data  <= tdata;
      beat_user  <= tuser;
      beat_last  <= tlast;
      beat_valid <= tvalid;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill and close
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_state    <= {HALF_FREE, HALF_FREE};
      fill_half     <= 1'b0;
      oldest_half   <= 1'b0;
      discard       <= 1'b1;
      ready         <= 1'b0;
      hit_count     <= '0;
      fill_overflow <= 1'b0;
      hit_drop      <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      half_state    <= half_state_next;
      fill_half     <= fill_half_next;
      oldest_half   <= oldest_half ^ release_half;
      ready         <= half_state_next[fill_half_next] == HALF_FILLING;
      hit_drop      <= hit_dropped;
      framing_error <= single_flag;
      if (discard_end) begin
        discard <= 1'b0;
      end
      if (close) begin
        hit_count     <= '0;
        fill_overflow <= 1'b0;
      end else if (hit_write) begin
        hit_count <= hit_count + 8'd1;
      end else if (hit_dropped) begin
        fill_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_slice    <= '0;
      half_count    <= '0;
      half_overflow <= '0;
    end else if (close) begin
      half_slice[fill_half]    <= beat_data[15:0];
      half_count[fill_half]    <= hit_count;
      half_overflow[fill_half] <= fill_overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign tready = ready;

  assign wr_en   = hit_write;
  assign wr_addr = {fill_half, hit_count[6:0]};
  assign wr_data = beat_data;

  assign closed_valid    = half_state[oldest_half] == HALF_CLOSED;
  assign closed_half     = oldest_half;
  assign closed_slice    = half_slice[oldest_half];
  assign closed_count    = half_count[oldest_half];
  assign closed_overflow = half_overflow[oldest_half];

endmodule
