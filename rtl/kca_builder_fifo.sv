// ===========================================================================
// kca_builder_fifo.sv -- builder shift queue with visible entries
// ===========================================================================

module kca_builder_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]            filled,
  output logic [DEPTH-1:0]            filled_next,
  output logic [DEPTH-1:0]            load_kept,
  output logic [DEPTH-1:0]            load_popped
);

  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-2:0] successor;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  // ---------------------------------------------------------------------------
  // Write position
  // ---------------------------------------------------------------------------

  // The first free entry takes push_data in every cycle and push only moves
  // the boundary. The entry is decoded for both outcomes of pop from the
  // flags alone.
  assign shifted     = filled >> 1;
  assign load_kept   = ~filled & {filled[DEPTH-2:0], 1'b1};
  assign load_popped = ~shifted & {shifted[DEPTH-2:0], 1'b1};
  assign kept        = pop ? shifted : filled;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Producers never push into a full queue, so the thermometer only grows by
  // one bit.
  always_comb begin
    if (clear) begin
      filled_next = '0;
    end else if (push) begin
      filled_next = {kept[DEPTH-2:0], 1'b1};
    end else begin
      filled_next = kept;
    end
  end

  // successor[k] is filled[k+1] again, for the entry data selects only, so
  // the flags that also steer control keep a small load. The term of entry
  // k changes nothing on a thermometer and keeps the two flops apart in
  // synthesis.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled    <= '0;
      successor <= '0;
    end else begin
      filled    <= filled_next;
      successor <= filled_next[DEPTH-1:1] & filled_next[DEPTH-2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry has a clock gate in place of a hold multiplexer. A clocked
  // entry takes its successor when that one is filled and push_data
  // otherwise, which is right for a pop and for the first free entry alike,
  // so the late pop reaches only the gates.
  assign entry_enable = load_kept | {DEPTH{pop}};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entries[k] = stored;

    kca_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk[k] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stored <= '0;
        end else if (successor[k]) begin
          stored <= entries[k+1];
        end else begin
          stored <= push_data;
        end
      end
    end else begin : g_top
      always_ff @(posedge entry_clk[k] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stored <= '0;
        end else begin
          stored <= push_data;
        end
      end
    end
  end

endmodule
