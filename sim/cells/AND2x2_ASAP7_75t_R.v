// Behavioural model of the kit's two-input AND for RTL simulation.
module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
