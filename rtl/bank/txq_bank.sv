// Context bank: 1,024 queue contexts behind a write-back cache and three pipelines.
module txq_bank
  import txq_bank_pkg::*;
#(
  parameter int CACHE_ENTRIES = 34
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         db_valid,
  input  logic [1:0]   db_host,
  input  logic [9:0]   db_queue,
  input  logic [15:0]  db_producer,
  output logic         db_credit,

  input  logic         cpl_valid,
  input  logic [9:0]   cpl_queue,
  input  logic [2:0]   cpl_count,
  input  logic         cpl_error,
  input  logic [15:0]  cpl_index,
  output logic         cpl_credit,

  input  logic         dq_valid,
  input  logic [9:0]   dq_queue,
  input  logic         dq_tick,
  output logic         oc_valid,
  output logic [9:0]   oc_queue,
  output logic [2:0]   oc_code,
  output logic         oc_released,

  output logic         act_valid,
  output logic [9:0]   act_queue,
  input  logic         act_credit,

  output logic         rq_valid,
  output logic [63:0]  rq_address,
  output logic [9:0]   rq_queue,
  output logic [3:0]   rq_count,
  output logic [15:0]  rq_index,
  output logic [1:0]   rq_owner,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_address,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  localparam int ENTRY_BITS = $clog2(CACHE_ENTRIES);
  localparam int PAYLOAD = 55;
  localparam int FILLS = 4;
  localparam int LOCKS = 11;
  localparam int LOCKS_MOVING = 4;   // dequeue stage 1, the first of the stages 1 to 7 in the lock list

  logic clk;

  assign clk = core_clk;

  // Chains are stitched in the layout flow
  assign scan_out = 10'd0;

  // BOUNDARY REGISTERS
  logic         rst_n;
  logic         db_valid_q;
  logic [1:0]   db_host_q;
  logic [9:0]   db_queue_q;
  logic [15:0]  db_producer_q;
  logic         cpl_valid_q;
  logic [9:0]   cpl_queue_q;
  logic [2:0]   cpl_count_q;
  logic         cpl_error_q;
  logic [15:0]  cpl_index_q;
  logic         dq_valid_q;
  logic         dq_select_q;     // copy of dq_valid_q for the tag comparators
  logic [9:0]   dq_queue_q;
  logic         dq_tick_q;
  logic         act_credit_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [15:0]  cfg_address_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      dq_valid_q <= 1'b0;
      dq_select_q <= 1'b0;
      dq_tick_q <= 1'b0;
      act_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      db_valid_q <= db_valid;
      cpl_valid_q <= cpl_valid;
      dq_valid_q <= dq_valid;
      dq_select_q <= dq_valid;
      dq_tick_q <= dq_tick;
      act_credit_q <= act_credit;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    db_host_q <= db_host;
    db_queue_q <= db_queue;
    db_producer_q <= db_producer;
    cpl_queue_q <= cpl_queue;
    cpl_count_q <= cpl_count;
    cpl_error_q <= cpl_error;
    cpl_index_q <= cpl_index;
    dq_queue_q <= dq_queue;
    cfg_write_q <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_wdata_q <= cfg_wdata;
  end

  // RESET WALK OVER THE 256 ROWS
  logic       walking;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_row <= 8'd0;
    end else if (walking) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'd255) begin
        walking <= 1'b0;
      end
    end
  end

  // CACHE
  logic [CACHE_ENTRIES-1:0][9:0]   cache_tag;
  logic [CACHE_ENTRIES-1:0][1:0]   cache_state;
  logic [CACHE_ENTRIES-1:0]        cache_dirty;
  logic [CACHE_ENTRIES-1:0]        cache_active;
  logic [ENTRY_BITS-1:0]           dequeue_read_entry;
  context_t                        dequeue_read_data;
  logic [ENTRY_BITS-1:0]           doorbell_read_entry;
  context_t                        doorbell_read_data;
  logic [ENTRY_BITS-1:0]           completion_read_entry;
  context_t                        completion_read_data;
  logic [1:0]                      allocate_valid;
  logic [1:0][ENTRY_BITS-1:0]      allocate_entry;
  logic [1:0][9:0]                 allocate_tag;
  logic [1:0][1:0]                 allocate_state;
  logic [1:0]                      issue_valid;
  logic [1:0][ENTRY_BITS-1:0]      issue_entry;
  logic [FILLS-1:0]                fill_valid;
  logic [FILLS-1:0][ENTRY_BITS-1:0] fill_entry;
  context_t [FILLS-1:0]            fill_data;
  logic [FILLS-1:0]                fill_dirty;

  logic                            doorbell_write;
  logic [ENTRY_BITS-1:0]           doorbell_write_entry;
  logic [GROUPS-1:0]               doorbell_write_groups;
  context_t                        doorbell_write_data;
  logic                            doorbell_activation;
  logic                            doorbell_activation_if_accepted;
  logic [9:0]                      doorbell_activation_queue;
  logic                            completion_write;
  logic [ENTRY_BITS-1:0]           completion_write_entry;
  logic [15:0]                     completion_write_value;
  logic                            release_write;
  logic [ENTRY_BITS-1:0]           release_write_entry;
  logic                            release_write_scrub;
  context_t                        release_write_data;

  txq_bank_cache #(
    .ENTRIES    (CACHE_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS),
    .FILLS      (FILLS)
  ) u_cache (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .tag                   (cache_tag),
    .state                 (cache_state),
    .dirty                 (cache_dirty),
    .active                (cache_active),
    .dequeue_read_entry    (dequeue_read_entry),
    .dequeue_read_data     (dequeue_read_data),
    .doorbell_read_entry   (doorbell_read_entry),
    .doorbell_read_data    (doorbell_read_data),
    .completion_read_entry (completion_read_entry),
    .completion_read_data  (completion_read_data),
    .allocate_valid        (allocate_valid),
    .allocate_entry        (allocate_entry),
    .allocate_tag          (allocate_tag),
    .allocate_state        (allocate_state),
    .issue_valid           (issue_valid),
    .issue_entry           (issue_entry),
    .fill_valid            (fill_valid),
    .fill_entry            (fill_entry),
    .fill_data             (fill_data),
    .fill_dirty            (fill_dirty),
    .doorbell_write        (doorbell_write),
    .doorbell_entry        (doorbell_write_entry),
    .doorbell_groups       (doorbell_write_groups),
    .doorbell_data         (doorbell_write_data),
    .completion_write      (completion_write),
    .completion_entry      (completion_write_entry),
    .completion_value      (completion_write_value),
    .release_write         (release_write),
    .release_entry         (release_write_entry),
    .release_scrub         (release_write_scrub),
    .release_data          (release_write_data)
  );

  // VICTIM BUFFER
  logic [3:0][1:0]   victim_state;
  logic [3:0][9:0]   victim_tag;
  context_t [3:0]    victim_data;
  logic [1:0]        reserve_valid;
  logic [1:0][1:0]   reserve_slot;
  logic [1:0][9:0]   reserve_tag;
  logic [1:0]        victim_write;
  logic [1:0][1:0]   victim_write_slot;
  context_t [1:0]    victim_write_data;
  logic [3:0]        victim_release;
  logic [3:0]        victim_moving;

  txq_bank_victim u_victim (
    .clk           (clk),
    .rst_n         (rst_n),
    .state         (victim_state),
    .tag           (victim_tag),
    .data          (victim_data),
    .reserve_valid (reserve_valid),
    .reserve_slot  (reserve_slot),
    .reserve_tag   (reserve_tag),
    .write_valid   (victim_write),
    .write_slot    (victim_write_slot),
    .write_data    (victim_write_data),
    .release_slot  (victim_release)
  );

  // MISS QUEUE
  logic [2:0]                    miss_count;
  logic [3:0]                    miss_valid;
  logic [3:0]                    miss_pipe;
  logic [3:0][9:0]               miss_queue;
  logic [3:0][ENTRY_BITS-1:0]    miss_entry;
  logic [3:0][PAYLOAD-1:0]       miss_payload;
  logic [1:0]                    miss_push;
  logic [1:0][ENTRY_BITS-1:0]    miss_push_entry;
  logic [1:0][9:0]               update_queue;
  logic [1:0][9:0]               update_match_queue;
  logic [1:0][PAYLOAD-1:0]       update_payload;
  logic                          replay_valid;
  logic                          replay_pipe;

  txq_bank_miss_queue #(
    .ENTRY_BITS (ENTRY_BITS),
    .PAYLOAD    (PAYLOAD)
  ) u_miss_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .count        (miss_count),
    .valid        (miss_valid),
    .pipe         (miss_pipe),
    .queue        (miss_queue),
    .entry        (miss_entry),
    .payload      (miss_payload),
    .push_valid   (miss_push),
    .push_queue   (update_queue),
    .push_entry   (miss_push_entry),
    .push_payload (update_payload),
    .pop          (replay_valid)
  );

  // STAGE 0 LOOKUP
  logic                          dequeue_lookup_valid;
  logic                          dequeue_lookup_scrub;
  logic [9:0]                    dequeue_lookup_queue;
  logic [9:0]                    dequeue_decision_queue;
  logic [9:0]                    dequeue_scrub_queue;
  logic [2:0]                    dequeue_result;
  logic [ENTRY_BITS-1:0]         dequeue_entry;
  logic                          dequeue_evict;
  logic [1:0]                    dequeue_evict_slot;
  logic [1:0]                    dequeue_source_slot;
  logic [1:0]                    update_valid;
  logic [1:0]                    update_lookup;
  logic [1:0]                    update_advance;
  logic [1:0][1:0]               update_action;
  logic [1:0][ENTRY_BITS-1:0]    update_entry;
  logic [1:0]                    update_evict;
  logic [1:0][1:0]               update_evict_slot;
  logic [1:0][1:0]               update_source_slot;
  logic [LOCKS-1:0]              lock_valid;
  logic [LOCKS-1:0][ENTRY_BITS-1:0] lock_entry;
  logic [3:0][1:0]               slice_use;
  logic [3:0][7:0]               slice_row;
  logic [3:0][1:0]               slice_slot;
  logic [ENTRY_BITS-1:0]         fill_issue_entry;
  logic [1:0]                    fill_issue_slice;

  assign dequeue_lookup_scrub = !dq_select_q;

  txq_bank_lookup #(
    .ENTRIES      (CACHE_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS),
    .LOCKS        (LOCKS),
    .LOCKS_MOVING (LOCKS_MOVING)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .walking             (walking),
    .tag                 (cache_tag),
    .state               (cache_state),
    .dirty               (cache_dirty),
    .active              (cache_active),
    .victim_state        (victim_state),
    .victim_tag          (victim_tag),
    .victim_moving       (victim_moving),
    .miss_count          (miss_count),
    .miss_valid          (miss_valid),
    .miss_head_pipe      (miss_pipe[0]),
    .miss_queue          (miss_queue),
    .miss_entry          (miss_entry),
    .lock_valid          (lock_valid),
    .lock_entry          (lock_entry),
    .dequeue_valid       (dequeue_lookup_valid),
    .dequeue_scrub       (dequeue_lookup_scrub),
    .dequeue_queue       (dequeue_lookup_queue),
    .dequeue_decision_queue (dequeue_decision_queue),
    .dequeue_scrub_queue (dequeue_scrub_queue),
    .dequeue_result      (dequeue_result),
    .dequeue_entry       (dequeue_entry),
    .dequeue_evict       (dequeue_evict),
    .dequeue_evict_slot  (dequeue_evict_slot),
    .dequeue_source_slot (dequeue_source_slot),
    .update_valid        (update_valid),
    .update_lookup       (update_lookup),
    .update_queue        (update_queue),
    .update_match_queue  (update_match_queue),
    .update_advance      (update_advance),
    .update_action       (update_action),
    .update_entry        (update_entry),
    .update_evict        (update_evict),
    .update_evict_slot   (update_evict_slot),
    .update_source_slot  (update_source_slot),
    .miss_push           (miss_push),
    .miss_push_entry     (miss_push_entry),
    .replay_valid        (replay_valid),
    .replay_pipe         (replay_pipe),
    .allocate_valid      (allocate_valid),
    .allocate_entry      (allocate_entry),
    .allocate_tag        (allocate_tag),
    .allocate_state      (allocate_state),
    .issue_valid         (issue_valid),
    .issue_entry         (issue_entry),
    .reserve_valid       (reserve_valid),
    .reserve_slot        (reserve_slot),
    .reserve_tag         (reserve_tag),
    .victim_release      (victim_release),
    .slice_use           (slice_use),
    .slice_row           (slice_row),
    .slice_slot          (slice_slot),
    .fill_issue_entry    (fill_issue_entry),
    .fill_issue_slice    (fill_issue_slice)
  );

  // DOORBELL SLOT
  logic                    doorbell_victim_fill;
  logic [ENTRY_BITS-1:0]   doorbell_victim_fill_entry;
  context_t                doorbell_victim_fill_data;
  logic [1:0]              doorbell_victim_fill_slot;
  logic                    doorbell_victim_write;
  logic [1:0]              doorbell_victim_write_slot;
  context_t                doorbell_victim_write_data;
  logic                    doorbell_stage1_busy;
  logic [ENTRY_BITS-1:0]   doorbell_stage1_entry;
  logic                    doorbell_stage2_busy;
  logic [ENTRY_BITS-1:0]   doorbell_stage2_entry;
  logic                    activation_room;
  logic                    cfg_response;
  logic [31:0]             cfg_response_data;
  logic                    completion_dropped;
  logic                    completion_error;
  logic                    retry_outcome;
  logic                    profile_request;
  logic                    profile_write;
  logic [7:0]              profile_row;
  logic [33:0]             profile_wdata;
  logic                    profile_done;
  logic [33:0]             profile_data;
  logic                    doorbell_write_bypass;
  logic [15:0]             doorbell_write_producer;
  logic                    doorbell_write_tokens;
  logic [23:0]             doorbell_write_tokens_value;
  logic [15:0]             doorbell_next_producer;
  logic                    doorbell_next_setup;
  logic [ENTRY_BITS-1:0]   doorbell_next_setup_entry;

  txq_bank_doorbell #(
    .ENTRY_BITS (ENTRY_BITS),
    .PAYLOAD    (PAYLOAD)
  ) u_doorbell (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .walking                (walking),
    .db_valid               (db_valid_q),
    .db_host                (db_host_q),
    .db_queue               (db_queue_q),
    .db_producer            (db_producer_q),
    .db_credit_pulse        (db_credit),
    .cfg_valid              (cfg_valid_q),
    .cfg_write              (cfg_write_q),
    .cfg_address            (cfg_address_q),
    .cfg_wdata              (cfg_wdata_q),
    .cfg_response           (cfg_response),
    .cfg_response_data      (cfg_response_data),
    .lookup_valid           (update_valid[0]),
    .lookup_needed          (update_lookup[0]),
    .lookup_queue           (update_queue[0]),
    .lookup_match_queue     (update_match_queue[0]),
    .lookup_payload         (update_payload[0]),
    .advance                (update_advance[0]),
    .action                 (update_action[0]),
    .entry                  (update_entry[0]),
    .evict                  (update_evict[0]),
    .evict_slot             (update_evict_slot[0]),
    .source_slot            (update_source_slot[0]),
    .activation_room        (activation_room),
    .replay                 (replay_valid && !replay_pipe),
    .replay_queue           (miss_queue[0]),
    .replay_entry           (miss_entry[0]),
    .replay_payload         (miss_payload[0]),
    .read_entry             (doorbell_read_entry),
    .read_data              (doorbell_read_data),
    .victim_data            (victim_data),
    .victim_fill            (doorbell_victim_fill),
    .victim_fill_entry      (doorbell_victim_fill_entry),
    .victim_fill_data       (doorbell_victim_fill_data),
    .victim_fill_slot       (doorbell_victim_fill_slot),
    .victim_write           (doorbell_victim_write),
    .victim_write_slot      (doorbell_victim_write_slot),
    .victim_write_data      (doorbell_victim_write_data),
    .stage1_busy            (doorbell_stage1_busy),
    .stage1_entry           (doorbell_stage1_entry),
    .stage2_busy            (doorbell_stage2_busy),
    .stage2_entry           (doorbell_stage2_entry),
    .completion_write       (completion_write),
    .completion_write_entry (completion_write_entry),
    .completion_write_value (completion_write_value),
    .release_write          (release_write),
    .release_write_entry    (release_write_entry),
    .release_write_scrub    (release_write_scrub),
    .release_write_data     (release_write_data),
    .write                  (doorbell_write),
    .write_entry            (doorbell_write_entry),
    .write_groups           (doorbell_write_groups),
    .write_data             (doorbell_write_data),
    .write_bypass           (doorbell_write_bypass),
    .write_producer         (doorbell_write_producer),
    .write_tokens           (doorbell_write_tokens),
    .write_tokens_value     (doorbell_write_tokens_value),
    .next_producer          (doorbell_next_producer),
    .next_setup             (doorbell_next_setup),
    .next_setup_entry       (doorbell_next_setup_entry),
    .activation             (doorbell_activation),
    .activation_if_accepted (doorbell_activation_if_accepted),
    .activation_queue       (doorbell_activation_queue),
    .completion_dropped     (completion_dropped),
    .completion_error       (completion_error),
    .retry_outcome          (retry_outcome),
    .profile_request        (profile_request),
    .profile_write          (profile_write),
    .profile_row            (profile_row),
    .profile_wdata          (profile_wdata),
    .profile_done           (profile_done),
    .profile_rdata          (profile_data)
  );

  // COMPLETION PIPELINE
  logic                    completion_victim_fill;
  logic [ENTRY_BITS-1:0]   completion_victim_fill_entry;
  context_t                completion_victim_fill_data;
  logic [1:0]              completion_victim_fill_slot;
  logic                    completion_victim_write;
  logic [1:0]              completion_victim_write_slot;
  context_t                completion_victim_write_data;
  logic                    completion_stage1_busy;
  logic [ENTRY_BITS-1:0]   completion_stage1_entry;
  logic                    completion_stage2_busy;
  logic [ENTRY_BITS-1:0]   completion_stage2_entry;

  assign update_lookup[1] = 1'b1;

  txq_bank_completion #(
    .ENTRY_BITS (ENTRY_BITS),
    .PAYLOAD    (PAYLOAD)
  ) u_completion (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .walking               (walking),
    .cpl_valid             (cpl_valid_q),
    .cpl_queue             (cpl_queue_q),
    .cpl_count             (cpl_count_q),
    .cpl_error             (cpl_error_q),
    .cpl_index             (cpl_index_q),
    .cpl_credit_pulse      (cpl_credit),
    .lookup_valid          (update_valid[1]),
    .lookup_queue          (update_queue[1]),
    .lookup_match_queue    (update_match_queue[1]),
    .lookup_payload        (update_payload[1]),
    .advance               (update_advance[1]),
    .action                (update_action[1]),
    .entry                 (update_entry[1]),
    .evict                 (update_evict[1]),
    .evict_slot            (update_evict_slot[1]),
    .source_slot           (update_source_slot[1]),
    .replay                (replay_valid && replay_pipe),
    .replay_entry          (miss_entry[0]),
    .replay_payload        (miss_payload[0][19:0]),
    .read_entry            (completion_read_entry),
    .read_data             (completion_read_data),
    .victim_data           (victim_data),
    .victim_fill           (completion_victim_fill),
    .victim_fill_entry     (completion_victim_fill_entry),
    .victim_fill_data      (completion_victim_fill_data),
    .victim_fill_slot      (completion_victim_fill_slot),
    .victim_write          (completion_victim_write),
    .victim_write_slot     (completion_victim_write_slot),
    .victim_write_data     (completion_victim_write_data),
    .stage1_busy           (completion_stage1_busy),
    .stage1_entry          (completion_stage1_entry),
    .stage2_busy           (completion_stage2_busy),
    .stage2_entry          (completion_stage2_entry),
    .doorbell_write        (doorbell_write),
    .doorbell_write_entry  (doorbell_write_entry),
    .doorbell_write_groups (doorbell_write_groups),
    .doorbell_write_data   (doorbell_write_data),
    .release_write         (release_write),
    .release_write_entry   (release_write_entry),
    .release_write_scrub   (release_write_scrub),
    .release_write_data    (release_write_data),
    .write                 (completion_write),
    .write_entry           (completion_write_entry),
    .write_value           (completion_write_value),
    .dropped               (completion_dropped),
    .error_taken           (completion_error)
  );

  // DEQUEUE PIPELINE
  logic [ENTRY_BITS-1:0]   update_fill_entry;
  context_t                update_fill_data;
  logic                    store_fill;
  logic [ENTRY_BITS-1:0]   store_fill_entry;
  context_t                store_fill_data;
  logic                    dequeue_victim_fill;
  logic [ENTRY_BITS-1:0]   dequeue_victim_fill_entry;
  context_t                dequeue_victim_fill_data;
  logic [1:0]              dequeue_victim_fill_slot;
  logic                    dequeue_victim_write;
  logic [1:0]              dequeue_victim_write_slot;
  context_t                dequeue_victim_write_data;
  logic [3:0][127:0]       slice_context;
  logic [3:0][31:0]        slice_tokens;
  logic                    sram_fill;
  logic [ENTRY_BITS-1:0]   sram_fill_entry;
  context_t                sram_fill_data;
  logic                    dequeue_profile_read;
  logic [7:0]              dequeue_profile_row;
  logic [6:0]              dequeue_lock_valid;
  logic [6:0][ENTRY_BITS-1:0] dequeue_lock_entry;

  txq_bank_dequeue #(
    .ENTRY_BITS (ENTRY_BITS),
    .FILLS      (FILLS)
  ) u_dequeue (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .walking                  (walking),
    .dq_valid                 (dq_valid_q),
    .dq_queue                 (dq_queue_q),
    .dq_tick                  (dq_tick_q),
    .profile_request          (profile_request),
    .lookup_valid             (dequeue_lookup_valid),
    .lookup_queue             (dequeue_lookup_queue),
    .lookup_decision_queue    (dequeue_decision_queue),
    .lookup_scrub_queue       (dequeue_scrub_queue),
    .lookup_result            (dequeue_result),
    .lookup_entry             (dequeue_entry),
    .lookup_evict             (dequeue_evict),
    .lookup_evict_slot        (dequeue_evict_slot),
    .lookup_source_slot       (dequeue_source_slot),
    .read_entry               (dequeue_read_entry),
    .read_data                (dequeue_read_data),
    .read_entry_valid         (cache_state[dequeue_read_entry] == ENTRY_VALID),
    .victim_data              (victim_data),
    .victim_fill              (dequeue_victim_fill),
    .victim_fill_entry        (dequeue_victim_fill_entry),
    .victim_fill_data         (dequeue_victim_fill_data),
    .victim_fill_slot         (dequeue_victim_fill_slot),
    .victim_write             (dequeue_victim_write),
    .victim_write_slot        (dequeue_victim_write_slot),
    .victim_write_data        (dequeue_victim_write_data),
    .slice_context            (slice_context),
    .slice_tokens             (slice_tokens),
    .sram_fill                (sram_fill),
    .sram_fill_entry          (sram_fill_entry),
    .sram_fill_data           (sram_fill_data),
    .profile_read             (dequeue_profile_read),
    .profile_row              (dequeue_profile_row),
    .profile_data             (profile_data),
    .fill_valid               ({doorbell_victim_fill || completion_victim_fill, dequeue_victim_fill, store_fill}),
    .fill_entry               ({update_fill_entry, dequeue_victim_fill_entry, store_fill_entry}),
    .fill_data                ({update_fill_data, dequeue_victim_fill_data, store_fill_data}),
    .doorbell_write           (doorbell_write),
    .doorbell_write_bypass    (doorbell_write_bypass),
    .doorbell_write_entry     (doorbell_write_entry),
    .doorbell_write_groups    (doorbell_write_groups),
    .doorbell_write_data      (doorbell_write_data),
    .doorbell_write_producer  (doorbell_write_producer),
    .doorbell_write_tokens    (doorbell_write_tokens),
    .doorbell_write_tokens_value (doorbell_write_tokens_value),
    .doorbell_write_activates (doorbell_activation_if_accepted),
    .completion_write         (completion_write),
    .completion_write_entry   (completion_write_entry),
    .completion_write_value   (completion_write_value),
    .doorbell_next_producer   (doorbell_next_producer),
    .doorbell_next_setup      (doorbell_next_setup),
    .doorbell_next_setup_entry (doorbell_next_setup_entry),
    .release_write            (release_write),
    .release_write_entry      (release_write_entry),
    .release_write_scrub      (release_write_scrub),
    .release_write_data       (release_write_data),
    .lock_valid               (dequeue_lock_valid),
    .lock_entry               (dequeue_lock_entry),
    .retry_outcome            (retry_outcome),
    .oc_valid                 (oc_valid),
    .oc_queue                 (oc_queue),
    .oc_code                  (oc_code),
    .oc_released              (oc_released),
    .rq_valid                 (rq_valid),
    .rq_address               (rq_address),
    .rq_queue                 (rq_queue),
    .rq_count                 (rq_count),
    .rq_index                 (rq_index),
    .rq_owner                 (rq_owner)
  );

  // SRAMS

  txq_bank_store #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .walking              (walking),
    .walk_row             (walk_row),
    .slice_use            (slice_use),
    .slice_row            (slice_row),
    .slice_slot           (slice_slot),
    .fill_issue_entry     (fill_issue_entry),
    .fill_issue_slice     (fill_issue_slice),
    .victim_data          (victim_data),
    .slice_context        (slice_context),
    .slice_tokens         (slice_tokens),
    .fill                 (store_fill),
    .fill_entry           (store_fill_entry),
    .fill_data            (store_fill_data),
    .dequeue_profile_read (dequeue_profile_read),
    .dequeue_profile_row  (dequeue_profile_row),
    .config_request       (profile_request),
    .config_write         (profile_write),
    .config_row           (profile_row),
    .config_wdata         (profile_wdata),
    .config_done          (profile_done),
    .profile_data         (profile_data)
  );

  // FILLS, VICTIM BUFFER TRAFFIC AND LOCKS
  always_comb begin
    fill_valid[0] = store_fill;
    fill_entry[0] = store_fill_entry;
    fill_data[0] = store_fill_data;
    fill_dirty[0] = 1'b0;
    fill_valid[1] = sram_fill;
    fill_entry[1] = sram_fill_entry;
    fill_data[1] = sram_fill_data;
    fill_dirty[1] = 1'b0;
    fill_valid[2] = dequeue_victim_fill;
    fill_entry[2] = dequeue_victim_fill_entry;
    fill_data[2] = dequeue_victim_fill_data;
    fill_dirty[2] = 1'b1;
    fill_valid[3] = doorbell_victim_fill || completion_victim_fill;
    fill_entry[3] = update_fill_entry;
    fill_data[3] = update_fill_data;
    fill_dirty[3] = 1'b1;
  end

  // The doorbell and completion pipelines never fill from the victim buffer in one cycle
  assign update_fill_entry = doorbell_victim_fill ? doorbell_victim_fill_entry : completion_victim_fill_entry;
  assign update_fill_data = doorbell_victim_fill ? doorbell_victim_fill_data : completion_victim_fill_data;

  // A fill from the victim buffer moves the copy, so the buffer entry is freed
  always_comb begin
    victim_moving = 4'd0;
    if (dequeue_victim_fill) begin
      victim_moving[dequeue_victim_fill_slot] = 1'b1;
    end
    if (doorbell_victim_fill) begin
      victim_moving[doorbell_victim_fill_slot] = 1'b1;
    end
    if (completion_victim_fill) begin
      victim_moving[completion_victim_fill_slot] = 1'b1;
    end
  end

  always_comb begin
    victim_write[0] = dequeue_victim_write;
    victim_write_slot[0] = dequeue_victim_write_slot;
    victim_write_data[0] = dequeue_victim_write_data;
    victim_write[1] = doorbell_victim_write || completion_victim_write;
    victim_write_slot[1] = doorbell_victim_write ? doorbell_victim_write_slot : completion_victim_write_slot;
    victim_write_data[1] = doorbell_victim_write ? doorbell_victim_write_data : completion_victim_write_data;
  end

  assign lock_valid = {dequeue_lock_valid, doorbell_stage1_busy, doorbell_stage2_busy,
                       completion_stage1_busy, completion_stage2_busy};
  assign lock_entry = {dequeue_lock_entry, doorbell_stage1_entry, doorbell_stage2_entry,
                       completion_stage1_entry, completion_stage2_entry};

  // ACTIVATIONS
  txq_bank_activation #(
    .CREDITS (4)
  ) u_activation (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (doorbell_activation),
    .push_queue (doorbell_activation_queue),
    .act_credit (act_credit_q),
    .room       (activation_room),
    .act_valid  (act_valid),
    .act_queue  (act_queue)
  );

  // CONFIGURATION RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= cfg_response;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= cfg_response_data;
  end

endmodule
