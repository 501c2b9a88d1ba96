// ===========================================================================
// kca_evolution.sv -- cell states of pairs 1 to 3
// ===========================================================================

module kca_evolution (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  pair,
  input  logic [31:0] neighbour_word,
  input  logic        write_enable,
  input  logic        write_last,
  input  logic [7:0]  write_address,
  output logic [1:0]  state
);

  // ==========================================================================
  // State storage
  // ==========================================================================

  // States of the pair being read out are written into the current bank one
  // cycle after they are computed, so the state does not fan out to every
  // entry in the cycle of its lookups. The last write of pair 1 or 2 also
  // loads the whole current bank, with that write, into the previous bank,
  // which the lookups of the next pair read. A record of the next pair is
  // never emitted in that cycle.
  logic       write_q;
  logic       write_last_q;
  logic [7:0] write_address_q;
  logic [1:0] write_state_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_enable;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_enable) begin
      write_last_q <= write_last;
      write_address_q <= write_address;
      write_state_q <= state;
    end
  end

  logic [1:0] previous [256];

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic       write_clk;
    logic       copy_clk;
    logic       group_hit;
    logic [1:0] current_d [16];
    logic [1:0] current_q [16];
    logic [1:0] previous_q [16];

    assign group_hit = (write_address_q[7:4] == 4'(group));

    kca_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_q && group_hit),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    kca_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (write_q && write_last_q),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        if (group_hit && (write_address_q[3:0] == 4'(i))) begin
          current_d[i] = write_state_q;
        end else begin
          current_d[i] = current_q[i];
        end
      end
    end

    always_ff @(posedge write_clk) begin
      for (int i = 0; i < 16; i++) begin
        current_q[i] <= current_d[i];
      end
    end

    always_ff @(posedge copy_clk) begin
      for (int i = 0; i < 16; i++) begin
        previous_q[i] <= current_d[i];
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign previous[group * 16 + i] = previous_q[i];
    end
  end

  // ==========================================================================
  // Lookups and update
  // ==========================================================================

  // Pair 1 cells look up pair 0, whose states are all 0.
  logic [3:0] linked;
  logic [1:0] linked_state [4];
  logic [1:0] best_low;
  logic [1:0] best_high;
  logic [1:0] best;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      linked[b] = (neighbour_word[8 * b +: 8] != 8'hFF);
      if (linked[b] && (pair != 2'd1)) begin
        linked_state[b] = previous[neighbour_word[8 * b +: 8]];
      end else begin
        linked_state[b] = 2'd0;
      end
    end
  end

  assign best_low = (linked_state[0] > linked_state[1]) ? linked_state[0] : linked_state[1];
  assign best_high = (linked_state[2] > linked_state[3]) ? linked_state[2] : linked_state[3];
  assign best = (best_low > best_high) ? best_low : best_high;

  always_comb begin
    if (linked == 4'd0) begin
      state = 2'd0;
    end else if (best == 2'd3) begin
      state = 2'd3;
    end else begin
      state = best + 2'd1;
    end
  end

endmodule
