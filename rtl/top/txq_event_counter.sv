// Saturating 32-bit event counter, cleared by a write.
module txq_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           value
);

  logic [STEP_WIDTH:0]    low_sum;
  logic [31-STEP_WIDTH:0] high_plus;
  logic [31-STEP_WIDTH:0] high_next;
  logic                   overflow;

  // The high part is incremented from the register alone and only selected by the carry of the low part, so the events reach the register through a few gates.
  assign low_sum = {1'b0, value[STEP_WIDTH-1:0]} + {1'b0, step};
  assign high_plus = value[31:STEP_WIDTH] + 1'b1;
  assign high_next = low_sum[STEP_WIDTH] ? high_plus : value[31:STEP_WIDTH];
  assign overflow = low_sum[STEP_WIDTH] & (&value[31:STEP_WIDTH]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (overflow) begin
      value <= '1;
    end else begin
      value <= {high_next, low_sum[STEP_WIDTH-1:0]};
    end
  end

endmodule
