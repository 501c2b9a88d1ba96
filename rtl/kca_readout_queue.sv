// ===========================================================================
// kca_readout_queue.sv -- read data queue with registered head
// ===========================================================================

module kca_readout_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             unit_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       level
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    need_head;
  logic                    load_entry;
  logic                    bypass;
  logic                    write_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign need_head = !head_valid || pop;
  assign load_entry = need_head && (level != 3'd0);
  assign bypass = need_head && (level == 3'd0) && push;
  assign write_entry = push && !bypass;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Control
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      level <= 3'd0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (clear) begin
      head_valid <= 1'b0;
      level <= 3'd0;
      write_pointer <= '0;
      read_pointer <= '0;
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
        level <= level + 3'd1;
      end else if (!write_entry && load_entry) begin
        level <= level - 3'd1;
      end
    end
  end

  // Entries
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    kca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= data;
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
    if (level == 3'd0) begin
      head <= data;
    end else begin
      head <= entry[read_pointer];
    end
  end

endmodule
