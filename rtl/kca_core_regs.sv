// ===========================================================================
// kca_core_regs.sv -- core side of the APB channel
// ===========================================================================

module kca_core_regs (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             apb_rst_clk_n,

  // Request channel
  input  logic             request,
  input  logic [1:0]       request_kind,
  input  logic [3:0]       request_index,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response,

  // Cut set
  output logic [3:0][15:0] phi_min,
  output logic [3:0][15:0] phi_max,
  output logic [3:0][15:0] z_min,
  output logic [3:0][15:0] z_max,
  output logic [2:0][9:0]  slope_cut,
  output logic [2:0][9:0]  curv_cut,
  output logic             cut_valid,

  // Events
  input  logic [4:0]       hit_drop,
  input  logic [4:0]       framing_error,
  input  logic [3:0]       cell_drop,
  input  logic [3:0]       builder_saturated,
  input  logic [2:0]       window_overflow,
  input  logic [2:0]       candidate_overflow,
  input  logic             slice_built,
  input  logic [4:0]       slice_dropped,
  input  logic             link_overflow
);

  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_CUT    = 2'd1;
  localparam logic [1:0] KIND_CLEAR  = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  // -------------------------------------------------------------------------
  // Request handshake
  // -------------------------------------------------------------------------

  logic        request_sync;
  logic        request_seen;
  logic        accept;
  logic        command_valid;
  logic        execute;
  logic [1:0]  command_kind;
  logic [3:0]  command_index;
  logic [31:0] command_data;

  kca_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // Act once per rising request, and never while the APB side is in reset
  assign accept = request_sync && !request_seen && !acknowledge && !command_valid && apb_rst_clk_n;

  // Request word capture
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_kind  <= KIND_READ;
      command_index <= 4'd0;
      command_data  <= 32'd0;
    end else if (accept) begin
      command_kind  <= request_kind;
      command_index <= request_index;
      command_data  <= request_data;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else if (!apb_rst_clk_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  assign execute = command_valid && apb_rst_clk_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!apb_rst_clk_n) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Cut staging
  // -------------------------------------------------------------------------

  logic cut_write;
  logic commit;

  assign cut_write = execute && (command_kind == KIND_CUT);
  assign commit    = execute && (command_kind == KIND_COMMIT);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phi_min   <= '0;
      phi_max   <= '0;
      z_min     <= '0;
      z_max     <= '0;
      slope_cut <= '0;
      curv_cut  <= '0;
    end else if (cut_write) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (command_index == 4'(pair)) begin
          phi_min[pair] <= command_data[15:0];
          phi_max[pair] <= command_data[31:16];
        end
        if (command_index == 4'(pair + 4)) begin
          z_min[pair] <= command_data[15:0];
          z_max[pair] <= command_data[31:16];
        end
      end
      for (int junction = 0; junction < 3; junction++) begin
        if (command_index == 4'(junction + 8)) begin
          slope_cut[junction] <= command_data[9:0];
          curv_cut[junction]  <= command_data[25:16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_valid <= 1'b0;
    end else if (!apb_rst_clk_n) begin
      cut_valid <= 1'b0;
    end else if (cut_write) begin
      cut_valid <= 1'b0;
    end else if (commit) begin
      cut_valid <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Event arrival
  // -------------------------------------------------------------------------

  // The event nets come from units up to the far end of the strip. Each
  // lands on one flop and nothing else, so the wire has a stage of its own.
  logic [4:0] hit_drop_q;
  logic [4:0] framing_error_q;
  logic [3:0] cell_drop_q;
  logic [3:0] builder_saturated_q;
  logic [2:0] window_overflow_q;
  logic [2:0] candidate_overflow_q;
  logic       slice_built_q;
  logic [4:0] slice_dropped_q;
  logic       link_overflow_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_drop_q           <= '0;
      framing_error_q      <= '0;
      cell_drop_q          <= '0;
      builder_saturated_q  <= '0;
      window_overflow_q    <= '0;
      candidate_overflow_q <= '0;
      slice_built_q        <= 1'b0;
      slice_dropped_q      <= '0;
      link_overflow_q      <= 1'b0;
    end else begin
      hit_drop_q           <= hit_drop;
      framing_error_q      <= framing_error;
      cell_drop_q          <= cell_drop;
      builder_saturated_q  <= builder_saturated;
      window_overflow_q    <= window_overflow;
      candidate_overflow_q <= candidate_overflow;
      slice_built_q        <= slice_built;
      slice_dropped_q      <= slice_dropped;
      link_overflow_q      <= link_overflow;
    end
  end

  // -------------------------------------------------------------------------
  // Event reduction
  // -------------------------------------------------------------------------

  logic [2:0] hit_increment;
  logic [2:0] cell_increment;
  logic [2:0] link_increment;
  logic [2:0] dropped_increment;
  logic [7:0] status_set;
  logic [2:0] hit_increment_q;
  logic [2:0] cell_increment_q;
  logic [2:0] link_increment_q;
  logic [2:0] built_increment_q;
  logic [2:0] dropped_increment_q;
  logic [7:0] status_set_q;

  // Several units can report in one cycle
  always_comb begin
    hit_increment     = 3'd0;
    cell_increment    = 3'd0;
    link_increment    = 3'd0;
    dropped_increment = 3'd0;
    for (int layer = 0; layer < 5; layer++) begin
      hit_increment     = hit_increment + 3'(hit_drop_q[layer]);
      dropped_increment = dropped_increment + 3'(slice_dropped_q[layer]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      cell_increment = cell_increment + 3'(cell_drop_q[pair]);
    end
    for (int junction = 0; junction < 3; junction++) begin
      link_increment = link_increment + 3'(window_overflow_q[junction]);
      link_increment = link_increment + 3'(candidate_overflow_q[junction]);
    end
  end

  assign status_set[0] = |hit_drop_q;
  assign status_set[1] = |cell_drop_q;
  assign status_set[2] = |builder_saturated_q;
  assign status_set[3] = |window_overflow_q;
  assign status_set[4] = |candidate_overflow_q;
  assign status_set[5] = |slice_dropped_q;
  assign status_set[6] = |framing_error_q;
  assign status_set[7] = link_overflow_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_increment_q     <= 3'd0;
      cell_increment_q    <= 3'd0;
      link_increment_q    <= 3'd0;
      built_increment_q   <= 3'd0;
      dropped_increment_q <= 3'd0;
      status_set_q        <= 8'd0;
    end else begin
      hit_increment_q     <= hit_increment;
      cell_increment_q    <= cell_increment;
      link_increment_q    <= link_increment;
      built_increment_q   <= 3'(slice_built_q);
      dropped_increment_q <= dropped_increment;
      status_set_q        <= status_set;
    end
  end

  // -------------------------------------------------------------------------
  // STATUS
  // -------------------------------------------------------------------------

  logic [6:0] status_flags;
  logic [7:0] status_clear;
  logic [7:0] status_clear_q;
  logic [7:0] status;

  // Reserved bit 7 has its set input tied low in the A stepping. Keep the
  // flop so that the B stepping only has to reconnect its set input.
  (* keep *) logic link_overflow_flag;

  assign status_clear = (execute && (command_kind == KIND_CLEAR)) ? command_data[7:0] : 8'd0;

  // The clear waits one cycle, as the sets do in the reduction stage, so a
  // clear executed in the cycle an event arrives still loses to it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_clear_q <= 8'd0;
    end else begin
      status_clear_q <= status_clear;
    end
  end

  // A set in the clear cycle wins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_flags       <= '0;
      link_overflow_flag <= 1'b0;
    end else begin
      status_flags       <= (status_flags & ~status_clear_q[6:0]) | status_set_q[6:0];
      link_overflow_flag <= (link_overflow_flag & ~status_clear_q[7]) | status_set_q[7];
    end
  end

  assign status = {link_overflow_flag, status_flags};

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic [15:0] hit_drops;
  logic [15:0] cell_drops;
  logic [15:0] link_drops;
  logic [15:0] slices_built;
  logic [15:0] slices_dropped;

  kca_control_counter u_hit_drops (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .increment (hit_increment_q),
    .count     (hit_drops)
  );

  kca_control_counter u_cell_drops (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .increment (cell_increment_q),
    .count     (cell_drops)
  );

  kca_control_counter u_link_drops (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .increment (link_increment_q),
    .count     (link_drops)
  );

  kca_control_counter u_slices_built (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .increment (built_increment_q),
    .count     (slices_built)
  );

  kca_control_counter u_slices_dropped (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .increment (dropped_increment_q),
    .count     (slices_dropped)
  );

  // -------------------------------------------------------------------------
  // Read response
  // -------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    case (command_index)
      4'd0:    read_word = {24'd0, status};
      4'd1:    read_word = {16'd0, hit_drops};
      4'd2:    read_word = {16'd0, cell_drops};
      4'd3:    read_word = {16'd0, link_drops};
      4'd4:    read_word = {slices_dropped, slices_built};
      default: read_word = 32'd0;
    endcase
  end

  // Held from the acknowledge until the next read
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response <= 32'd0;
    end else if (execute && (command_kind == KIND_READ)) begin
      response <= read_word;
    end
  end

endmodule
