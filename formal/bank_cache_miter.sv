// Original and mutated copies of the bank's cache and lookup, driven by the same inputs.
module bank_cache_miter
  import txq_bank_pkg::*;
#(
  parameter int ENTRIES = 34,
  parameter int ENTRY_BITS = 6,
  parameter int FILLS = 4,
  parameter int LOCKS = 11,
  parameter int LOCKS_MOVING = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             walking,

  // CACHE INPUTS FROM THE REST OF THE BANK
  input  logic [ENTRY_BITS-1:0]            dequeue_read_entry,
  input  logic [ENTRY_BITS-1:0]            doorbell_read_entry,
  input  logic [ENTRY_BITS-1:0]            completion_read_entry,
  input  logic [FILLS-1:0]                 fill_valid,
  input  logic [FILLS-1:0][ENTRY_BITS-1:0] fill_entry,
  input  context_t [FILLS-1:0]             fill_data,
  input  logic [FILLS-1:0]                 fill_dirty,
  input  logic                             doorbell_write,
  input  logic [ENTRY_BITS-1:0]            doorbell_entry,
  input  logic [GROUPS-1:0]                doorbell_groups,
  input  context_t                         doorbell_data,
  input  logic                             completion_write,
  input  logic [ENTRY_BITS-1:0]            completion_entry,
  input  logic [15:0]                      completion_value,
  input  logic                             release_write,
  input  logic [ENTRY_BITS-1:0]            release_entry,
  input  logic                             release_scrub,
  input  context_t                         release_data,

  // LOOKUP INPUTS FROM THE REST OF THE BANK
  input  logic [3:0][1:0]                  victim_state,
  input  logic [3:0][9:0]                  victim_tag,
  input  logic [3:0]                       victim_moving,
  input  logic [2:0]                       miss_count,
  input  logic [3:0]                       miss_valid,
  input  logic                             miss_head_pipe,
  input  logic [3:0][9:0]                  miss_queue,
  input  logic [3:0][ENTRY_BITS-1:0]       miss_entry,
  input  logic [LOCKS-1:0]                 lock_valid,
  input  logic [LOCKS-1:0][ENTRY_BITS-1:0] lock_entry,
  input  logic                             dequeue_valid,
  input  logic                             dequeue_scrub,
  input  logic [9:0]                       dequeue_queue,
  input  logic [9:0]                       dequeue_decision_queue,
  input  logic [9:0]                       dequeue_scrub_queue,
  input  logic [1:0]                       update_valid,
  input  logic [1:0]                       update_lookup,
  input  logic [1:0][9:0]                  update_queue,
  input  logic [1:0][9:0]                  update_match_queue
);

  // ORIGINAL
  logic [ENTRIES-1:0][9:0]        original_tag;
  logic [ENTRIES-1:0][1:0]        original_state;
  logic [ENTRIES-1:0]             original_dirty;
  logic [ENTRIES-1:0]             original_active;
  context_t                       original_dequeue_read_data;
  context_t                       original_doorbell_read_data;
  context_t                       original_completion_read_data;
  logic [1:0]                     original_allocate_valid;
  logic [1:0][ENTRY_BITS-1:0]     original_allocate_entry;
  logic [1:0][9:0]                original_allocate_tag;
  logic [1:0][1:0]                original_allocate_state;
  logic [1:0]                     original_issue_valid;
  logic [1:0][ENTRY_BITS-1:0]     original_issue_entry;
  logic [2:0]                     original_dequeue_result;
  logic [ENTRY_BITS-1:0]          original_dequeue_entry;
  logic                           original_dequeue_evict;
  logic [1:0]                     original_dequeue_evict_slot;
  logic [1:0]                     original_dequeue_source_slot;
  logic [1:0]                     original_update_advance;
  logic [1:0][1:0]                original_update_action;
  logic [1:0][ENTRY_BITS-1:0]     original_update_entry;
  logic [1:0]                     original_update_evict;
  logic [1:0][1:0]                original_update_evict_slot;
  logic [1:0][1:0]                original_update_source_slot;
  logic [1:0]                     original_miss_push;
  logic [1:0][ENTRY_BITS-1:0]     original_miss_push_entry;
  logic                           original_replay_valid;
  logic                           original_replay_pipe;
  logic [1:0]                     original_reserve_valid;
  logic [1:0][1:0]                original_reserve_slot;
  logic [1:0][9:0]                original_reserve_tag;
  logic [3:0]                     original_victim_release;
  logic [3:0][1:0]                original_slice_use;
  logic [3:0][7:0]                original_slice_row;
  logic [3:0][1:0]                original_slice_slot;
  logic [ENTRY_BITS-1:0]          original_fill_issue_entry;
  logic [1:0]                     original_fill_issue_slice;

  txq_bank_cache #(
    .ENTRIES    (ENTRIES),
    .ENTRY_BITS (ENTRY_BITS),
    .FILLS      (FILLS)
  ) original_cache (
    .*,
    .tag                  (original_tag),
    .state                (original_state),
    .dirty                (original_dirty),
    .active               (original_active),
    .dequeue_read_data    (original_dequeue_read_data),
    .doorbell_read_data   (original_doorbell_read_data),
    .completion_read_data (original_completion_read_data),
    .allocate_valid       (original_allocate_valid),
    .allocate_entry       (original_allocate_entry),
    .allocate_tag         (original_allocate_tag),
    .allocate_state       (original_allocate_state),
    .issue_valid          (original_issue_valid),
    .issue_entry          (original_issue_entry)
  );

  txq_bank_lookup #(
    .ENTRIES      (ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS),
    .LOCKS        (LOCKS),
    .LOCKS_MOVING (LOCKS_MOVING)
  ) original_lookup (
    .*,
    .tag                 (original_tag),
    .state               (original_state),
    .dirty               (original_dirty),
    .active              (original_active),
    .dequeue_result      (original_dequeue_result),
    .dequeue_entry       (original_dequeue_entry),
    .dequeue_evict       (original_dequeue_evict),
    .dequeue_evict_slot  (original_dequeue_evict_slot),
    .dequeue_source_slot (original_dequeue_source_slot),
    .update_advance      (original_update_advance),
    .update_action       (original_update_action),
    .update_entry        (original_update_entry),
    .update_evict        (original_update_evict),
    .update_evict_slot   (original_update_evict_slot),
    .update_source_slot  (original_update_source_slot),
    .miss_push           (original_miss_push),
    .miss_push_entry     (original_miss_push_entry),
    .replay_valid        (original_replay_valid),
    .replay_pipe         (original_replay_pipe),
    .allocate_valid      (original_allocate_valid),
    .allocate_entry      (original_allocate_entry),
    .allocate_tag        (original_allocate_tag),
    .allocate_state      (original_allocate_state),
    .issue_valid         (original_issue_valid),
    .issue_entry         (original_issue_entry),
    .reserve_valid       (original_reserve_valid),
    .reserve_slot        (original_reserve_slot),
    .reserve_tag         (original_reserve_tag),
    .victim_release      (original_victim_release),
    .slice_use           (original_slice_use),
    .slice_row           (original_slice_row),
    .slice_slot          (original_slice_slot),
    .fill_issue_entry    (original_fill_issue_entry),
    .fill_issue_slice    (original_fill_issue_slice)
  );

  // MUTATED
  logic [ENTRIES-1:0][9:0]        mutated_tag;
  logic [ENTRIES-1:0][1:0]        mutated_state;
  logic [ENTRIES-1:0]             mutated_dirty;
  logic [ENTRIES-1:0]             mutated_active;
  context_t                       mutated_dequeue_read_data;
  context_t                       mutated_doorbell_read_data;
  context_t                       mutated_completion_read_data;
  logic [1:0]                     mutated_allocate_valid;
  logic [1:0][ENTRY_BITS-1:0]     mutated_allocate_entry;
  logic [1:0][9:0]                mutated_allocate_tag;
  logic [1:0][1:0]                mutated_allocate_state;
  logic [1:0]                     mutated_issue_valid;
  logic [1:0][ENTRY_BITS-1:0]     mutated_issue_entry;
  logic [2:0]                     mutated_dequeue_result;
  logic [ENTRY_BITS-1:0]          mutated_dequeue_entry;
  logic                           mutated_dequeue_evict;
  logic [1:0]                     mutated_dequeue_evict_slot;
  logic [1:0]                     mutated_dequeue_source_slot;
  logic [1:0]                     mutated_update_advance;
  logic [1:0][1:0]                mutated_update_action;
  logic [1:0][ENTRY_BITS-1:0]     mutated_update_entry;
  logic [1:0]                     mutated_update_evict;
  logic [1:0][1:0]                mutated_update_evict_slot;
  logic [1:0][1:0]                mutated_update_source_slot;
  logic [1:0]                     mutated_miss_push;
  logic [1:0][ENTRY_BITS-1:0]     mutated_miss_push_entry;
  logic                           mutated_replay_valid;
  logic                           mutated_replay_pipe;
  logic [1:0]                     mutated_reserve_valid;
  logic [1:0][1:0]                mutated_reserve_slot;
  logic [1:0][9:0]                mutated_reserve_tag;
  logic [3:0]                     mutated_victim_release;
  logic [3:0][1:0]                mutated_slice_use;
  logic [3:0][7:0]                mutated_slice_row;
  logic [3:0][1:0]                mutated_slice_slot;
  logic [ENTRY_BITS-1:0]          mutated_fill_issue_entry;
  logic [1:0]                     mutated_fill_issue_slice;

  txq_bank_cache_mutated #(
    .ENTRIES    (ENTRIES),
    .ENTRY_BITS (ENTRY_BITS),
    .FILLS      (FILLS)
  ) mutated_cache (
    .*,
    .tag                  (mutated_tag),
    .state                (mutated_state),
    .dirty                (mutated_dirty),
    .active               (mutated_active),
    .dequeue_read_data    (mutated_dequeue_read_data),
    .doorbell_read_data   (mutated_doorbell_read_data),
    .completion_read_data (mutated_completion_read_data),
    .allocate_valid       (mutated_allocate_valid),
    .allocate_entry       (mutated_allocate_entry),
    .allocate_tag         (mutated_allocate_tag),
    .allocate_state       (mutated_allocate_state),
    .issue_valid          (mutated_issue_valid),
    .issue_entry          (mutated_issue_entry)
  );

  txq_bank_lookup_mutated #(
    .ENTRIES      (ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS),
    .LOCKS        (LOCKS),
    .LOCKS_MOVING (LOCKS_MOVING)
  ) mutated_lookup (
    .*,
    .tag                 (mutated_tag),
    .state               (mutated_state),
    .dirty               (mutated_dirty),
    .active              (mutated_active),
    .dequeue_result      (mutated_dequeue_result),
    .dequeue_entry       (mutated_dequeue_entry),
    .dequeue_evict       (mutated_dequeue_evict),
    .dequeue_evict_slot  (mutated_dequeue_evict_slot),
    .dequeue_source_slot (mutated_dequeue_source_slot),
    .update_advance      (mutated_update_advance),
    .update_action       (mutated_update_action),
    .update_entry        (mutated_update_entry),
    .update_evict        (mutated_update_evict),
    .update_evict_slot   (mutated_update_evict_slot),
    .update_source_slot  (mutated_update_source_slot),
    .miss_push           (mutated_miss_push),
    .miss_push_entry     (mutated_miss_push_entry),
    .replay_valid        (mutated_replay_valid),
    .replay_pipe         (mutated_replay_pipe),
    .allocate_valid      (mutated_allocate_valid),
    .allocate_entry      (mutated_allocate_entry),
    .allocate_tag        (mutated_allocate_tag),
    .allocate_state      (mutated_allocate_state),
    .issue_valid         (mutated_issue_valid),
    .issue_entry         (mutated_issue_entry),
    .reserve_valid       (mutated_reserve_valid),
    .reserve_slot        (mutated_reserve_slot),
    .reserve_tag         (mutated_reserve_tag),
    .victim_release      (mutated_victim_release),
    .slice_use           (mutated_slice_use),
    .slice_row           (mutated_slice_row),
    .slice_slot          (mutated_slice_slot),
    .fill_issue_entry    (mutated_fill_issue_entry),
    .fill_issue_slice    (mutated_fill_issue_slice)
  );

  // START FROM EQUAL REGISTERS
  // Tags, dirty bits and data have no reset. Both copies take the same free start values, and
  // the first cycle is a reset.
  logic first;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (mutated_dirty == original_dirty);
      assume (mutated_state == original_state);
      assume (mutated_tag == original_tag);
      assume (mutated_lookup.lock_later == original_lookup.lock_later);
      assume (mutated_lookup.draining == original_lookup.draining);
      assume (mutated_lookup.candidate_update == original_lookup.candidate_update);
      assume (mutated_lookup.candidate_update_onehot == original_lookup.candidate_update_onehot);
      assume (mutated_slice_use == original_slice_use);
      assume (mutated_slice_row == original_slice_row);
      assume (mutated_slice_slot == original_slice_slot);
      assume (mutated_fill_issue_entry == original_fill_issue_entry);
      assume (mutated_fill_issue_slice == original_fill_issue_slice);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_start
    always_comb begin
      if (first) begin
        assume (mutated_cache.g_entry[e].data_q == original_cache.g_entry[e].data_q);
      end
    end
  end

  // OUTPUTS OF THE PAIR
  always_comb begin
    assert (mutated_tag == original_tag);
    assert (mutated_state == original_state);
    assert (mutated_dequeue_read_data == original_dequeue_read_data);
    assert (mutated_doorbell_read_data == original_doorbell_read_data);
    assert (mutated_completion_read_data == original_completion_read_data);
    assert (mutated_dequeue_result == original_dequeue_result);
    assert (mutated_dequeue_entry == original_dequeue_entry);
    assert (mutated_dequeue_evict == original_dequeue_evict);
    assert (mutated_dequeue_evict_slot == original_dequeue_evict_slot);
    assert (mutated_dequeue_source_slot == original_dequeue_source_slot);
    assert (mutated_update_advance == original_update_advance);
    assert (mutated_update_action == original_update_action);
    assert (mutated_update_entry == original_update_entry);
    assert (mutated_update_evict == original_update_evict);
    assert (mutated_update_evict_slot == original_update_evict_slot);
    assert (mutated_update_source_slot == original_update_source_slot);
    assert (mutated_miss_push == original_miss_push);
    assert (mutated_miss_push_entry == original_miss_push_entry);
    assert (mutated_replay_valid == original_replay_valid);
    assert (mutated_replay_pipe == original_replay_pipe);
    assert (mutated_allocate_valid == original_allocate_valid);
    assert (mutated_allocate_entry == original_allocate_entry);
    assert (mutated_allocate_tag == original_allocate_tag);
    assert (mutated_allocate_state == original_allocate_state);
    assert (mutated_issue_valid == original_issue_valid);
    assert (mutated_issue_entry == original_issue_entry);
    assert (mutated_reserve_valid == original_reserve_valid);
    assert (mutated_reserve_slot == original_reserve_slot);
    assert (mutated_reserve_tag == original_reserve_tag);
    assert (mutated_victim_release == original_victim_release);
    assert (mutated_slice_use == original_slice_use);
    assert (mutated_slice_row == original_slice_row);
    assert (mutated_slice_slot == original_slice_slot);
    assert (mutated_fill_issue_entry == original_fill_issue_entry);
    assert (mutated_fill_issue_slice == original_fill_issue_slice);
  end

  // HELPER INVARIANTS
  // The lookup's own registers are equal. The update pipelines' victim candidate is one-hot or
  // empty, so the status of the candidate reads the dirty bit of that entry alone.
  always_comb begin
    assert (mutated_lookup.lock_later == original_lookup.lock_later);
    assert (mutated_lookup.draining == original_lookup.draining);
    assert (mutated_lookup.candidate_update == original_lookup.candidate_update);
    assert (mutated_lookup.candidate_update_onehot == original_lookup.candidate_update_onehot);
    if (!first) begin
      assert ((original_lookup.candidate_update_onehot & (original_lookup.candidate_update_onehot - 1'b1)) == '0);
    end
  end

  // Data is equal in every entry, and the dirty bits wherever the entry is valid.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_comb begin
      assert (mutated_cache.g_entry[e].data_q == original_cache.g_entry[e].data_q);
      if (original_state[e] == ENTRY_VALID) begin
        assert (mutated_dirty[e] == original_dirty[e]);
      end
    end
  end

  // GATED REGISTERS HOLD WITHOUT THEIR ENABLE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_hold
    always_comb begin
      if (!original_cache.g_entry[e].data_enable) begin
        assert (original_cache.g_entry[e].data_next == original_cache.g_entry[e].data_q);
      end
      if (!mutated_cache.g_entry[e].data_enable) begin
        assert (mutated_cache.g_entry[e].data_next == mutated_cache.g_entry[e].data_q);
      end
    end
  end

endmodule
