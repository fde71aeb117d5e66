// Clock gate cell taken as always open, for the inductive mutant proofs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Every miter asserts that each gated register holds its value whenever its enable is low, so an
  // open gate gives the same values as the cell and keeps one clock in the proof.
  assign GCLK = CLK;

endmodule
