// Reset synchronizer with asynchronous assertion and synchronous release.
module txq_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic pin_released;
  logic combined_n;
  logic reset_register_n;

  txq_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (pin_released)
  );

  // The pin clears the reset register at the next edge without waiting for the synchronizer, and test mode releases it with the pin.
  assign combined_n = reset_pin_n & (pin_released | test_mode);

  // Reset register, the root of the reset tree
  always_ff @(posedge clk) begin
    reset_register_n <= combined_n;
  end

  assign reset_n = reset_register_n;

endmodule
