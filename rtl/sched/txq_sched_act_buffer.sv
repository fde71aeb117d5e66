// Activation buffer of one bank lane, one slot for each credit.
module txq_sched_act_buffer #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [9:0] push_queue,
  input  logic       pop,
  output logic       head_valid,
  output logic [9:0] head_queue
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0]              slots [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign head_valid = count != 0;
  assign head_queue = slots[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        slots[write_pointer] <= push_queue;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // CHECKS
  // A random start can show short pulses on reset, so the checks wait for a reset of at least 16 cycles
  logic [4:0] reset_cycles;

  initial reset_cycles = 5'd0;

  always @(posedge clk) begin
    if (reset === 1'b1 && reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else if (reset !== 1'b1 && reset_cycles != 5'd16) begin
      reset_cycles <= 5'd0;
    end
  end

  // The bank sends no activation without a credit
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 5'd16)
                   push |-> (count != (POINTER_BITS+1)'(DEPTH)) || pop);

endmodule
