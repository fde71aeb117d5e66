// Pending activations: one per lane a cycle in, merged by word, one word a cycle out.
module txq_sched_pending #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        reset,

  // LANE BUFFER HEADS
  input  logic [3:0]  head_valid,
  input  logic [9:0]  head_queue [4],
  output logic [3:0]  pop,

  // ISSUE
  input  logic        issue_ready,
  output logic        issue_valid,
  output logic [5:0]  issue_word,
  output logic [63:0] issue_bits
);

  // ENTRIES is a multiple of four and a power of two
  localparam int SETS = ENTRIES / 4;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [5:0]         word [ENTRIES];
  logic [63:0]        bits [ENTRIES];

  // LANE WORDS AND BITS
  logic [5:0]  head_word [4];
  logic [63:0] head_bit [4];

  for (genvar b = 0; b < 4; b++) begin : g_head
    assign head_word[b] = head_queue[b][9:4];
    assign head_bit[b] = 64'd1 << {head_queue[b][3:0], 2'(b)};
  end

  // MERGE INTO A HELD WORD
  logic [ENTRIES-1:0] match [4];
  logic [3:0]         hit;

  for (genvar b = 0; b < 4; b++) begin : g_match
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign match[b][e] = valid[e] & (word[e] == head_word[b]);
    end
    assign hit[b] = |match[b];
  end

  // ALLOCATION
  // Lane b allocates only entries b, b+4, and so on, so that four lanes allocate in one cycle
  // without a chain of priority encoders. A lane whose word a lower lane also brings this
  // cycle joins that lane's new entry, so every word is held at most once.
  logic [3:0]         leader [4];
  logic [ENTRIES-1:0] free_entry [4];
  logic [3:0]         has_free;
  logic [3:0]         allocate;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leader[b] = 4'd0;
      for (int a = 3; a >= 0; a--) begin
        if (a <= b && head_valid[a] && head_word[a] == head_word[b]) begin
          leader[b] = 4'd0;
          leader[b][a] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      free_entry[b] = '0;
      for (int s = SETS - 1; s >= 0; s--) begin
        if (!valid[4*s + b]) begin
          free_entry[b] = '0;
          free_entry[b][4*s + b] = 1'b1;
        end
      end
      has_free[b] = |free_entry[b];
    end
  end

  logic [ENTRIES-1:0] target [4];
  logic [ENTRIES-1:0] leader_entry [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leader_entry[b] = '0;
      for (int a = 0; a < 4; a++) begin
        leader_entry[b] = leader_entry[b] | (leader[b][a] ? free_entry[a] : '0);
      end
      target[b] = hit[b] ? match[b] : leader_entry[b];
      pop[b] = head_valid[b] & (|target[b]);
      allocate[b] = head_valid[b] & ~hit[b] & leader[b][b] & has_free[b];
    end
  end

  // ENTRY UPDATE
  logic [63:0]        next_bits [ENTRIES];
  logic [3:0]         target_hits [ENTRIES];
  logic [ENTRIES-1:0] taken;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_bits[e] = valid[e] ? bits[e] : 64'd0;
      for (int b = 0; b < 4; b++) begin
        target_hits[e][b] = pop[b] & target[b][e];
        next_bits[e] = next_bits[e] | (target_hits[e][b] ? head_bit[b] : 64'd0);
      end
    end
  end

  // ISSUE, round robin over the held words
  logic [INDEX_BITS-1:0] pointer;
  logic [ENTRIES-1:0]    rotated;
  logic [ENTRIES-1:0]    first_rotated;
  logic [ENTRIES-1:0]    issue_select;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rotate
    assign rotated[e] = valid[INDEX_BITS'(e + pointer)];
    assign issue_select[e] = first_rotated[INDEX_BITS'(e - pointer)];
  end

  txq_sched_first #(.WIDTH(ENTRIES), .INDEX_BITS(INDEX_BITS)) u_issue (
    .bits  (rotated),
    .found (issue_valid),
    .index (),
    .first (first_rotated),
    .above ()
  );

  assign taken = issue_ready ? issue_select : '0;

  // Bits merged in the cycle of the issue leave with it
  always_comb begin
    issue_word = 6'd0;
    issue_bits = 64'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_word = issue_word | (issue_select[e] ? word[e] : 6'd0);
      issue_bits = issue_bits | (issue_select[e] ? next_bits[e] : 64'd0);
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      pointer <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] <= (valid[e] & ~taken[e]) | allocate[e % 4] & free_entry[e % 4][e];
      end
      if (issue_valid & issue_ready) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (issue_select[e]) begin
            pointer <= INDEX_BITS'(e + 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e % 4] & free_entry[e % 4][e]) begin
        word[e] <= head_word[e % 4];
      end
      if (|target_hits[e]) begin
        bits[e] <= next_bits[e];
      end
    end
  end

endmodule
