// Fixed-latency dequeue pipeline with the token scrubber and the release arithmetic.
module txq_bank_dequeue
  import txq_bank_pkg::*;
#(
  parameter int ENTRY_BITS = 5,
  parameter int FILLS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          walking,

  // Boundary registers
  input  logic                          dq_valid,
  input  logic [9:0]                    dq_queue,
  input  logic                          dq_tick,
  input  logic                          profile_request,

  // Stage 0 to the lookup
  output logic                          lookup_valid,
  output logic [9:0]                    lookup_queue,
  output logic [9:0]                    lookup_decision_queue,
  output logic [9:0]                    lookup_scrub_queue,
  input  logic [2:0]                    lookup_result,
  input  logic [ENTRY_BITS-1:0]         lookup_entry,
  input  logic                          lookup_evict,
  input  logic [1:0]                    lookup_evict_slot,
  input  logic [1:0]                    lookup_source_slot,

  // Stage 1: read port and victim buffer
  output logic [ENTRY_BITS-1:0]         read_entry,
  input  context_t                      read_data,
  input  logic                          read_entry_valid,
  input  context_t [3:0]                victim_data,
  output logic                          victim_fill,
  output logic [ENTRY_BITS-1:0]         victim_fill_entry,
  output context_t                      victim_fill_data,
  output logic [1:0]                    victim_fill_slot,
  output logic                          victim_write,
  output logic [1:0]                    victim_write_slot,
  output context_t                      victim_write_data,

  // Stage 3: SRAM data and the fill of the entry
  input  logic [3:0][127:0]             slice_context,
  input  logic [3:0][31:0]              slice_tokens,
  output logic                          sram_fill,
  output logic [ENTRY_BITS-1:0]         sram_fill_entry,
  output context_t                      sram_fill_data,
  output logic                          profile_read,
  output logic [7:0]                    profile_row,
  input  logic [33:0]                   profile_data,   // registered at the macro, for stage 5

  // Fills of this cycle from elsewhere, for operations waiting on one
  input  logic [FILLS-2:0]              fill_valid,
  input  logic [FILLS-2:0][ENTRY_BITS-1:0] fill_entry,
  input  context_t [FILLS-2:0]          fill_data,

  // Writes of this cycle from the doorbell slot and the completion pipeline
  input  logic                          doorbell_write,
  input  logic                          doorbell_write_bypass,   // a doorbell, not a configuration write
  input  logic [ENTRY_BITS-1:0]         doorbell_write_entry,
  input  logic [GROUPS-1:0]             doorbell_write_groups,
  input  context_t                      doorbell_write_data,
  input  logic [15:0]                   doorbell_write_producer,       // with the producer group
  input  logic                          doorbell_write_tokens,
  input  logic [23:0]                   doorbell_write_tokens_value,   // stamp and tokens
  input  logic                          doorbell_write_activates,   // if the doorbell is accepted
  input  logic                          completion_write,
  input  logic [ENTRY_BITS-1:0]         completion_write_entry,
  input  logic [15:0]                   completion_write_value,
  // Producer of the doorbell that writes in the next cycle
  input  logic [15:0]                   doorbell_next_producer,
  // A +2 write in the next cycle and its entry
  input  logic                          doorbell_next_setup,
  input  logic [ENTRY_BITS-1:0]         doorbell_next_setup_entry,

  // The release write
  output logic                          release_write,
  output logic [ENTRY_BITS-1:0]         release_write_entry,
  output logic                          release_write_scrub,
  output context_t                      release_write_data,

  // Entries held by the stages 1 to 7
  output logic [6:0]                    lock_valid,
  output logic [6:0][ENTRY_BITS-1:0]    lock_entry,
  output logic                          retry_outcome,

  // Outcome and request, the bank's output registers
  output logic                          oc_valid,
  output logic [9:0]                    oc_queue,
  output logic [2:0]                    oc_code,
  output logic                          oc_released,
  output logic                          rq_valid,
  output logic [63:0]                   rq_address,
  output logic [9:0]                    rq_queue,
  output logic [3:0]                    rq_count,
  output logic [15:0]                   rq_index,
  output logic [1:0]                    rq_owner
);

  localparam logic [2:0] RESULT_HIT = 3'd0;
  localparam logic [2:0] RESULT_WAIT = 3'd1;
  localparam logic [2:0] RESULT_TAKEOVER = 3'd2;
  localparam logic [2:0] RESULT_VICTIM = 3'd3;
  localparam logic [2:0] RESULT_SRAM = 3'd4;
  localparam logic [2:0] RESULT_RETRY = 3'd5;
  localparam logic [2:0] RESULT_DROP = 3'd6;

  // Release stage results, for forwarding
  logic                   x_write;
  logic                   x_decision;
  logic [ENTRY_BITS-1:0]  x_entry;
  logic [15:0]            x_fetch_in;
  logic [15:0]            x_doorbell_posted;     // posted with the next doorbell, after the release
  logic [15:0]            x_fetch;
  logic [15:0]            x_posted;
  logic [16:0]            x_to_end;
  logic                   x_active;
  logic [15:0]            x_tokens;
  logic [16:0]            x_room;
  logic [7:0]             x_stamp;

  // Merge of this cycle's doorbell-slot and completion writes (the release is forwarded apart)
  function automatic context_t merge(context_t copy, logic [ENTRY_BITS-1:0] entry);
    return overlay(copy, doorbell_write && (doorbell_write_entry == entry), doorbell_write_groups, doorbell_write_data,
                   completion_write && (completion_write_entry == entry), completion_write_value,
                   1'b0, 1'b0, copy);
  endfunction

  // Merge including the release, for the raw copies of stages 1 to 4
  function automatic context_t merge_all(context_t copy, logic [ENTRY_BITS-1:0] entry);
    return overlay(copy, doorbell_write && (doorbell_write_entry == entry), doorbell_write_groups, doorbell_write_data,
                   completion_write && (completion_write_entry == entry), completion_write_value,
                   x_write && (x_entry == entry), !x_decision, release_write_data);
  endfunction

  // A decision whose entry takes a +2 write in any cycle from its profile read at stage 3 up to
  // its release is answered RETRY, so that none mixes the old and the new configuration. The
  // write is known a cycle ahead, which keeps the mark off the release's paths.
  function automatic logic setup_ahead(logic [ENTRY_BITS-1:0] entry);
    return doorbell_next_setup && (doorbell_next_setup_entry == entry);
  endfunction

  // STAGE 0: DECISION OR SCRUB
  logic [7:0] tick_count;
  logic [7:0] scrub_budget;
  logic [9:0] scrub_pointer;
  logic       scrub_issue;
  logic       scrub_taken;

  assign scrub_issue = !dq_valid && (scrub_budget != 8'd0) && !walking && !profile_request;
  assign lookup_valid = dq_valid || scrub_issue;
  assign lookup_queue = dq_valid ? dq_queue : scrub_pointer;
  assign lookup_decision_queue = dq_queue;
  assign lookup_scrub_queue = scrub_pointer;
  assign scrub_taken = scrub_issue && (lookup_result != RESULT_DROP);

  // Eight scrubs a tick; one that finds no victim is tried again in the next empty slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 8'd0;
      scrub_budget <= 8'd0;
      scrub_pointer <= 10'd0;
    end else begin
      if (dq_tick) begin
        tick_count <= tick_count + 8'd1;
      end
      if (dq_tick) begin
        scrub_budget <= (scrub_budget > 8'd247) ? 8'd255 : (scrub_budget + 8'd8 - 8'(scrub_taken));
      end else if (scrub_taken) begin
        scrub_budget <= scrub_budget - 8'd1;
      end
      if (scrub_taken) begin
        scrub_pointer <= scrub_pointer + 10'd1;
      end
    end
  end

  // STAGE 1
  logic [1:0]             s1_kind;
  logic [9:0]             s1_queue;
  logic [7:0]             s1_tick;
  logic [ENTRY_BITS-1:0]  s1_entry;
  logic [ENTRY_BITS-1:0]  s1_lock_entry;     // copy for the lock, apart from the read port's load
  logic [2:0]             s1_result;
  logic                   s1_evict;
  logic [1:0]             s1_evict_slot;
  logic [1:0]             s1_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_kind <= KIND_NONE;
    end else if (!lookup_valid || (lookup_result == RESULT_DROP)) begin
      s1_kind <= KIND_NONE;
    end else if (lookup_result == RESULT_RETRY) begin
      s1_kind <= KIND_RETRY;
    end else begin
      s1_kind <= dq_valid ? KIND_DECISION : KIND_SCRUB;
    end
  end

  always_ff @(posedge clk) begin
    s1_queue <= lookup_queue;
    s1_tick <= tick_count;
    s1_entry <= lookup_entry;
    s1_lock_entry <= lookup_entry;
    s1_result <= lookup_result;
    s1_evict <= lookup_evict && lookup_valid;
    s1_evict_slot <= lookup_evict_slot;
    s1_source <= lookup_source_slot;
  end

  logic      s1_live;
  logic      s1_have;
  context_t  s1_data;

  assign s1_live = (s1_kind == KIND_DECISION) || (s1_kind == KIND_SCRUB);
  assign read_entry = s1_entry;
  assign victim_write = s1_live && s1_evict;
  assign victim_write_slot = s1_evict_slot;
  assign victim_write_data = read_data;
  assign victim_fill = s1_live && (s1_result == RESULT_VICTIM);
  assign victim_fill_entry = s1_entry;
  assign victim_fill_data = victim_data[s1_source];
  assign victim_fill_slot = s1_source;

  // Data for stage 2: the entry, the victim buffer, or a fill that completes now
  always_comb begin
    s1_have = 1'b0;
    s1_data = merge_all(read_data, s1_entry);
    if (s1_result == RESULT_VICTIM) begin
      s1_have = 1'b1;
      s1_data = victim_data[s1_source];
    end else if ((s1_result == RESULT_HIT) || ((s1_result == RESULT_WAIT) && read_entry_valid)) begin
      s1_have = 1'b1;
    end else if ((s1_result == RESULT_WAIT) && catch_fill(s1_entry)) begin
      s1_have = 1'b1;
      s1_data = caught_fill(s1_entry);
    end
  end

  // STAGES 2 AND 3: RAW COPIES, WAITING FOR A FILL WHERE NEEDED
  logic [1:0]             s2_kind;
  logic [9:0]             s2_queue;
  logic [7:0]             s2_tick;
  logic [ENTRY_BITS-1:0]  s2_entry;
  logic                   s2_sram;
  logic                   s2_have;
  context_t               s2_data;
  logic [1:0]             s3_kind;
  logic [9:0]             s3_queue;
  logic [7:0]             s3_tick;
  logic [ENTRY_BITS-1:0]  s3_entry;
  logic                   s3_sram;
  logic                   s3_have;
  context_t               s3_data;
  logic                   s3_crossed;     // met a +2 write of its entry

  // Every fill of the cycle: the others and this pipeline's own at stage 3
  logic [FILLS-1:0]                  any_fill_valid;
  logic [FILLS-1:0][ENTRY_BITS-1:0]  any_fill_entry;
  context_t [FILLS-1:0]              any_fill_data;

  assign any_fill_valid = {sram_fill, fill_valid};
  assign any_fill_entry = {sram_fill_entry, fill_entry};
  assign any_fill_data = {sram_fill_data, fill_data};

  function automatic logic catch_fill(logic [ENTRY_BITS-1:0] entry);
    logic hit;
    hit = 1'b0;
    for (int f = 0; f < FILLS; f++) begin
      if (any_fill_valid[f] && (any_fill_entry[f] == entry)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic context_t caught_fill(logic [ENTRY_BITS-1:0] entry);
    context_t value;
    value = any_fill_data[0];
    for (int f = 0; f < FILLS; f++) begin
      if (any_fill_valid[f] && (any_fill_entry[f] == entry)) begin
        value = any_fill_data[f];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_kind <= KIND_NONE;
      s3_kind <= KIND_NONE;
    end else begin
      s2_kind <= s1_kind;
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_tick <= s1_tick;
    s2_entry <= s1_entry;
    s2_sram <= (s1_result == RESULT_SRAM) || (s1_result == RESULT_TAKEOVER);
    s2_have <= s1_have;
    s2_data <= s1_data;

    s3_queue <= s2_queue;
    s3_tick <= s2_tick;
    s3_entry <= s2_entry;
    s3_sram <= s2_sram;
    s3_crossed <= setup_ahead(s2_entry);
    if (s2_have) begin
      s3_have <= 1'b1;
      s3_data <= merge_all(s2_data, s2_entry);
    end else if (!s2_sram && catch_fill(s2_entry)) begin
      s3_have <= 1'b1;
      s3_data <= caught_fill(s2_entry);
    end else begin
      s3_have <= 1'b0;
      s3_data <= s2_data;
    end
  end

  // Stage 3 takes the SRAM data and fills the entry with it
  logic      s3_live;
  context_t  s3_view;

  assign s3_live = (s3_kind == KIND_DECISION) || (s3_kind == KIND_SCRUB);

  // Stage 3 never waits on its own fill
  always_comb begin
    if (s3_sram) begin
      s3_view = from_rows(slice_context[s3_queue[1:0]], slice_tokens[s3_queue[1:0]]);
    end else if (s3_have) begin
      s3_view = s3_data;
    end else begin
      s3_view = fill_data[0];
      for (int f = 0; f < FILLS - 1; f++) begin
        if (fill_valid[f] && (fill_entry[f] == s3_entry)) begin
          s3_view = fill_data[f];
        end
      end
    end
  end

  assign sram_fill = s3_live && s3_sram;
  assign sram_fill_entry = s3_entry;
  assign sram_fill_data = s3_view;
  assign profile_read = s3_live;
  assign profile_row = s3_view.profile;

  // STAGE 4
  logic [1:0]             s4_kind;
  logic [9:0]             s4_queue;
  logic [7:0]             s4_tick;
  logic [ENTRY_BITS-1:0]  s4_entry;
  context_t               s4_data;
  logic                   s4_crossed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_kind <= KIND_NONE;
    end else begin
      s4_kind <= s3_kind;
    end
  end

  always_ff @(posedge clk) begin
    s4_queue <= s3_queue;
    s4_tick <= s3_tick;
    s4_entry <= s3_entry;
    s4_data <= merge_all(s3_view, s3_entry);
    s4_crossed <= s3_crossed || setup_ahead(s3_entry);
  end

  // STAGE 5: THE PROFILE ARRIVES
  logic [1:0]             s5_kind;
  logic [9:0]             s5_queue;
  logic [7:0]             s5_tick;
  logic [ENTRY_BITS-1:0]  s5_entry;
  context_t               s5_data;
  logic [7:0]             s5_elapsed;     // ticks since the stamp, taken a stage early
  logic                   s5_crossed;
  context_t               s4_merged;

  assign s4_merged = merge_all(s4_data, s4_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_kind <= KIND_NONE;
    end else begin
      s5_kind <= s4_kind;
    end
  end

  always_ff @(posedge clk) begin
    s5_queue <= s4_queue;
    s5_tick <= s4_tick;
    s5_entry <= s4_entry;
    s5_data <= s4_merged;
    s5_crossed <= s4_crossed || setup_ahead(s4_entry);
    if (x_write && (x_entry == s4_entry)) begin
      s5_elapsed <= s4_tick - x_stamp;
    end else if (doorbell_write_tokens && (doorbell_write_entry == s4_entry)) begin
      s5_elapsed <= s4_tick - doorbell_write_tokens_value[23:16];
    end else begin
      s5_elapsed <= s4_tick - s4_data.stamp;
    end
  end

  logic        s5_limited;
  logic [15:0] s5_rate;
  context_t    s5_view;
  logic        s5_x_same;
  logic        s5_xd_same;
  logic [23:0] s5_increment;
  logic [23:0] s5_increment_written;
  logic        s5_doorbell_tokens;
  logic        s5_doorbell_hit;
  logic [15:0] s5_doorbell_producer;
  logic [15:0] s5_doorbell_fetch;
  logic [3:0]  s5_doorbell_size;
  logic [15:0] s5_doorbell_posted;
  logic [7:0]  s5_elapsed_written;

  assign s5_limited = (profile_data[33:32] != 2'd0);
  assign s5_rate = (s5_limited && (profile_data[15:0] == 16'd0)) ? 16'd1 : profile_data[15:0];
  assign s5_view = merge(s5_data, s5_entry);
  assign s5_x_same = x_write && (x_entry == s5_entry);
  assign s5_xd_same = s5_x_same && x_decision;
  // Posted work with a same-cycle doorbell-slot write, selected after the subtraction
  assign s5_doorbell_hit = doorbell_write && (doorbell_write_entry == s5_entry);
  assign s5_doorbell_producer = doorbell_write_groups[GROUP_PRODUCER] ? doorbell_write_producer : s5_data.producer;
  assign s5_doorbell_fetch = doorbell_write_groups[GROUP_FETCH] ? doorbell_write_data.fetch : s5_data.fetch;
  assign s5_doorbell_posted = s5_doorbell_producer - s5_doorbell_fetch;
  assign s5_doorbell_size = doorbell_write_groups[GROUP_SETUP] ? doorbell_write_data.size : s5_data.size;

  // A same-cycle configuration write of the stamp has a product of its own, chosen in stage 6,
  // so that the multiplier does not wait for the entry comparison.
  assign s5_doorbell_tokens = doorbell_write_tokens && (doorbell_write_entry == s5_entry);
  assign s5_elapsed_written = s5_tick - doorbell_write_tokens_value[23:16];
  assign s5_increment = s5_rate * s5_elapsed;
  assign s5_increment_written = s5_rate * s5_elapsed_written;

  // STAGE 6: REFILL
  logic [1:0]             s6_kind;
  logic [9:0]             s6_queue;
  logic [7:0]             s6_tick;
  logic [ENTRY_BITS-1:0]  s6_entry;
  context_t               s6_data;
  logic [15:0]            s6_posted;
  logic [16:0]            s6_to_end;
  logic [16:0]            s6_increment;   // held at 2^16, beyond which every burst is reached
  logic [16:0]            s6_increment_written;
  logic                   s6_written;
  logic [16:0]            s6_room;        // burst less tokens, negative above the burst
  logic                   s6_limited;
  logic [15:0]            s6_rate;
  logic [15:0]            s6_burst;
  logic                   s6_crossed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_kind <= KIND_NONE;
    end else begin
      s6_kind <= s5_kind;
    end
  end

  function automatic logic [16:0] to_end(logic [3:0] size, logic [15:0] fetch);
    return (17'd1 << size) - {1'b0, fetch & ((16'd1 << size) - 16'd1)};
  endfunction

  function automatic logic [16:0] held(logic [23:0] increment);
    return (increment[23:16] != 8'd0) ? 17'h10000 : {1'b0, increment[15:0]};
  endfunction

  always_ff @(posedge clk) begin
    s6_queue <= s5_queue;
    s6_increment_written <= held(s5_increment_written);
    s6_written <= s5_doorbell_tokens && !s5_x_same;
    s6_tick <= s5_tick;
    s6_entry <= s5_entry;
    s6_crossed <= s5_crossed || setup_ahead(s5_entry);
    s6_limited <= s5_limited;
    s6_rate <= s5_rate;
    s6_burst <= profile_data[31:16];
    s6_data <= s5_view;
    if (s5_xd_same) begin
      s6_data.fetch <= x_fetch;
      s6_data.active <= x_active;
      s6_posted <= x_posted;
      s6_to_end <= x_to_end;
    end else begin
      s6_posted <= s5_doorbell_hit ? s5_doorbell_posted : (s5_data.producer - s5_data.fetch);
      s6_to_end <= s5_doorbell_hit ? to_end(s5_doorbell_size, s5_doorbell_fetch) : to_end(s5_data.size, s5_data.fetch);
    end
    if (s5_x_same) begin
      // no refill within a tick, one tick's refill behind an older release
      s6_data.tokens <= x_tokens;
      s6_data.stamp <= x_stamp;
      s6_increment <= (s5_tick != x_stamp) ? {1'b0, s5_rate} : 17'd0;
      s6_room <= x_room;
    end else begin
      s6_increment <= held(s5_increment);
      s6_room <= s5_doorbell_tokens ? ({1'b0, profile_data[31:16]} - {1'b0, doorbell_write_tokens_value[15:0]})
                                   : ({1'b0, profile_data[31:16]} - {1'b0, s5_data.tokens});
    end
  end

  logic [16:0] s6_refill;
  logic        s6_capped;
  logic [15:0] s6_available;
  context_t    s6_view;
  logic        s6_x_same;
  logic        s6_xd_same;
  logic        s6_doorbell_same;

  // The cap is decided on the room left below the burst, beside the sum and not after it
  assign s6_refill = s6_written ? s6_increment_written : s6_increment;
  assign s6_capped = s6_room[16] || (s6_refill > {1'b0, s6_room[15:0]});
  assign s6_available = s6_capped ? s6_burst : (s6_data.tokens + s6_refill[15:0]);
  assign s6_view = merge(s6_data, s6_entry);
  assign s6_x_same = x_write && (x_entry == s6_entry);
  assign s6_xd_same = s6_x_same && x_decision;
  assign s6_doorbell_same = doorbell_write && (doorbell_write_entry == s6_entry)
                            && doorbell_write_groups[GROUP_PRODUCER];

  // STAGE 7: RELEASE
  logic [1:0]             s7_kind;
  logic [9:0]             s7_queue;
  logic [7:0]             s7_tick;
  logic [ENTRY_BITS-1:0]  s7_entry;
  context_t               s7_data;
  logic [15:0]            s7_posted;
  logic [15:0]            s7_posted_doorbell;     // with the doorbell that writes in this cycle
  logic [16:0]            s7_to_end;
  logic [15:0]            s7_available;
  logic [15:0]            s7_scrub_base;
  logic [15:0]            s7_scrub_increment;
  logic                   s7_limited;
  logic [15:0]            s7_burst;
  logic [15:0]            s7_doorbell_gap;
  logic                   s7_crossed;
  logic                   s7_retry;

  // The doorbell at stage 1 of its slot writes while this operation releases
  assign s7_doorbell_gap = doorbell_next_producer - x_fetch_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_kind <= KIND_NONE;
    end else begin
      s7_kind <= s6_kind;
    end
  end

  always_ff @(posedge clk) begin
    s7_queue <= s6_queue;
    s7_tick <= s6_tick;
    s7_entry <= s6_entry;
    s7_crossed <= s6_crossed || setup_ahead(s6_entry);
    s7_limited <= s6_limited;
    s7_burst <= s6_burst;
    s7_data <= s6_view;
    if (s6_xd_same) begin
      s7_data.fetch <= x_fetch;
      s7_data.active <= x_active;
      s7_posted <= x_posted;
      s7_to_end <= x_to_end;
      s7_posted_doorbell <= x_doorbell_posted;
    end else begin
      s7_posted <= s6_doorbell_same ? (doorbell_write_producer - s6_data.fetch) : s6_posted;
      s7_to_end <= s6_to_end;
      s7_posted_doorbell <= doorbell_next_producer - s6_data.fetch;
    end
    if (s6_x_same) begin
      s7_data.tokens <= x_tokens;
      s7_data.stamp <= x_stamp;
      s7_available <= x_tokens;
      s7_scrub_base <= x_tokens;
      s7_scrub_increment <= (s6_tick != x_stamp) ? s6_rate : 16'd0;
    end else begin
      s7_available <= s6_available;
      s7_scrub_base <= s6_available;
      s7_scrub_increment <= 16'd0;
    end
  end

  // The dequeue sees this cycle's doorbell, which comes first in the cycle. The doorbell's
  // acceptance is known late, so the release is worked out both without it (case 0) and with
  // it (case 1), and the acceptance only selects between the two.
  logic        s7_doorbell_now;
  logic [1:0][15:0] case_posted;
  logic [1:0]       case_active;
  logic [1:0]       case_null;
  logic [1:0][3:0]  case_count;
  logic [1:0][15:0] case_fetch;
  logic [1:0][15:0] case_posted_after;
  logic [1:0][16:0] case_to_end;
  logic [1:0][15:0] case_tokens;
  logic [1:0][16:0] case_room;
  logic [16:0] room_before;
  logic [16:0] room_scrub;
  logic [1:0][2:0]  case_outcome;
  logic [1:0][15:0] case_doorbell_posted;
  logic [3:0]  limit_end;
  logic [3:0]  limit_tokens;
  logic [16:0] scrub_sum;
  logic [15:0] scrub_tokens;
  logic        null_outcome;
  logic [3:0]  count;
  logic [2:0]  outcome;

  function automatic logic [3:0] cap8(logic [16:0] value);
    return (value[16:3] != 14'd0) ? 4'd8 : value[3:0];
  endfunction

  assign s7_doorbell_now = doorbell_write && doorbell_write_bypass && (doorbell_write_entry == s7_entry);
  assign s7_retry = (s7_kind == KIND_RETRY) || ((s7_kind == KIND_DECISION) && s7_crossed);

  assign limit_end = cap8(s7_to_end);
  assign limit_tokens = s7_limited ? cap8({1'b0, s7_available}) : 4'd8;
  assign scrub_sum = {1'b0, s7_scrub_base} + {1'b0, s7_scrub_increment};
  assign scrub_tokens = (scrub_sum > {1'b0, s7_burst}) ? s7_burst : scrub_sum[15:0];

  // Room below the burst of the operation at stage 5, for forwarding the tokens to it. A release
  // adds its count back to the room, so that the subtraction does not wait for the count.
  assign room_before = {1'b0, profile_data[31:16]} - {1'b0, s7_available};
  assign room_scrub = {1'b0, profile_data[31:16]} - {1'b0, scrub_tokens};

  assign case_posted[0] = s7_posted;
  assign case_posted[1] = s7_posted_doorbell;
  assign case_active[0] = s7_data.active;
  assign case_active[1] = s7_data.active || doorbell_write_activates;

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic [3:0]  limit_posted;
    logic [16:0] end_after;

    assign case_null[c] = !s7_data.enable || !case_active[c];
    assign limit_posted = cap8({1'b0, case_posted[c]});

    always_comb begin
      case_count[c] = limit_posted;
      if (limit_end < case_count[c]) begin
        case_count[c] = limit_end;
      end
      if (limit_tokens < case_count[c]) begin
        case_count[c] = limit_tokens;
      end
      if (case_null[c] || (s7_kind != KIND_DECISION) || s7_crossed) begin
        case_count[c] = 4'd0;
      end
    end

    assign end_after = s7_to_end - {13'd0, case_count[c]};
    assign case_fetch[c] = s7_data.fetch + {12'd0, case_count[c]};
    assign case_posted_after[c] = case_posted[c] - {12'd0, case_count[c]};
    assign case_to_end[c] = (end_after == 17'd0) ? (17'd1 << s7_data.size) : end_after;
    assign case_tokens[c] = x_decision ? (s7_limited ? (s7_available - {12'd0, case_count[c]}) : s7_available)
                                       : scrub_tokens;
    assign case_room[c] = x_decision ? (s7_limited ? (room_before + {13'd0, case_count[c]}) : room_before)
                                     : room_scrub;
    assign case_doorbell_posted[c] = s7_doorbell_gap - {12'd0, case_count[c]};

    always_comb begin
      if (s7_retry) begin
        case_outcome[c] = OUTCOME_RETRY;
      end else if (case_null[c]) begin
        case_outcome[c] = OUTCOME_NULL;
      end else if (case_posted_after[c] == 16'd0) begin
        case_outcome[c] = OUTCOME_EMPTY;
      end else if (s7_limited && (case_tokens[c] == 16'd0)) begin
        case_outcome[c] = OUTCOME_DEFER;
      end else begin
        case_outcome[c] = OUTCOME_KEEP;
      end
    end
  end

  assign null_outcome = case_null[s7_doorbell_now];
  assign count = case_count[s7_doorbell_now];
  assign outcome = case_outcome[s7_doorbell_now];

  assign x_decision = (s7_kind == KIND_DECISION);
  assign x_write = ((s7_kind == KIND_DECISION) && !null_outcome && !s7_crossed) || (s7_kind == KIND_SCRUB);
  assign x_entry = s7_entry;
  assign x_doorbell_posted = case_doorbell_posted[s7_doorbell_now];
  assign x_fetch_in = s7_data.fetch;
  assign x_fetch = case_fetch[s7_doorbell_now];
  assign x_posted = case_posted_after[s7_doorbell_now];
  assign x_to_end = case_to_end[s7_doorbell_now];
  assign x_active = (x_posted != 16'd0);
  assign x_tokens = case_tokens[s7_doorbell_now];
  assign x_room = case_room[s7_doorbell_now];
  assign x_stamp = s7_tick;

  always_comb begin
    release_write_data = s7_data;
    release_write_data.fetch = x_fetch;
    release_write_data.active = x_active;
    release_write_data.tokens = x_tokens;
    release_write_data.stamp = x_stamp;
  end

  assign release_write = x_write;
  assign release_write_entry = s7_entry;
  assign release_write_scrub = !x_decision;

  assign retry_outcome = s7_retry;

  // Request address: the offset reaches bit 18, the base starts at bit 12
  logic [18:0] offset;

  assign offset = {3'd0, s7_data.fetch & ((16'd1 << s7_data.size) - 16'd1)} << 4;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oc_valid <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      oc_valid <= (s7_kind == KIND_DECISION) || (s7_kind == KIND_RETRY);
      rq_valid <= (count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    oc_queue <= s7_queue;
    oc_code <= outcome;
    oc_released <= (count != 4'd0);
    rq_address <= {s7_data.base + {45'd0, offset[18:12]}, offset[11:0]};
    rq_queue <= s7_queue;
    rq_count <= count;
    rq_index <= s7_data.fetch;
    rq_owner <= s7_data.owner;
  end

  // LOCKS
  assign lock_valid = {(s7_kind == KIND_DECISION) || (s7_kind == KIND_SCRUB),
                       (s6_kind == KIND_DECISION) || (s6_kind == KIND_SCRUB),
                       (s5_kind == KIND_DECISION) || (s5_kind == KIND_SCRUB),
                       (s4_kind == KIND_DECISION) || (s4_kind == KIND_SCRUB),
                       s3_live,
                       (s2_kind == KIND_DECISION) || (s2_kind == KIND_SCRUB),
                       s1_live};
  assign lock_entry = {s7_entry, s6_entry, s5_entry, s4_entry, s3_entry, s2_entry, s1_lock_entry};

endmodule
