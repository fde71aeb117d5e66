// First set bit of a vector, with the positions above it.
module txq_sched_first #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      first,
  output logic [WIDTH-1:0]      above
);

  localparam int LEVELS = $clog2(WIDTH);

  // PREFIX OR
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = bits;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  // FIRST AND ABOVE
  assign found = prefix[LEVELS][WIDTH-1];
  assign above = {prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign first = bits & ~above;

  // INDEX
  for (genvar k = 0; k < INDEX_BITS; k++) begin : g_index
    logic [WIDTH-1:0] select;
    for (genvar i = 0; i < WIDTH; i++) begin : g_select
      assign select[i] = ((i >> k) & 1) == 1;
    end
    assign index[k] = |(first & select);
  end

endmodule
