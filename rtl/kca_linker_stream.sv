// ===========================================================================
// kca_linker_stream.sv -- cell bank read stream with prefetch queue
// ===========================================================================

module kca_linker_stream #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             unit_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [7:0]       count,
  input  logic             active,
  output logic             req,
  output logic [7:0]       addr,
  input  logic             gnt,
  input  logic             rvalid,
  input  logic [WIDTH-1:0] rdata,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             quiet
);

  // Three entries plus the head register cover the two cycles of read
  // latency, so one cell per cycle streams without a gap.
  localparam int DEPTH = 3;

  logic [7:0] next_addr;
  logic       req_hold;
  logic [1:0] in_flight;
  logic [1:0] level;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       want;
  logic       granted;
  logic [2:0] occupancy;

  // Requests
  assign occupancy = {1'b0, level} + {1'b0, in_flight};
  assign want = active && (next_addr != count) && (occupancy < 3'(DEPTH));
  assign req = want || req_hold;
  assign addr = next_addr;
  assign granted = req && gnt;
  assign quiet = !req && (in_flight == 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= 8'd0;
      req_hold <= 1'b0;
      in_flight <= 2'd0;
    end else if (start) begin
      next_addr <= 8'd0;
      req_hold <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      req_hold <= req && !gnt;
      if (granted) begin
        next_addr <= next_addr + 8'd1;
      end
      if (granted && !rvalid) begin
        in_flight <= in_flight + 2'd1;
      end else if (!granted && rvalid) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // Head and queue control
  logic need_head;
  logic load_entry;
  logic bypass;
  logic write_entry;

  assign need_head = !head_valid || pop;
  assign load_entry = need_head && (level != 2'd0);
  assign bypass = need_head && (level == 2'd0) && rvalid;
  assign write_entry = rvalid && !bypass;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    next_pointer = (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      level <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else if (start) begin
      head_valid <= 1'b0;
      level <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (need_head) begin
        head_valid <= load_entry || bypass;
      end
      if (write_entry) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (load_entry) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (write_entry && !load_entry) begin
        level <= level + 2'd1;
      end else if (!write_entry && load_entry) begin
        level <= level - 2'd1;
      end
    end
  end

  // Entries, each on its own clock gate
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    kca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry && (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rdata;
    end

    assign entry[i] = data_q;
  end

  // Head register
  logic head_clk;

  kca_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_entry || bypass),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (level == 2'd0) begin
      head <= rdata;
    end else begin
      head <= entry[read_pointer];
    end
  end

endmodule
