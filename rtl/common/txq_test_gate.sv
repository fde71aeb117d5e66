// Test-mode gate: passes its input only in test mode. The cell is kept through synthesis, so that
// in functional mode the input reaches no logic behind it.
module txq_test_gate (
  input  logic test_mode,
  input  logic data_in,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_keep (
    .A (data_in),
    .B (test_mode),
    .Y (data_out)
  );

endmodule
