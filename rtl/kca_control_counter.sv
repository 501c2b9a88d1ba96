// ===========================================================================
// kca_control_counter.sv -- 16-bit saturating event counter
// ===========================================================================

module kca_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [8:0] low_sum;
  logic [7:0] high_next;
  logic       high_full;
  logic       carry;

  // Carry select: the high byte is incremented beside the low byte add
  assign low_sum   = {1'b0, count[7:0]} + {6'd0, increment};
  assign high_next = count[15:8] + 8'd1;
  assign high_full = &count[15:8];
  assign carry     = low_sum[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (carry && high_full) begin
      count <= 16'hFFFF;
    end else if (carry) begin
      count <= {high_next, low_sum[7:0]};
    end else begin
      count[7:0] <= low_sum[7:0];
    end
  end

endmodule
