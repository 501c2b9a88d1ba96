// ===========================================================================
// kca_builder_fifo.sv -- builder shift queue with visible entries
// ===========================================================================

module kca_builder_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        clear,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]            filled,
  output logic [DEPTH-1:0]            load
);

  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] kept_below;

  // ---------------------------------------------------------------------------
  // Write position
  // ---------------------------------------------------------------------------

  // The first free entry takes push_data in every cycle and push only moves
  // the boundary, so a late push does not reach the entry multiplexers.
  assign kept       = pop ? (filled >> 1) : filled;
  assign kept_below = {kept[DEPTH-2:0], 1'b1};
  assign load       = ~kept & kept_below;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Producers never push into a full queue, so the thermometer only grows by
  // one bit.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled <= '0;
    end else if (clear) begin
      filled <= '0;
    end else if (push) begin
      filled <= kept_below;
    end else begin
      filled <= kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entries <= '0;
    end else begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (load[k]) begin
          entries[k] <= push_data;
        end else if (pop) begin
          entries[k] <= entries[k+1];
        end
      end
      if (load[DEPTH-1]) begin
        entries[DEPTH-1] <= push_data;
      end
    end
  end

endmodule
