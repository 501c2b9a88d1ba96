// ===========================================================================
// kca_linker_stream.sv -- cell bank read stream with prefetch queue
// ===========================================================================

module kca_linker_stream #(
  parameter int WIDTH = 32,
  parameter bit STAGE = 1'b0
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
  output logic             head_load,
  output logic [WIDTH-1:0] head_next,
  output logic             quiet
);

  // Three entries plus the head register cover the two cycles of read
  // latency, so one cell per cycle streams without a gap.
  localparam int DEPTH = 3;

  // The unit starts one cycle after start, from a flop of its own, so the
  // start fan-out is split between the two streams and the consumer. start
  // is a single-cycle pulse, and the feedback keeps synthesis from merging
  // this flop with the one of the other stream.
  logic restart;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= start && !restart;
    end
  end

  logic [7:0] next_addr;
  logic       more;
  logic       more_after;
  logic       req_q;
  logic [1:0] in_flight;
  logic [1:0] level;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       granted;
  logic       head_present;
  logic       take;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The request and address leave from flops, because the grant comes back
  // through the shared bank port in the same cycle. The decision for the
  // next cycle is prepared for both grant outcomes and both take outcomes,
  // and the late grant and take only pick one.
  logic [2:0] held;
  logic       room_idle;
  logic       room_granted;
  logic       room_taken;
  logic       room;
  logic       req_next;

  assign held = {2'b00, head_present} + {1'b0, level} + {1'b0, in_flight};
  assign room_idle = (held <= 3'(DEPTH));
  assign room_granted = (held <= 3'(DEPTH - 1));
  assign room_taken = (held <= 3'(DEPTH + 1));

  assign granted = req_q && gnt;

  always_comb begin
    case ({granted, take})
      2'b00:   room = room_idle;
      2'b01:   room = room_taken;
      2'b10:   room = room_granted;
      default: room = room_idle;
    endcase
  end

  assign req_next = (req_q && !gnt) || (active && (granted ? more_after : more) && room);

  assign req = req_q;
  assign addr = next_addr;
  assign quiet = !req_q && (in_flight == 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      in_flight <= 2'd0;
    end else if (restart) begin
      req_q <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      req_q <= req_next;
      if (granted && !rvalid) begin
        in_flight <= in_flight + 2'd1;
      end else if (!granted && rvalid) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // Address on its own gate
  // An enable in the logic of the increment was merged into its carry
  // chain, which put the grant at the start of an eight-stage ripple. The
  // flags more (address below count) and more_after (address + 1 below
  // count) move with the address.
  logic address_clk;

  kca_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (granted || restart),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= 8'd0;
      more <= 1'b0;
      more_after <= 1'b0;
    end else if (restart) begin
      next_addr <= 8'd0;
      more <= (count != 8'd0);
      more_after <= (count != 8'd1);
    end else begin
      next_addr <= next_addr + 8'd1;
      more <= more_after;
      more_after <= ((next_addr + 8'd2) != count);
    end
  end

  // ==========================================================================
  // Queue and head register
  // ==========================================================================

  logic need_head;
  logic load_entry;
  logic bypass;
  logic write_entry;
  logic fill_head;

  assign need_head = !head_present || take;
  assign load_entry = need_head && (level != 2'd0);
  assign bypass = need_head && (level == 2'd0) && rvalid;
  assign write_entry = rvalid && !bypass;
  assign fill_head = load_entry || bypass;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    next_pointer = (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      level <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else if (restart) begin
      head_present <= 1'b0;
      level <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (need_head) begin
        head_present <= fill_head;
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

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= rdata;
      end
    end

    assign entry[i] = data_q;
  end

  logic             head_clk;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] head_in;

  assign head_in = (level == 2'd0) ? rdata : entry[read_pointer];

  kca_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (fill_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= head_in;
    end
  end

  // ==========================================================================
  // Consumer side
  // ==========================================================================

  if (!STAGE) begin : g_direct
    logic valid_copy;

    assign take = pop;
    assign head = head_q;
    assign head_next = head_in;

    // Copy of the head flag for the consumer
    // The consumer's loop reads head_valid and head_load and returns pop in
    // the same cycle, and this unit sits next to its bank, far from the
    // loop. The copy is placed with the loop, so the loop only crosses once,
    // with pop. Its own feedback keeps synthesis from merging it with
    // head_present.
    assign head_load = (!valid_copy || pop) && ((level != 2'd0) || rvalid);
    assign head_valid = valid_copy;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else if (restart) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= (valid_copy && !pop) || (level != 2'd0) || rvalid;
      end
    end
  end else begin : g_stage
    // Output stage of two entries
    // The stage is placed with the consumer and takes the head register
    // over a registered handshake, so pop stays on the consumer's side of
    // the unit. take_q asks for the head in the next cycle and is set only
    // when the stage will have room for it then, with or without a pop.
    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;
    logic             first_valid;
    logic             second_valid;
    logic             take_q;
    logic             arrive;
    logic [1:0]       stage_count;
    logic [1:0]       stage_after;
    logic             first_load;
    logic             second_load;
    logic             first_clk;
    logic             second_clk;

    assign take = take_q && head_present;
    assign arrive = take;
    assign stage_count = {1'b0, first_valid} + {1'b0, second_valid};
    assign stage_after = stage_count + {1'b0, arrive} - {1'b0, pop};

    // The first entry takes the second one after a pop, and the head
    // register when the second one is empty.
    assign first_load = (pop && (second_valid || arrive)) || (!first_valid && arrive);
    assign second_load = arrive && first_valid && (second_valid == pop);

    assign head = first_q;
    assign head_valid = first_valid;
    assign head_load = first_load;
    assign head_next = second_valid ? second_q : head_q;

    kca_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_load),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    kca_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= '0;
      end else begin
        first_q <= head_next;
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_q <= '0;
      end else begin
        second_q <= head_q;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        take_q <= 1'b0;
      end else if (restart) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        take_q <= 1'b0;
      end else begin
        first_valid <= (stage_after != 2'd0);
        second_valid <= (stage_after == 2'd2);
        take_q <= (stage_after <= 2'd1);
      end
    end
  end

endmodule
