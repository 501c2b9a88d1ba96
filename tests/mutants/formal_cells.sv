// ===========================================================================
// formal_cells.sv -- functional models of the kit cells in the RTL
// ===========================================================================

// Latch-based gate, so that formalff -declockgate turns each gated clock
// into a clock enable of GATE or SCE on the root clock.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_or2_1 (
  output wire X,
  input  wire A,
  input  wire B
);

  assign X = A | B;

endmodule
