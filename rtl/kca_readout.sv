// ===========================================================================
// kca_readout.sv -- cell record and trailer stream
// ===========================================================================

module kca_readout (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             link_start,
  input  logic [2:0]       link_done,
  input  logic [3:0][7:0]  cell_count,
  input  logic [15:0]      slice_number,
  input  logic [5:0]       trailer_flags,
  output logic [3:0]       cell_req,
  output logic [3:0][7:0]  cell_addr,
  input  logic [3:0]       cell_gnt,
  input  logic [3:0]       cell_rvalid,
  input  logic [3:0][47:0] cell_rdata,
  output logic [2:0]       nb_rd_en,
  output logic [2:0][7:0]  nb_rd_addr,
  input  logic [2:0][31:0] nb_rd_data,
  output logic [63:0]      readout_tdata,
  output logic             readout_tlast,
  output logic             readout_tvalid,
  input  logic             readout_tready,
  output logic             slice_done,
  output logic             reset_trailer_done
);

  localparam int CELL_DEPTH      = 3;
  localparam int NEIGHBOUR_DEPTH = 4;

  // Output steps after the records of pairs 0 to 3
  localparam logic [2:0] TRAILER_NEXT = 3'd4;
  localparam logic [2:0] TRAILER_SENT = 3'd5;
  localparam logic [2:0] IDLE         = 3'd6;

  // ==========================================================================
  // Clock gate and slice state
  // ==========================================================================

  logic       gated_clk;
  logic       clock_enable;
  logic       reset_sent;
  logic       slice_active;
  logic       slice_done_q;
  logic [2:0] link_seen;

  assign clock_enable = !reset_sent || slice_active || slice_done_q || link_start;

  kca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_seen <= 3'd0;
    end else if (link_start) begin
      link_seen <= link_done;
    end else begin
      link_seen <= link_seen | link_done;
    end
  end

  // ==========================================================================
  // Cell bank reads
  // ==========================================================================

  logic [2:0]  cell_read_pair;
  logic [7:0]  cell_read_address;
  logic [1:0]  cell_in_flight;
  logic [7:0]  cell_read_count;
  logic        cell_read_done;
  logic        cell_want;
  logic        cell_granted;
  logic        cell_returned;
  logic [47:0] cell_return_data;
  logic [2:0]  cell_level;
  logic [3:0]  cell_occupancy;
  logic        cell_pop;
  logic        cell_head_valid;
  logic [47:0] cell_head;

  assign cell_read_count = cell_count[cell_read_pair[1:0]];
  assign cell_read_done = (cell_read_address == cell_read_count);
  assign cell_occupancy = {1'b0, cell_level} + {2'b00, cell_in_flight};
  assign cell_want = slice_active && !cell_read_pair[2] && !cell_read_done
                  && (cell_occupancy < 4'(CELL_DEPTH));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cell_req[p] = cell_want && (cell_read_pair[1:0] == 2'(p));
      cell_addr[p] = cell_read_address;
    end
  end

  assign cell_granted = |(cell_req & cell_gnt);
  assign cell_returned = |cell_rvalid;

  always_comb begin
    cell_return_data = 48'd0;
    for (int p = 0; p < 4; p++) begin
      cell_return_data = cell_return_data | (cell_rdata[p] & {48{cell_rvalid[p]}});
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_read_pair <= 3'd4;
      cell_read_address <= 8'd0;
      cell_in_flight <= 2'd0;
    end else begin
      if (link_start) begin
        cell_read_pair <= 3'd0;
        cell_read_address <= 8'd0;
      end else if (!cell_read_pair[2] && cell_read_done) begin
        cell_read_pair <= cell_read_pair + 3'd1;
        cell_read_address <= 8'd0;
      end else if (cell_granted) begin
        cell_read_address <= cell_read_address + 8'd1;
      end
      if (cell_granted && !cell_returned) begin
        cell_in_flight <= cell_in_flight + 2'd1;
      end else if (!cell_granted && cell_returned) begin
        cell_in_flight <= cell_in_flight - 2'd1;
      end
    end
  end

  kca_readout_queue #(
    .WIDTH (48),
    .DEPTH (CELL_DEPTH)
  ) u_cell_queue (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (link_start),
    .push       (cell_returned),
    .data       (cell_return_data),
    .pop        (cell_pop),
    .head_valid (cell_head_valid),
    .head       (cell_head),
    .level      (cell_level)
  );

  // ==========================================================================
  // Neighbour bank reads
  // ==========================================================================

  // A read issued in cycle t drives nb_rd_en in t+1 and returns in t+3.
  logic [2:0]  neighbour_read_pair;
  logic [7:0]  neighbour_read_address;
  logic [1:0]  neighbour_in_flight;
  logic [7:0]  neighbour_read_count;
  logic        neighbour_read_done;
  logic        neighbour_ready;
  logic        neighbour_issue;
  logic [2:0]  neighbour_level;
  logic [3:0]  neighbour_occupancy;
  logic        neighbour_wait_valid;
  logic [1:0]  neighbour_wait_bank;
  logic        neighbour_return_valid;
  logic [1:0]  neighbour_return_bank;
  logic [31:0] neighbour_return_data;
  logic        neighbour_pop;
  logic        neighbour_head_valid;
  logic [31:0] neighbour_head;
  logic [7:0]  neighbour_address_q;

  assign neighbour_read_count = cell_count[neighbour_read_pair[1:0]];
  assign neighbour_read_done = (neighbour_read_address == neighbour_read_count);
  assign neighbour_ready = ((neighbour_read_pair[1:0] == 2'd1) && link_seen[0])
                        || ((neighbour_read_pair[1:0] == 2'd2) && link_seen[1])
                        || ((neighbour_read_pair[1:0] == 2'd3) && link_seen[2]);
  assign neighbour_occupancy = {1'b0, neighbour_level} + {2'b00, neighbour_in_flight};
  assign neighbour_issue = slice_active && !neighbour_read_pair[2] && !neighbour_read_done
                        && neighbour_ready && (neighbour_occupancy < 4'(NEIGHBOUR_DEPTH));

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      neighbour_read_pair <= 3'd4;
      neighbour_read_address <= 8'd0;
      neighbour_in_flight <= 2'd0;
      nb_rd_en <= 3'd0;
      neighbour_address_q <= 8'd0;
      neighbour_wait_valid <= 1'b0;
      neighbour_wait_bank <= 2'd0;
      neighbour_return_valid <= 1'b0;
      neighbour_return_bank <= 2'd0;
    end else begin
      if (link_start) begin
        neighbour_read_pair <= 3'd1;
        neighbour_read_address <= 8'd0;
      end else if (!neighbour_read_pair[2] && neighbour_read_done) begin
        neighbour_read_pair <= neighbour_read_pair + 3'd1;
        neighbour_read_address <= 8'd0;
      end else if (neighbour_issue) begin
        neighbour_read_address <= neighbour_read_address + 8'd1;
      end
      for (int j = 0; j < 3; j++) begin
        nb_rd_en[j] <= neighbour_issue && (neighbour_read_pair[1:0] == 2'(j + 1));
      end
      if (neighbour_issue) begin
        neighbour_address_q <= neighbour_read_address;
      end
      neighbour_wait_valid <= |nb_rd_en;
      neighbour_wait_bank <= nb_rd_en[2] ? 2'd2 : (nb_rd_en[1] ? 2'd1 : 2'd0);
      neighbour_return_valid <= neighbour_wait_valid;
      neighbour_return_bank <= neighbour_wait_bank;
      if (neighbour_issue && !neighbour_return_valid) begin
        neighbour_in_flight <= neighbour_in_flight + 2'd1;
      end else if (!neighbour_issue && neighbour_return_valid) begin
        neighbour_in_flight <= neighbour_in_flight - 2'd1;
      end
    end
  end

  assign nb_rd_addr = {3{neighbour_address_q}};
  assign neighbour_return_data = nb_rd_data[neighbour_return_bank];

  kca_readout_queue #(
    .WIDTH (32),
    .DEPTH (NEIGHBOUR_DEPTH)
  ) u_neighbour_queue (
    .clk        (clk),
    .unit_clk   (gated_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (link_start),
    .push       (neighbour_return_valid),
    .data       (neighbour_return_data),
    .pop        (neighbour_pop),
    .head_valid (neighbour_head_valid),
    .head       (neighbour_head),
    .level      (neighbour_level)
  );

  // ==========================================================================
  // Records and evolution
  // ==========================================================================

  logic [2:0] output_pair;
  logic [7:0] output_address;
  logic [7:0] output_count;
  logic       output_ready;
  logic       sending_records;
  logic       pair_empty;
  logic       last_of_pair;
  logic       emit;
  logic       trailer_load;
  logic       trailer_accept;
  logic       reset_load;
  logic       reset_accept;
  logic       load;
  logic       boundary_hold;
  logic [1:0] state;
  logic [1:0] record_state;

  assign output_count = cell_count[output_pair[1:0]];
  assign output_ready = !readout_tvalid || readout_tready;
  assign sending_records = slice_active && !output_pair[2];
  assign pair_empty = (output_address == output_count);
  assign last_of_pair = (output_address + 8'd1 == output_count);
  assign emit = sending_records && reset_sent && !pair_empty && !boundary_hold && cell_head_valid
             && ((output_pair == 3'd0) || neighbour_head_valid) && output_ready;
  assign trailer_load = slice_active && reset_sent && (output_pair == TRAILER_NEXT)
                     && (link_seen == 3'b111) && output_ready;
  assign trailer_accept = (output_pair == TRAILER_SENT) && readout_tvalid && readout_tready;
  assign reset_load = !reset_sent && !readout_tvalid;
  assign reset_accept = !reset_sent && readout_tvalid && readout_tready;
  assign load = emit || trailer_load || reset_load;
  assign cell_pop = emit;
  assign neighbour_pop = emit && (output_pair != 3'd0);

  kca_evolution u_evolution (
    .clk            (clk),
    .unit_clk       (gated_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pair           (output_pair[1:0]),
    .neighbour_word (neighbour_head),
    .write_enable   (emit && ((output_pair == 3'd1) || (output_pair == 3'd2))),
    .write_last     (last_of_pair),
    .write_address  (output_address),
    .state          (state)
  );

  assign record_state = (output_pair == 3'd0) ? 2'd0 : state;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_pair <= IDLE;
      output_address <= 8'd0;
      readout_tvalid <= 1'b0;
      reset_sent <= 1'b0;
      slice_active <= 1'b0;
      slice_done_q <= 1'b0;
      boundary_hold <= 1'b0;
    end else begin
      // The last state of pair 1 or 2 is stored one cycle late, so the first
      // record of the next pair waits for it.
      boundary_hold <= emit && last_of_pair && ((output_pair == 3'd1) || (output_pair == 3'd2));
      if (link_start) begin
        output_pair <= 3'd0;
        output_address <= 8'd0;
      end else if (sending_records && (pair_empty || (emit && last_of_pair))) begin
        output_pair <= output_pair + 3'd1;
        output_address <= 8'd0;
      end else if (emit) begin
        output_address <= output_address + 8'd1;
      end else if (trailer_load) begin
        output_pair <= TRAILER_SENT;
      end else if (trailer_accept) begin
        output_pair <= IDLE;
      end
      if (load) begin
        readout_tvalid <= 1'b1;
      end else if (readout_tready) begin
        readout_tvalid <= 1'b0;
      end
      if (reset_accept) begin
        reset_sent <= 1'b1;
      end
      if (link_start) begin
        slice_active <= 1'b1;
      end else if (trailer_accept) begin
        slice_active <= 1'b0;
      end
      slice_done_q <= trailer_accept;
    end
  end

  // Output beat, on its own clock gate
  logic beat_clk;

  kca_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readout_tdata <= 64'd0;
      readout_tlast <= 1'b0;
    end else if (reset_load) begin
      readout_tdata <= {1'b1, 63'd0};
      readout_tlast <= 1'b1;
    end else if (trailer_load) begin
      readout_tdata <= {1'b0, 9'd0, trailer_flags, cell_count[3], cell_count[2], cell_count[1],
                        cell_count[0], slice_number};
      readout_tlast <= 1'b1;
    end else begin
      readout_tdata <= {slice_number[3:0], output_address, output_pair[1:0], record_state, cell_head};
      readout_tlast <= 1'b0;
    end
  end

  assign slice_done = slice_done_q;
  assign reset_trailer_done = reset_sent;

endmodule
