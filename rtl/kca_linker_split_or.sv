// ===========================================================================
// kca_linker_split_or.sv -- kept link OR for the split term
// ===========================================================================

module kca_linker_split_or (
  input  logic equal_link,
  input  logic split_in,
  output logic link
);

  // A kit cell keeps the gate and its tied input through synthesis, so the
  // B stepping only moves the tie of split_in to the split term.
  (* keep *)
  sg13g2_or2_1 u_cell (
    .A (equal_link),
    .B (split_in),
    .X (link)
  );

endmodule
