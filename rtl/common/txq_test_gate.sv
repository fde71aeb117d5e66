// Test-mode gate: passes its input only in test mode. Its output is kept through synthesis, so
// that in functional mode the input reaches no logic behind it.
module txq_test_gate (
  input  logic test_mode,
  input  logic data_in,
  (* keep *) output logic data_out
);

  assign data_out = data_in & test_mode;

endmodule
