// Scan slot of one host: find-next-set, pointer and change of scan word.
module txq_sched_host #(
  parameter logic [1:0] HOST = 2'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] summary,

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
  input  logic [63:0] read_bits,

  // DECISION
  input  logic        grant,
  output logic        candidate_valid,    // registered, may be one cycle stale
  output logic        found,
  output logic [5:0]  candidate_bit,

  // CHANGE OF SCAN WORD
  output logic        change_request,
  output logic [5:0]  change_word,
  input  logic        change_done,
  input  logic        change_rescan,
  input  logic        change_load,
  input  logic        change_read,
  input  logic        load_valid,
  input  logic [5:0]  load_word,
  input  logic [63:0] load_data,
  input  logic [4:0]  load_pending,
  input  logic        load_changed,

  // SLOT
  output logic        slot_valid,
  output logic [5:0]  slot_word,
  output logic        slot_nonzero,
  output logic        outcome_hit,
  output logic        activation_hit,
  output logic        sweep_hit,
  output logic [63:0] next_data,
  output logic [4:0]  next_pending,
  output logic        next_changed
);

  typedef enum logic {
    READY  = 1'b0,
    ARRIVE = 1'b1
  } phase_t;

  phase_t      phase;
  logic [63:0] slot_data;
  logic [63:0] mask;
  logic [3:0]  change_target;

  // SLOT WORD
  txq_sched_word u_slot (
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
    .read_arrive      (phase == ARRIVE),
    .read_bits        (read_bits),
    .decision         (grant & found),
    .decision_possible (candidate_valid),
    .load             (change_load),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .load_pending     (load_pending),
    .load_changed     (load_changed),
    .drop             (1'b0),
    .valid            (slot_valid),
    .word             (slot_word),
    .data             (slot_data),
    .pending          (),
    .changed          (),
    .outcome_hit      (outcome_hit),
    .activation_hit   (activation_hit),
    .sweep_hit        (sweep_hit),
    .next_data        (next_data),
    .next_pending     (next_pending),
    .next_changed     (next_changed)
  );

  assign slot_nonzero = |slot_data;

  // FIND NEXT SET
  logic [63:0] eligible;
  logic [63:0] above;
  logic        more;

  assign eligible = slot_data & mask;

  txq_sched_first #(.WIDTH(64), .INDEX_BITS(6)) u_first (
    .bits  (eligible),
    .found (found),
    .index (candidate_bit),
    .first (),
    .above (above)
  );

  assign more = |(eligible & above);

  // NEXT WORD FROM THE SUMMARY
  logic [15:0] after_slot;
  logic        after_found;
  logic [3:0]  after_index;
  logic        any_found;
  logic [3:0]  any_index;
  logic        target_found;
  logic [3:0]  target;

  assign after_slot = slot_valid ? (summary & (16'hFFFE << slot_word[3:0])) : 16'd0;

  txq_sched_first #(.WIDTH(16), .INDEX_BITS(4)) u_after (
    .bits  (after_slot),
    .found (after_found),
    .index (after_index),
    .first (),
    .above ()
  );

  txq_sched_first #(.WIDTH(16), .INDEX_BITS(4)) u_any (
    .bits  (summary),
    .found (any_found),
    .index (any_index),
    .first (),
    .above ()
  );

  assign target_found = any_found;
  assign target = after_found ? after_index : any_index;

  // A host asks for its next word with its last decision of a pass, or when it has none
  logic want_change;

  assign want_change = (phase == READY) & ~change_request & target_found
                     & ((grant & found & ~more) | ~(slot_valid & found));

  // The arbiter sees a registered candidate flag. It is set again after a new word
  // arrives, so a word without an eligible bit can cost one granted slot.
  logic candidate_next;

  always_comb begin
    if (change_rescan | (change_load & ~change_read)) begin
      candidate_next = load_valid | change_rescan;
    end else if (phase == ARRIVE) begin
      candidate_next = 1'b1;
    end else if ((phase != READY) | change_request | want_change | change_load) begin
      candidate_next = 1'b0;
    end else begin
      candidate_next = slot_valid & (grant ? more : found);
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= READY;
      change_request <= 1'b0;
      candidate_valid <= 1'b0;
      mask <= '1;
    end else begin
      candidate_valid <= candidate_next;

      if (change_done) begin
        change_request <= 1'b0;
      end else if (want_change) begin
        change_request <= 1'b1;
        change_target <= target;
      end

      if (change_rescan | change_load) begin
        mask <= '1;
      end else if (grant & found) begin
        mask <= above;
      end

      phase <= (change_load & change_read) ? ARRIVE : READY;
    end
  end

  assign change_word = {HOST, change_target};

endmodule
