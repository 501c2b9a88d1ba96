// ===========================================================================
// kca_control_counter.sv -- 16-bit saturating event counter
// ===========================================================================

module kca_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {14'd0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
