// Pool of resident words shared by the hosts, with lookup, allocation and exit.
module txq_sched_pool #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // UPDATES
  input  logic        outcome_valid,
  input  logic [5:0]  outcome_word,
  input  logic [63:0] outcome_clear,
  input  logic        activation_valid,
  input  logic [5:0]  activation_word,
  input  logic [63:0] activation_bits,
  input  logic        sweep_valid,
  input  logic [5:0]  sweep_word,
  input  logic [63:0] sweep_bits,
  output logic        outcome_hit,
  output logic        activation_hit,
  output logic        sweep_hit,

  // CHANGE OF SCAN WORD
  input  logic        lookup_enable,
  input  logic [5:0]  lookup_word,
  output logic        lookup_hit,
  output logic [63:0] hit_data,
  output logic [4:0]  hit_pending,
  output logic        hit_changed,
  output logic        free_any,
  input  logic        swap,
  input  logic        allocate,
  input  logic        load_valid,
  input  logic [5:0]  load_word,
  input  logic [63:0] load_data,
  input  logic [4:0]  load_pending,
  input  logic        load_changed,

  // EXIT
  input  logic        sweep_port,
  input  logic        activation_wait,    // an activation needs the A port
  output logic        exit_valid,
  output logic        exit_write,
  output logic        exit_zero,
  output logic [5:0]  exit_word,
  output logic [63:0] exit_data
);

  logic [ENTRIES-1:0] valid;
  logic [5:0]         word [ENTRIES];
  logic [63:0]        data [ENTRIES];
  logic [4:0]         pending [ENTRIES];
  logic [ENTRIES-1:0] changed;
  logic [ENTRIES-1:0] outcome_hits;
  logic [ENTRIES-1:0] activation_hits;
  logic [ENTRIES-1:0] sweep_hits;
  logic [63:0]        next_data [ENTRIES];
  logic [4:0]         next_pending [ENTRIES];
  logic [ENTRIES-1:0] next_changed;
  logic [ENTRIES-1:0] lookup_hits;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] exit_first;
  logic [ENTRIES-1:0] load;

  // LOOKUP AND ALLOCATION
  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    assign lookup_hits[e] = valid[e] & lookup_enable & (word[e] == lookup_word);
  end

  assign lookup_hit = |lookup_hits;

  txq_sched_first #(.WIDTH(ENTRIES), .INDEX_BITS($clog2(ENTRIES))) u_free (
    .bits  (~valid),
    .found (free_any),
    .index (),
    .first (free_first),
    .above ()
  );

  assign load = ({ENTRIES{swap}} & lookup_hits) | ({ENTRIES{allocate}} & free_first);

  // EXIT
  // A word leaves once its last outcome is in and nothing touches it in the cycle
  logic [ENTRIES-1:0] zero;
  logic [ENTRIES-1:0] needs_write;
  logic [ENTRIES-1:0] eligible;

  // A write-back gives the A port to an activation unless at most one entry is free
  logic crowded;
  logic write_allowed;

  assign crowded = ~|(~valid & ~free_first);
  assign write_allowed = ~sweep_port & (crowded | ~activation_wait);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_exit
    assign zero[e] = ~|data[e];
    assign needs_write[e] = ~zero[e] & changed[e];
    assign eligible[e] = valid[e] & (pending[e] == 5'd0) & ~activation_hits[e] & ~sweep_hits[e]
                       & ~lookup_hits[e] & ~(needs_write[e] & ~write_allowed);
  end

  txq_sched_first #(.WIDTH(ENTRIES), .INDEX_BITS($clog2(ENTRIES))) u_exit (
    .bits  (eligible),
    .found (exit_valid),
    .index (),
    .first (exit_first),
    .above ()
  );

  assign exit_write = |(exit_first & needs_write);
  assign exit_zero = |(exit_first & zero);

  always_comb begin
    exit_word = 6'd0;
    exit_data = 64'd0;
    hit_data = 64'd0;
    hit_pending = 5'd0;
    hit_changed = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      exit_word = exit_word | (exit_first[e] ? word[e] : 6'd0);
      exit_data = exit_data | (exit_first[e] ? data[e] : 64'd0);
      hit_data = hit_data | (lookup_hits[e] ? next_data[e] : 64'd0);
      hit_pending = hit_pending | (lookup_hits[e] ? next_pending[e] : 5'd0);
      hit_changed = hit_changed | (lookup_hits[e] & next_changed[e]);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    txq_sched_word u_word (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .outcome_valid    (outcome_valid),
      .outcome_word     (outcome_word),
      .outcome_clear    (outcome_clear),
      .activation_valid (activation_valid),
      .activation_word  (activation_word),
      .activation_bits  (activation_bits),
      .sweep_valid      (sweep_valid),
      .sweep_word       (sweep_word),
      .sweep_bits       (sweep_bits),
      .read_arrive      (1'b0),
      .read_bits        (64'd0),
      .decision         (1'b0),
      .decision_possible (1'b0),
      .load             (load[e]),
      .load_valid       (load_valid),
      .load_word        (load_word),
      .load_data        (load_data),
      .load_pending     (load_pending),
      .load_changed     (load_changed),
      .drop             (exit_first[e]),
      .valid            (valid[e]),
      .word             (word[e]),
      .data             (data[e]),
      .pending          (pending[e]),
      .changed          (changed[e]),
      .outcome_hit      (outcome_hits[e]),
      .activation_hit   (activation_hits[e]),
      .sweep_hit        (sweep_hits[e]),
      .next_data        (next_data[e]),
      .next_pending     (next_pending[e]),
      .next_changed     (next_changed[e])
    );
  end

  assign outcome_hit = |outcome_hits;
  assign activation_hit = |activation_hits;
  assign sweep_hit = |sweep_hits;

endmodule
