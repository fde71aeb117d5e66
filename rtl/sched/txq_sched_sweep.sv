// Deferred bitmap and the refill sweep that moves it back to the active bitmap.
module txq_sched_sweep (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        tick,

  // DEFER OUTCOMES
  input  logic        defer_valid,
  input  logic [5:0]  defer_word,
  input  logic [63:0] defer_bits,

  // APPLY TO A
  output logic        apply_valid,
  output logic [5:0]  apply_word,
  output logic [63:0] apply_bits
);

  logic [63:0] summary;
  logic        active;
  logic [6:0]  pointer;
  logic        read_valid;
  logic [5:0]  read_word;
  logic        data_valid;
  logic [5:0]  data_word;
  logic [63:0] read_data;

  // FIND THE NEXT DEFERRED WORD
  logic [63:0] from_pointer;
  logic [63:0] candidates;
  logic        found;
  logic [5:0]  found_word;

  for (genvar i = 0; i < 64; i++) begin : g_candidate
    assign from_pointer[i] = i >= pointer;
    // The word being read is excluded, since its summary bit clears only at the end of the cycle
    assign candidates[i] = summary[i] & from_pointer[i] & active & ~(read_valid & (read_word == i));
  end

  txq_sched_first #(.WIDTH(64), .INDEX_BITS(6)) u_find (
    .bits  (candidates),
    .found (found),
    .index (found_word),
    .first (),
    .above ()
  );

  // D REGISTER FILE
  // The summary bit of a word clears in the cycle of its read. A DEFER from that cycle
  // on finds it clear and writes the whole word, so the queue stays in D for the next tick.
  logic        defer_whole;
  logic [63:0] defer_mask;

  assign defer_whole = ~summary[defer_word] | (read_valid & (read_word == defer_word));
  assign defer_mask = defer_whole ? 64'hFFFF_FFFF_FFFF_FFFF : defer_bits;

  txq_rf_64x64 u_deferred (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (defer_valid),
    .write_address (defer_word),
    .write_data    (defer_bits),
    .write_mask    (defer_mask)
  );

  // SUMMARY
  logic [63:0] summary_set;
  logic [63:0] summary_clear;

  for (genvar i = 0; i < 64; i++) begin : g_summary
    assign summary_set[i] = defer_valid & (defer_word == i);
    assign summary_clear[i] = read_valid & (read_word == i);
  end

  // PIPELINE: find, read, data, apply
  always_ff @(posedge clk) begin
    if (reset) begin
      summary <= 64'd0;
      active <= 1'b0;
      pointer <= 7'd0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      summary <= (summary & ~summary_clear) | summary_set;

      if (tick) begin
        active <= 1'b1;
        pointer <= 7'd0;
      end else if (active) begin
        active <= found;
        pointer <= {1'b0, found_word} + 7'd1;
      end

      read_valid <= found;
      read_word <= found_word;
      data_valid <= read_valid;
      data_word <= read_word;
      apply_valid <= data_valid;
      apply_word <= data_word;
      apply_bits <= read_data;
    end
  end

endmodule
