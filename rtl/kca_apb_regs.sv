// ===========================================================================
// kca_apb_regs.sv -- APB register file and cut set sender
// ===========================================================================

module kca_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        core_rst_pclk_pin_n,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request channel
  output logic        request,
  output logic [1:0]  request_kind,
  output logic [3:0]  request_index,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response
);

  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_CUT    = 2'd1;
  localparam logic [1:0] KIND_CLEAR  = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  localparam logic [31:0] ID_VALUE       = 32'h4B43_0A01;
  localparam logic [31:0] PHI_DEFAULT    = 32'h0040_FFC0;
  localparam logic [31:0] Z_DEFAULT      = 32'h0200_FE00;
  localparam logic [9:0]  SLOPE_DEFAULT  = 10'd8;
  localparam logic [9:0]  CURV_DEFAULT   = 10'd8;
  localparam logic [3:0]  COMMIT_STEP    = 4'd11;

  localparam logic [1:0] CHANNEL_IDLE    = 2'd0;
  localparam logic [1:0] CHANNEL_REQUEST = 2'd1;
  localparam logic [1:0] CHANNEL_RELEASE = 2'd2;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  logic [9:0] word_address;
  logic       select_id;
  logic       select_control;
  logic       select_state;
  logic       select_cut;
  logic       select_status;
  logic       select_counter;
  logic [3:0] cut_index;
  logic [3:0] core_index;

  assign word_address   = paddr[11:2];
  assign select_id      = (word_address == 10'h000);
  assign select_control = (word_address == 10'h001);
  assign select_state   = (word_address == 10'h002);
  assign select_cut     = (word_address >= 10'h004) && (word_address <= 10'h00E);
  assign select_status  = (word_address == 10'h010);
  assign select_counter = (word_address >= 10'h011) && (word_address <= 10'h014);
  assign cut_index      = word_address[3:0] - 4'd4;
  assign core_index     = {1'b0, word_address[2:0]};

  // -------------------------------------------------------------------------
  // Cut registers
  // -------------------------------------------------------------------------

  logic              pready_q;
  logic              pslverr_q;
  logic [31:0]       prdata_q;
  logic              register_write;
  logic              register_clk;
  logic              hold;
  logic [7:0][31:0]  window_word;
  logic [2:0][9:0]   slope_word;
  logic [2:0][9:0]   curv_word;
  logic [10:0][31:0] cut_word;

  assign register_write = psel && penable && pready_q && !pslverr_q && pwrite && (select_control || select_cut);

  kca_clock_gate u_register_gate (
    .clk       (pclk),
    .enable    (register_write),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      hold <= 1'b0;
      for (int pair = 0; pair < 4; pair++) begin
        window_word[pair]     <= PHI_DEFAULT;
        window_word[pair + 4] <= Z_DEFAULT;
      end
      for (int junction = 0; junction < 3; junction++) begin
        slope_word[junction] <= SLOPE_DEFAULT;
        curv_word[junction]  <= CURV_DEFAULT;
      end
    end else if (register_write) begin
      if (select_control) begin
        hold <= pwdata[0];
      end
      for (int window = 0; window < 8; window++) begin
        if (select_cut && (cut_index == 4'(window))) begin
          window_word[window] <= pwdata;
        end
      end
      for (int junction = 0; junction < 3; junction++) begin
        if (select_cut && (cut_index == 4'(junction + 8))) begin
          slope_word[junction] <= pwdata[9:0];
          curv_word[junction]  <= pwdata[25:16];
        end
      end
    end
  end

  // Cut words in register order
  always_comb begin
    for (int window = 0; window < 8; window++) begin
      cut_word[window] = window_word[window];
    end
    for (int junction = 0; junction < 3; junction++) begin
      cut_word[junction + 8] = {6'd0, curv_word[junction], 6'd0, slope_word[junction]};
    end
  end

  // -------------------------------------------------------------------------
  // Cut set sender
  // -------------------------------------------------------------------------

  logic       cut_update;
  logic       pending;
  logic       committed;
  logic       sender_active;
  logic       sender_busy;
  logic [3:0] sender_step;
  logic       sender_want;
  logic       sender_issue;
  logic       sender_done;
  logic       pass_start;
  logic [1:0] channel_state;

  assign cut_update  = register_write && select_cut;
  assign sender_want = sender_active && !sender_busy && ((sender_step != COMMIT_STEP) || (!pending && !hold));

  // Restart after a write in mid pass
  assign pass_start  = pending && core_rst_pclk_n && (!sender_active || ((sender_step == COMMIT_STEP) && !sender_busy));

  // Pass state
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b1;
    end else if (!core_rst_pclk_n) begin
      pending <= 1'b1;
    end else if (cut_update) begin
      pending <= 1'b1;
    end else if (pass_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      sender_active <= 1'b0;
      sender_busy   <= 1'b0;
      sender_step   <= 4'd0;
    end else if (!core_rst_pclk_n) begin
      sender_active <= 1'b0;
      sender_busy   <= 1'b0;
      sender_step   <= 4'd0;
    end else if (pass_start) begin
      sender_active <= 1'b1;
      sender_busy   <= 1'b0;
      sender_step   <= 4'd0;
    end else if (sender_issue) begin
      sender_busy   <= 1'b1;
    end else if (sender_done) begin
      sender_busy   <= 1'b0;
      sender_active <= (sender_step != COMMIT_STEP);
      sender_step   <= (sender_step == COMMIT_STEP) ? 4'd0 : sender_step + 4'd1;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      committed <= 1'b0;
    end else if (!core_rst_pclk_n) begin
      committed <= 1'b0;
    end else if (cut_update) begin
      committed <= 1'b0;
    end else if (sender_done && (sender_step == COMMIT_STEP) && !pending) begin
      committed <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Request channel
  // -------------------------------------------------------------------------

  logic       acknowledge_sync;
  logic       channel_for_bus;
  logic       channel_free;
  logic       bus_waiting;
  logic       bus_issue;
  logic       bus_done;
  logic       handshake_rst_n;

  kca_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A new request waits for the acknowledge to read low, so that a stale
  // acknowledge from before a core reset is never taken as the answer.
  assign channel_free = (channel_state == CHANNEL_IDLE) && !acknowledge_sync && core_rst_pclk_n;

  // APB access first
  assign bus_issue    = channel_free && bus_waiting;
  assign sender_issue = channel_free && !bus_waiting && sender_want;

  assign bus_done     = (channel_state == CHANNEL_REQUEST) && acknowledge_sync && channel_for_bus && core_rst_pclk_n;
  assign sender_done  = (channel_state == CHANNEL_REQUEST) && acknowledge_sync && !channel_for_bus && core_rst_pclk_n;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      channel_state   <= CHANNEL_IDLE;
      channel_for_bus <= 1'b0;
    end else if (!core_rst_pclk_n) begin
      channel_state   <= CHANNEL_IDLE;
      channel_for_bus <= 1'b0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (bus_issue || sender_issue) begin
            channel_state   <= CHANNEL_REQUEST;
            channel_for_bus <= bus_issue;
          end
        end
        CHANNEL_REQUEST: begin
          if (acknowledge_sync) begin
            channel_state <= CHANNEL_RELEASE;
          end
        end
        CHANNEL_RELEASE: begin
          if (!acknowledge_sync) begin
            channel_state <= CHANNEL_IDLE;
          end
        end
        default: begin
          channel_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  // The request level also falls at once with a core reset, so the core
  // never acts on a request that was raised before its own reset.
  assign handshake_rst_n = apb_rst_n && core_rst_pclk_pin_n;

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (bus_issue || sender_issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The reset word is a status read with zero data, and a commit carries
  // zero data. A word caught by the core while presetn clears it can then
  // only become a read, a cut word or a clear of fewer bits.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_kind  <= KIND_READ;
      request_index <= 4'd0;
      request_data  <= 32'd0;
    end else if (bus_issue) begin
      request_kind  <= pwrite ? KIND_CLEAR : KIND_READ;
      request_index <= core_index;
      request_data  <= pwrite ? pwdata : 32'd0;
    end else if (sender_issue && (sender_step == COMMIT_STEP)) begin
      request_kind  <= KIND_COMMIT;
      request_index <= 4'd0;
      request_data  <= 32'd0;
    end else if (sender_issue) begin
      request_kind  <= KIND_CUT;
      request_index <= sender_step;
      request_data  <= cut_word[sender_step];
    end
  end

  // -------------------------------------------------------------------------
  // APB access
  // -------------------------------------------------------------------------

  logic        access_start;
  logic        access_core;
  logic        access_error;
  logic [31:0] local_data;

  assign access_start = psel && !pready_q && !bus_waiting;
  assign access_core  = select_status || (select_counter && !pwrite);
  assign access_error = !(select_id || select_control || select_state || select_cut || access_core) || (pwrite && (select_id || select_state));

  // Read data
  always_comb begin
    local_data = 32'd0;
    if (select_id) begin
      local_data = ID_VALUE;
    end
    if (select_control) begin
      local_data = {31'd0, hold};
    end
    if (select_state) begin
      local_data = {30'd0, committed, pending || sender_active};
    end
    if (select_cut) begin
      local_data = cut_word[cut_index];
    end
  end

  // Access outcome
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      prdata_q    <= 32'd0;
      bus_waiting <= 1'b0;
    end else if (access_start) begin
      if (access_error || (access_core && !core_rst_pclk_n)) begin
        pready_q    <= 1'b1;
        pslverr_q   <= 1'b1;
        prdata_q    <= 32'd0;
      end else if (access_core) begin
        bus_waiting <= 1'b1;
      end else begin
        pready_q    <= 1'b1;
        pslverr_q   <= 1'b0;
        prdata_q    <= pwrite ? 32'd0 : local_data;
      end
    end else if (bus_waiting && !core_rst_pclk_n) begin
      pready_q    <= 1'b1;
      pslverr_q   <= 1'b1;
      prdata_q    <= 32'd0;
      bus_waiting <= 1'b0;
    end else if (bus_done) begin
      pready_q    <= 1'b1;
      pslverr_q   <= 1'b0;
      prdata_q    <= pwrite ? 32'd0 : response;
      bus_waiting <= 1'b0;
    end else begin
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      prdata_q    <= 32'd0;
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

endmodule
