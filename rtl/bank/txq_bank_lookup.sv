// Stage 0 of the three pipelines: tag match, victim choice and the SRAM slice schedule.
module txq_bank_lookup
  import txq_bank_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int ENTRY_BITS = 5,
  parameter int LOCKS = 11,
  parameter int LOCKS_MOVING = 4     // locks from this one to the last but one move up by one each cycle
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          walking,

  // Cache status
  input  logic [ENTRIES-1:0][9:0]       tag,
  input  logic [ENTRIES-1:0][1:0]       state,
  input  logic [ENTRIES-1:0]            dirty,
  input  logic [ENTRIES-1:0]            active,            // the entry's queue is active

  // Victim buffer status
  input  logic [3:0][1:0]               victim_state,
  input  logic [3:0][9:0]               victim_tag,
  input  logic [3:0]                    victim_moving,     // read back into the cache this cycle

  // Miss queue
  input  logic [2:0]                    miss_count,
  input  logic [3:0]                    miss_valid,
  input  logic                          miss_head_pipe,
  input  logic [3:0][9:0]               miss_queue,
  input  logic [3:0][ENTRY_BITS-1:0]    miss_entry,

  // Entries of the operations in flight
  input  logic [LOCKS-1:0]              lock_valid,
  input  logic [LOCKS-1:0][ENTRY_BITS-1:0] lock_entry,

  // DEQUEUE STAGE 0
  input  logic                          dequeue_valid,
  input  logic                          dequeue_scrub,
  input  logic [9:0]                    dequeue_queue,
  input  logic [9:0]                    dequeue_decision_queue,
  input  logic [9:0]                    dequeue_scrub_queue,
  output logic [2:0]                    dequeue_result,
  output logic [ENTRY_BITS-1:0]         dequeue_entry,
  output logic                          dequeue_evict,
  output logic [1:0]                    dequeue_evict_slot,
  output logic [1:0]                    dequeue_source_slot,

  // DOORBELL SLOT AND COMPLETION STAGE 0
  input  logic [1:0]                    update_valid,
  input  logic [1:0]                    update_lookup,     // needs the queue's context
  input  logic [1:0][9:0]               update_queue,
  input  logic [1:0][9:0]               update_match_queue,  // the same, for the tag comparators
  output logic [1:0]                    update_advance,
  output logic [1:0][1:0]               update_action,
  output logic [1:0][ENTRY_BITS-1:0]    update_entry,
  output logic [1:0]                    update_evict,
  output logic [1:0][1:0]               update_evict_slot,
  output logic [1:0][1:0]               update_source_slot,
  output logic [1:0]                    miss_push,
  output logic [1:0][ENTRY_BITS-1:0]    miss_push_entry,

  // Replay of the miss queue head
  output logic                          replay_valid,
  output logic                          replay_pipe,

  // Cache and victim buffer updates
  output logic [1:0]                    allocate_valid,
  output logic [1:0][ENTRY_BITS-1:0]    allocate_entry,
  output logic [1:0][9:0]               allocate_tag,
  output logic [1:0][1:0]               allocate_state,
  output logic [1:0]                    issue_valid,
  output logic [1:0][ENTRY_BITS-1:0]    issue_entry,
  output logic [1:0]                    reserve_valid,
  output logic [1:0][1:0]               reserve_slot,
  output logic [1:0][9:0]               reserve_tag,
  output logic [3:0]                    victim_release,

  // Slice schedule, registered for the cycle that uses it
  output logic [3:0][1:0]               slice_use,
  output logic [3:0][7:0]               slice_row,
  output logic [3:0][1:0]               slice_slot,
  output logic [ENTRY_BITS-1:0]         fill_issue_entry,
  output logic [1:0]                    fill_issue_slice
);

  // Dequeue stage 0 results
  localparam logic [2:0] RESULT_HIT = 3'd0;
  localparam logic [2:0] RESULT_WAIT = 3'd1;        // fill already on its way
  localparam logic [2:0] RESULT_TAKEOVER = 3'd2;    // reads the SRAM for a waiting fill
  localparam logic [2:0] RESULT_VICTIM = 3'd3;      // fills from the victim buffer
  localparam logic [2:0] RESULT_SRAM = 3'd4;
  localparam logic [2:0] RESULT_RETRY = 3'd5;
  localparam logic [2:0] RESULT_DROP = 3'd6;        // scrub without a victim

  // Update pipeline stage 1 actions
  localparam logic [1:0] ACTION_PASS = 2'd0;        // read the entry, or no entry needed
  localparam logic [1:0] ACTION_VICTIM = 2'd1;      // fill from the victim buffer
  localparam logic [1:0] ACTION_EVICT = 2'd2;       // read out the victim alone
  localparam logic [1:0] ACTION_NONE = 2'd3;

  // Slice uses
  localparam logic [1:0] USE_NONE = 2'd0;
  localparam logic [1:0] USE_DEQUEUE = 2'd1;
  localparam logic [1:0] USE_FILL = 2'd2;
  localparam logic [1:0] USE_DRAIN = 2'd3;

  // MATCHES
  // The dequeue's tags are compared with the decision and the scrub queue apart, so that the
  // choice between them comes after the comparators.
  function automatic logic same_as_dequeue(logic [9:0] queue);
    return dequeue_scrub ? (queue == dequeue_scrub_queue) : (queue == dequeue_decision_queue);
  endfunction

  logic [ENTRIES-1:0]       dequeue_match;
  logic [1:0][ENTRIES-1:0]  update_match;
  logic                     dequeue_hit_valid;     // state of the matching entry, taken from the one-hot match
  logic                     dequeue_hit_pending;
  logic [1:0]               update_hit_valid;
  logic [ENTRIES-1:0]       lock;
  logic [3:0]               draining;            // drained in this cycle, registered with the slice schedule
  logic [2:0]               victim_free;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      dequeue_match[e] = dequeue_valid && (state[e] != ENTRY_INVALID) && same_as_dequeue(tag[e]);
      for (int p = 0; p < 2; p++) begin
        update_match[p][e] = update_valid[p] && update_lookup[p] && (state[e] != ENTRY_INVALID) && (tag[e] == update_match_queue[p]);
      end
    end
  end

  always_comb begin
    dequeue_hit_valid = 1'b0;
    dequeue_hit_pending = 1'b0;
    update_hit_valid = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      dequeue_hit_valid = dequeue_hit_valid || (dequeue_match[e] && (state[e] == ENTRY_VALID));
      dequeue_hit_pending = dequeue_hit_pending || (dequeue_match[e] && (state[e] == ENTRY_PENDING));
      for (int p = 0; p < 2; p++) begin
        update_hit_valid[p] = update_hit_valid[p] || (update_match[p][e] && (state[e] == ENTRY_VALID));
      end
    end
  end

  // Entries held by the operations in flight. The dequeue stages hand their entries on each
  // cycle, so the later stages' locks are decoded a cycle ahead and registered.
  logic [ENTRIES-1:0] lock_later;
  logic [ENTRIES-1:0] lock_later_next;

  always_comb begin
    lock_later_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int l = LOCKS_MOVING; l < LOCKS - 1; l++) begin
        if (lock_valid[l] && (lock_entry[l] == ENTRY_BITS'(e))) begin
          lock_later_next[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_later <= '0;
    end else begin
      lock_later <= lock_later_next;
    end
  end

  always_comb begin
    lock = lock_later;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int l = 0; l <= LOCKS_MOVING; l++) begin
        if (lock_valid[l] && (lock_entry[l] == ENTRY_BITS'(e))) begin
          lock[e] = 1'b1;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (miss_valid[m] && (miss_entry[m] == ENTRY_BITS'(e))) begin
          lock[e] = 1'b1;
        end
      end
    end
  end

  // An entry drained in this cycle counts as free, since a reservation takes effect at the edge
  // after the drain has read its data.
  always_comb begin
    victim_free = 3'd0;
    for (int v = 0; v < 4; v++) begin
      victim_free = victim_free + 3'((victim_state[v] == VICTIM_FREE) || draining[v]);
    end
  end

  assign victim_release = draining | victim_moving;

  // Buffer entries drained this cycle count as gone, so that a miss reads the SRAM after the drain
  function automatic logic [2:0] victim_lookup(logic [9:0] queue);
    logic [2:0] found;
    found = 3'd4;
    for (int v = 0; v < 4; v++) begin
      if ((victim_state[v] != VICTIM_FREE) && !draining[v] && (victim_tag[v] == queue)) begin
        found = 3'(v);
      end
    end
    return found;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | ENTRY_BITS'(e);
      end
    end
    return index;
  endfunction

  // Victim choice over the free entries: an invalid entry or one whose queue is not active first,
  // then a clean one, then a dirty one. An idle queue's entry goes first even when dirty, since the
  // entries that scrubs leave dirty would otherwise stay while the active queues evict each other.
  // The first entry of the choice is isolated by an increment, which is faster than a priority chain.
  function automatic logic [ENTRIES-1:0] pick(logic [ENTRIES-1:0] free, logic dirty_ok, logic from_top);
    logic [ENTRIES-1:0] idle;
    logic [ENTRIES-1:0] clean;
    logic [ENTRIES-1:0] used;
    logic [ENTRIES-1:0] choice;
    logic [ENTRIES-1:0] ordered;
    logic [ENTRIES-1:0] first;
    logic [ENTRIES-1:0] found;
    for (int e = 0; e < ENTRIES; e++) begin
      idle[e] = free[e] && ((state[e] == ENTRY_INVALID)
                            || ((state[e] == ENTRY_VALID) && !active[e] && (!dirty[e] || dirty_ok)));
      clean[e] = free[e] && (state[e] == ENTRY_VALID) && !dirty[e];
      used[e] = free[e] && (state[e] == ENTRY_VALID) && dirty[e] && dirty_ok;
    end
    if (idle != '0) begin
      choice = idle;
    end else if (clean != '0) begin
      choice = clean;
    end else begin
      choice = used;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      ordered[i] = from_top ? choice[ENTRIES - 1 - i] : choice[i];
    end
    first = ordered & (~ordered + ENTRIES'(1));
    for (int i = 0; i < ENTRIES; i++) begin
      found[i] = from_top ? first[ENTRIES - 1 - i] : first[i];
    end
    return found;
  endfunction

  function automatic logic [1:0] free_slot(logic from_top);
    logic [1:0] slot;
    logic       found;
    slot = 2'd0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] v;
      v = from_top ? 2'(3 - i) : 2'(i);
      if (!found && ((victim_state[v] == VICTIM_FREE) || draining[v])) begin
        slot = v;
        found = 1'b1;
      end
    end
    return slot;
  endfunction

  // DEQUEUE STAGE 0
  logic                     dequeue_hit;
  logic [ENTRY_BITS-1:0]    dequeue_hit_entry;
  logic [2:0]               dequeue_victim_slot;
  logic [ENTRY_BITS:0]      dequeue_pick;
  logic                     dequeue_allocate;
  logic                     dequeue_claim;
  logic                     dequeue_dirty_victim;

  // VICTIM CHOICE
  // The dequeue chooses its victim in stage 0 among all entries that are usable in this cycle:
  // not held by an operation in flight or a waiting miss, not named by a doorbell or completion
  // lookup of this cycle, and either invalid, clean, or dirty with room in the victim buffer. It
  // leaves the update pipelines' candidate to them while any other entry is usable.
  // The update pipelines' candidate is chosen a cycle ahead, which keeps their victim choice out of
  // the tag-match path; stage 0 only checks that it is still usable. It is held one-hot, so that
  // its tag and state are read without a decoder.
  logic [ENTRY_BITS:0]     candidate_update;
  logic [ENTRIES-1:0]      candidate_update_onehot;
  logic [9:0]              candidate_update_tag;
  logic [ENTRIES-1:0]      taken_now;
  logic [ENTRIES-1:0]      dequeue_free;
  logic [ENTRIES-1:0]      dequeue_other;          // the dequeue's choice other than the update candidate
  logic                    dequeue_other_found;
  logic                    dequeue_shares;         // the update candidate is usable by the dequeue
  logic [ENTRIES-1:0]      dequeue_onehot;
  logic                    dequeue_dirty_ok;

  // Compared directly, so that the check does not wait for the whole lock vector
  function automatic logic held(logic [ENTRY_BITS-1:0] e);
    logic found;
    found = 1'b0;
    for (int l = 0; l < LOCKS; l++) begin
      if (lock_valid[l] && (lock_entry[l] == e)) begin
        found = 1'b1;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (miss_valid[m] && (miss_entry[m] == e)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] entry_status(logic [ENTRIES-1:0] onehot);
    logic invalid;
    logic valid;
    logic dirty_bit;
    invalid = 1'b0;
    valid = 1'b0;
    dirty_bit = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      invalid = invalid || (onehot[e] && (state[e] == ENTRY_INVALID));
      valid = valid || (onehot[e] && (state[e] == ENTRY_VALID));
      dirty_bit = dirty_bit || (onehot[e] && dirty[e]);
    end
    return {invalid, valid, dirty_bit};
  endfunction

  function automatic logic candidate_usable(logic [ENTRY_BITS:0] candidate, logic [ENTRIES-1:0] candidate_onehot,
                                            logic [9:0] candidate_tag, logic dirty_ok);
    logic       invalid;
    logic       valid;
    logic       dirty_bit;
    logic       seen;
    {invalid, valid, dirty_bit} = entry_status(candidate_onehot);
    seen = !invalid
           && ((dequeue_valid && same_as_dequeue(candidate_tag))
               || (update_valid[0] && update_lookup[0] && (candidate_tag == update_queue[0]))
               || (update_valid[1] && update_lookup[1] && (candidate_tag == update_queue[1])));
    return !candidate[ENTRY_BITS] && !seen && !held(candidate[ENTRY_BITS-1:0])
           && (invalid || (valid && (!dirty_bit || dirty_ok)));
  endfunction

  function automatic logic dirty_victim(logic [ENTRIES-1:0] onehot);
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      found = found || (onehot[e] && dirty[e] && (state[e] == ENTRY_VALID));
    end
    return found;
  endfunction

  // The lock vector holds every lock and waiting miss of this cycle. A lookup that matches an entry
  // is the one that would be stale if the entry were taken now; the dequeue's own match is a hit.
  assign dequeue_dirty_ok = (victim_free != 3'd0);
  always_comb begin
    dequeue_other_found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      dequeue_free[e] = !lock[e] && !update_match[0][e] && !update_match[1][e] && !candidate_update_onehot[e];
      dequeue_other_found = dequeue_other_found
                            || (dequeue_free[e] && ((state[e] == ENTRY_INVALID)
                                                    || ((state[e] == ENTRY_VALID) && (!dirty[e] || dequeue_dirty_ok))));
    end
  end
  assign dequeue_other = pick(dequeue_free, dequeue_dirty_ok, 1'b0);
  assign dequeue_shares = candidate_usable(candidate_update, candidate_update_onehot, candidate_update_tag,
                                           dequeue_dirty_ok);
  assign dequeue_onehot = dequeue_other_found ? dequeue_other
                          : (dequeue_shares ? candidate_update_onehot : '0);

  assign dequeue_hit = (dequeue_match != '0);
  assign dequeue_hit_entry = encode(dequeue_match);
  assign dequeue_victim_slot = dequeue_scrub ? victim_lookup(dequeue_scrub_queue) : victim_lookup(dequeue_decision_queue);
  assign dequeue_pick = {!dequeue_other_found && !dequeue_shares, encode(dequeue_onehot)};
  // Only read when the choice is taken
  assign dequeue_dirty_victim = dirty_victim(dequeue_onehot);

  always_comb begin
    dequeue_result = RESULT_HIT;
    dequeue_entry = dequeue_hit_entry;
    dequeue_allocate = 1'b0;
    dequeue_claim = 1'b0;
    if (walking) begin
      dequeue_result = dequeue_scrub ? RESULT_DROP : RESULT_RETRY;
    end else if (dequeue_hit) begin
      if (dequeue_hit_valid) begin
        dequeue_result = RESULT_HIT;
      end else if (dequeue_hit_pending) begin
        dequeue_result = RESULT_TAKEOVER;
        dequeue_claim = 1'b1;
      end else begin
        dequeue_result = RESULT_WAIT;
      end
    end else if (dequeue_pick[ENTRY_BITS]) begin
      dequeue_result = dequeue_scrub ? RESULT_DROP : RESULT_RETRY;
    end else begin
      dequeue_entry = dequeue_pick[ENTRY_BITS-1:0];
      dequeue_allocate = 1'b1;
      if (dequeue_victim_slot[2]) begin
        dequeue_result = RESULT_SRAM;
        dequeue_claim = 1'b1;
      end else begin
        dequeue_result = RESULT_VICTIM;
      end
    end
    if (!dequeue_valid) begin
      dequeue_allocate = 1'b0;
      dequeue_claim = 1'b0;
    end
  end

  assign dequeue_evict = dequeue_allocate && dequeue_dirty_victim;
  assign dequeue_evict_slot = free_slot(1'b0);
  assign dequeue_source_slot = dequeue_victim_slot[1:0];

  // UPDATE PIPELINES STAGE 0
  logic [1:0]                    update_hit;
  logic [1:0][ENTRY_BITS-1:0]    update_hit_entry;
  logic [1:0][2:0]               update_victim_slot;
  logic [1:0]                    update_waiting;
  logic [ENTRY_BITS:0]           update_pick;
  logic                          update_dirty_victim;
  logic                          update_allocate;
  logic                          update_allocate_pipe;
  logic                          update_allocate_victim;
  logic                          dequeue_brings;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_hit[p] = (update_match[p] != '0);
      update_hit_entry[p] = encode(update_match[p]);
      update_victim_slot[p] = victim_lookup(update_queue[p]);
      update_waiting[p] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (miss_valid[m] && (miss_queue[m] == update_queue[p])) begin
          update_waiting[p] = 1'b1;
        end
      end
    end
  end

  // The doorbell and completion pipelines leave the two buffer entries held for dequeues. When no
  // other entry is usable, the dequeue takes their candidate if its lookup misses.
  assign update_pick = (candidate_usable(candidate_update, candidate_update_onehot, candidate_update_tag,
                                         victim_free > 3'd2)
                        && (dequeue_other_found || !dequeue_brings))
                       ? candidate_update : {1'b1, ENTRY_BITS'(0)};
  assign update_dirty_victim = dirty_victim(candidate_update_onehot);

  assign dequeue_brings = dequeue_valid && !walking && (!dequeue_hit || dequeue_hit_pending);

  // Replay of the head once its entry holds the data
  assign replay_valid = miss_valid[0] && (state[miss_entry[0]] == ENTRY_VALID);
  assign replay_pipe = miss_head_pipe;

  always_comb begin
    logic [2:0] pushed;
    update_allocate = 1'b0;
    update_allocate_pipe = 1'b0;
    update_allocate_victim = 1'b0;
    pushed = 3'd0;
    for (int p = 0; p < 2; p++) begin
      update_advance[p] = 1'b0;
      update_action[p] = ACTION_NONE;
      update_entry[p] = update_hit_entry[p];
      update_source_slot[p] = update_victim_slot[p][1:0];
      miss_push[p] = 1'b0;
      miss_push_entry[p] = update_hit_entry[p];
      if (!update_valid[p] || walking || (replay_valid && (replay_pipe == p[0]))) begin
        update_advance[p] = 1'b0;
      end else if (!update_lookup[p]) begin
        update_advance[p] = 1'b1;
        update_action[p] = ACTION_PASS;
      end else if (dequeue_brings && same_as_dequeue(update_queue[p])) begin
        // wait a cycle behind a dequeue that may bring the queue in
        update_advance[p] = 1'b0;
      end else if ((p == 1) && update_valid[0] && update_lookup[0] && (update_queue[0] == update_queue[1])) begin
        update_advance[p] = 1'b0;
      end else if (update_hit[p] && (!update_hit_valid[p] || update_waiting[p])) begin
        // behind the fill or the operations already waiting for it
        if ((miss_count + pushed) < 3'd4) begin
          update_advance[p] = 1'b1;
          miss_push[p] = 1'b1;
          pushed = pushed + 3'd1;
        end
      end else if (update_hit[p]) begin
        update_advance[p] = 1'b1;
        update_action[p] = ACTION_PASS;
      end else if (!update_allocate && !update_pick[ENTRY_BITS]
                   && (!update_victim_slot[p][2] || ((miss_count + pushed) < 3'd4))) begin
        update_allocate = 1'b1;
        update_allocate_pipe = p[0];
        update_allocate_victim = !update_victim_slot[p][2];
        update_advance[p] = 1'b1;
        update_entry[p] = update_pick[ENTRY_BITS-1:0];
        miss_push_entry[p] = update_pick[ENTRY_BITS-1:0];
        if (!update_victim_slot[p][2]) begin
          update_action[p] = ACTION_VICTIM;
        end else begin
          update_action[p] = ACTION_EVICT;
          miss_push[p] = 1'b1;
          pushed = pushed + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_evict[p] = update_allocate && (update_allocate_pipe == p[0]) && update_dirty_victim;
      update_evict_slot[p] = free_slot(1'b1);
    end
  end

  // CACHE AND VICTIM BUFFER UPDATES
  always_comb begin
    allocate_valid[0] = dequeue_allocate;
    allocate_entry[0] = dequeue_pick[ENTRY_BITS-1:0];
    allocate_tag[0] = dequeue_queue;
    allocate_state[0] = ENTRY_FILLING;
    allocate_valid[1] = update_allocate;
    allocate_entry[1] = update_pick[ENTRY_BITS-1:0];
    allocate_tag[1] = update_queue[update_allocate_pipe];
    allocate_state[1] = update_allocate_victim ? ENTRY_FILLING : ENTRY_PENDING;

    reserve_valid[0] = dequeue_evict;
    reserve_slot[0] = dequeue_evict_slot;
    reserve_tag[0] = onehot_tag(dequeue_onehot);
    reserve_valid[1] = update_evict[0] || update_evict[1];
    reserve_slot[1] = free_slot(1'b1);
    reserve_tag[1] = candidate_update_tag;
  end

  // SLICE SCHEDULE FOR THE NEXT CYCLE: DEQUEUE READ, THEN ONE FILL, THEN DRAINS
  // The schedule is built both without and with the dequeue's claim of its slice (cases 0 and 1),
  // and the claim, which comes late from the tag match, selects one.
  logic                  fill_found;
  logic [1:0]            fill_slice;
  logic [1:0]            fill_index;
  logic [3:0][1:0]       use_next;
  logic [3:0][7:0]       row_next;
  logic [3:0][1:0]       slot_next;
  logic [3:0]            victim_hit;
  logic [1:0]                 case_fill_found;
  logic [1:0][1:0]            case_fill_slice;
  logic [1:0][1:0]            case_fill_index;
  logic [1:0][3:0][1:0]       case_use;
  logic [1:0][3:0][7:0]       case_row;
  logic [1:0][3:0][1:0]       case_slot;
  logic [1:0][3:0]            case_drain;

  // Only the dequeue's match holds a buffer entry back from draining. A doorbell or completion
  // lookup can wait in stage 0 for a victim, and two such lookups holding their entries would
  // keep the buffer below the three free entries they need. A drain in the cycle of a move
  // writes the same copy that the cache entry takes.
  always_comb begin
    victim_hit = 4'd0;
    if (dequeue_valid && !dequeue_hit && !dequeue_victim_slot[2]) begin
      victim_hit[dequeue_victim_slot[1:0]] = 1'b1;
    end
  end

  // A claim without an allocation takes over the pending fill of the matching entry
  logic [3:0] taken_over;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      taken_over[m] = dequeue_match[miss_entry[m]];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_schedule
    logic [3:0] busy;

    always_comb begin
      busy = 4'd0;
      case_use[c] = '{default: USE_NONE};
      case_row[c] = '{default: 8'd0};
      case_slot[c] = '{default: 2'd0};
      case_drain[c] = 4'd0;
      if (c == 1) begin
        busy[dequeue_queue[1:0]] = 1'b1;
        case_use[c][dequeue_queue[1:0]] = USE_DEQUEUE;
        case_row[c][dequeue_queue[1:0]] = dequeue_queue[9:2];
      end

      case_fill_found[c] = 1'b0;
      case_fill_slice[c] = 2'd0;
      case_fill_index[c] = 2'd0;
      for (int m = 0; m < 4; m++) begin
        if (!case_fill_found[c] && miss_valid[m] && (state[miss_entry[m]] == ENTRY_PENDING)
            && !busy[miss_queue[m][1:0]] && !((c == 1) && taken_over[m])) begin
          case_fill_found[c] = 1'b1;
          case_fill_slice[c] = miss_queue[m][1:0];
          case_fill_index[c] = 2'(m);
        end
      end
      if (case_fill_found[c]) begin
        busy[case_fill_slice[c]] = 1'b1;
        case_use[c][case_fill_slice[c]] = USE_FILL;
        case_row[c][case_fill_slice[c]] = miss_queue[case_fill_index[c]][9:2];
      end

      // An entry whose data arrives at this edge drains in the next cycle
      for (int v = 0; v < 4; v++) begin
        if (((victim_state[v] == VICTIM_FULL) || (victim_state[v] == VICTIM_WAIT)) && !busy[victim_tag[v][1:0]]
            && !draining[v] && !victim_moving[v] && !victim_hit[v]) begin
          busy[victim_tag[v][1:0]] = 1'b1;
          case_use[c][victim_tag[v][1:0]] = USE_DRAIN;
          case_row[c][victim_tag[v][1:0]] = victim_tag[v][9:2];
          case_slot[c][victim_tag[v][1:0]] = 2'(v);
          case_drain[c][v] = 1'b1;
        end
      end
      if (walking) begin
        case_use[c] = '{default: USE_NONE};
        case_drain[c] = 4'd0;
      end
    end
  end

  assign fill_found = case_fill_found[dequeue_claim];
  assign fill_slice = case_fill_slice[dequeue_claim];
  assign fill_index = case_fill_index[dequeue_claim];
  assign use_next = case_use[dequeue_claim];
  assign row_next = case_row[dequeue_claim];
  assign slot_next = case_slot[dequeue_claim];

  always_comb begin
    issue_valid[0] = dequeue_claim && !dequeue_allocate;
    issue_entry[0] = dequeue_hit_entry;
    issue_valid[1] = fill_found && !walking;
    issue_entry[1] = miss_entry[fill_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_use <= '{default: USE_NONE};
      draining <= 4'd0;
    end else begin
      slice_use <= use_next;
      draining <= case_drain[dequeue_claim];
    end
  end

  // The next candidate leaves out this cycle's, which may be allocated now
  assign taken_now = lock | candidate_update_onehot;

  logic [ENTRIES-1:0] candidate_update_next;
  logic               candidate_update_none;

  assign candidate_update_next = pick(~taken_now, 1'b1, 1'b1);
  // The choice is empty exactly when no entry outside taken_now is invalid or valid; read so, the
  // flag does not wait for the choice itself.
  always_comb begin
    candidate_update_none = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!taken_now[e] && ((state[e] == ENTRY_INVALID) || (state[e] == ENTRY_VALID))) begin
        candidate_update_none = 1'b0;
      end
    end
  end

  function automatic logic [9:0] onehot_tag(logic [ENTRIES-1:0] onehot);
    logic [9:0] value;
    value = 10'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        value = value | tag[e];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_update <= {1'b1, ENTRY_BITS'(0)};
      candidate_update_onehot <= '0;
    end else begin
      candidate_update <= {candidate_update_none, encode(candidate_update_next)};
      candidate_update_onehot <= candidate_update_next;
    end
  end

  assign candidate_update_tag = onehot_tag(candidate_update_onehot);

  always_ff @(posedge clk) begin
    slice_row <= row_next;
    slice_slot <= slot_next;
    fill_issue_entry <= miss_entry[fill_index];
    fill_issue_slice <= fill_slice;
  end

endmodule
