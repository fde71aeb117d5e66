// Reset synchronizer: the pin is asserted and released through a two-flop synchronizer.
module txq_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic pin_synced;
  (* keep *) logic test_pin_n;
  logic selected_n;
  logic reset_register_n;

  txq_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (pin_synced)
  );

  // In functional mode the pin reaches only the synchronizer; test mode takes it to the reset register directly.
  txq_test_gate u_test_pin (
    .test_mode (test_mode),
    .data_in   (reset_pin_n),
    .data_out  (test_pin_n)
  );

  assign selected_n = test_pin_n | (~test_mode & pin_synced);

  // Reset register, the root of the reset tree
  always_ff @(posedge clk) begin
    reset_register_n <= selected_n;
  end

  assign reset_n = reset_register_n;

endmodule
