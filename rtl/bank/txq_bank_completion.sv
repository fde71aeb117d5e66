// Completion pipeline: checks each completion and moves the completion index on.
module txq_bank_completion
  import txq_bank_pkg::*;
#(
  parameter int ENTRY_BITS = 5,
  parameter int PAYLOAD = 55
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      walking,

  // Boundary registers
  input  logic                      cpl_valid,
  input  logic [9:0]                cpl_queue,
  input  logic [2:0]                cpl_count,
  input  logic                      cpl_error,
  input  logic [15:0]               cpl_index,
  output logic                      cpl_credit_pulse,

  // Stage 0 to the lookup
  output logic                      lookup_valid,
  output logic [9:0]                lookup_queue,
  output logic [9:0]                lookup_match_queue,   // copy for the tag comparators
  output logic [PAYLOAD-1:0]        lookup_payload,
  input  logic                      advance,
  input  logic [1:0]                action,
  input  logic [ENTRY_BITS-1:0]     entry,
  input  logic                      evict,
  input  logic [1:0]                evict_slot,
  input  logic [1:0]                source_slot,

  // Replay from the miss queue
  input  logic                      replay,
  input  logic [ENTRY_BITS-1:0]     replay_entry,
  input  logic [19:0]               replay_payload,

  // Stage 1: read port, victim buffer
  output logic [ENTRY_BITS-1:0]     read_entry,
  input  context_t                  read_data,
  input  context_t [3:0]            victim_data,
  output logic                      victim_fill,
  output logic [ENTRY_BITS-1:0]     victim_fill_entry,
  output context_t                  victim_fill_data,
  output logic [1:0]                victim_fill_slot,
  output logic                      victim_write,
  output logic [1:0]                victim_write_slot,
  output context_t                  victim_write_data,
  output logic                      stage1_busy,
  output logic [ENTRY_BITS-1:0]     stage1_entry,
  output logic                      stage2_busy,
  output logic [ENTRY_BITS-1:0]     stage2_entry,

  // This cycle's writes, for merging into the stage 2 copy
  input  logic                      doorbell_write,
  input  logic [ENTRY_BITS-1:0]     doorbell_write_entry,
  input  logic [GROUPS-1:0]         doorbell_write_groups,
  input  context_t                  doorbell_write_data,
  input  logic                      release_write,
  input  logic [ENTRY_BITS-1:0]     release_write_entry,
  input  logic                      release_write_scrub,
  input  context_t                  release_write_data,

  // Stage 2: the write
  output logic                      write,
  output logic [ENTRY_BITS-1:0]     write_entry,
  output logic [15:0]               write_value,
  output logic                      dropped,
  output logic                      error_taken
);

  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_VICTIM = 2'd1;

  typedef struct packed {
    logic [2:0]  count;
    logic        error;
    logic [15:0] index;
  } operation_t;

  // INPUT FIFO AND CREDITS
  logic        fifo_pop;
  logic [29:0] fifo_head;
  logic        fifo_not_empty;
  logic [3:0]  credits_owed;
  logic        walk_seen;

  txq_bank_fifo #(
    .WIDTH      (30),
    .DEPTH      (8),
    .COUNT_BITS (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (cpl_valid),
    .push_data  ({cpl_queue, cpl_count, cpl_error, cpl_index}),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .not_empty  (fifo_not_empty),
    .count      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      walk_seen <= 1'b0;
      cpl_credit_pulse <= 1'b0;
    end else begin
      walk_seen <= walk_seen || !walking;
      cpl_credit_pulse <= (credits_owed != 4'd0);
      credits_owed <= credits_owed + ((!walking && !walk_seen) ? 4'd8 : 4'd0)
                      + 4'(fifo_pop) - 4'(credits_owed != 4'd0);
    end
  end

  // STAGE 0
  logic        stage0_valid;
  logic [9:0]  stage0_queue;
  logic [9:0]  stage0_match_queue;
  operation_t  stage0_op;

  assign fifo_pop = (!stage0_valid || advance) && fifo_not_empty && !walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else if (!stage0_valid || advance) begin
      stage0_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      stage0_queue <= fifo_head[29:20];
      stage0_match_queue <= fifo_head[29:20];
      stage0_op <= fifo_head[19:0];
    end
  end

  assign lookup_valid = stage0_valid;
  assign lookup_queue = stage0_queue;
  assign lookup_match_queue = stage0_match_queue;
  assign lookup_payload = PAYLOAD'(stage0_op);

  // STAGE 1
  logic                   stage1_valid;
  logic [1:0]             stage1_action;
  operation_t             stage1_op;
  logic                   stage1_evict;
  logic [1:0]             stage1_evict_slot;
  logic [1:0]             stage1_source;
  logic [ENTRY_BITS-1:0]  stage1_entry_q;
  logic [ENTRY_BITS-1:0]  stage1_lock_entry;   // copy for the lock, apart from the read port's load
  context_t               stage1_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_evict <= 1'b0;
    end else begin
      stage1_valid <= replay || (advance && lookup_valid && ((action == ACTION_PASS) || (action == ACTION_VICTIM)));
      stage1_evict <= !replay && advance && lookup_valid && evict;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      stage1_action <= ACTION_PASS;
      stage1_op <= replay_payload;
      stage1_entry_q <= replay_entry;
      stage1_lock_entry <= replay_entry;
    end else begin
      stage1_action <= action;
      stage1_op <= stage0_op;
      stage1_entry_q <= entry;
      stage1_lock_entry <= entry;
    end
    stage1_evict_slot <= evict_slot;
    stage1_source <= source_slot;
  end

  assign read_entry = stage1_entry_q;
  assign stage1_busy = stage1_valid || stage1_evict;
  assign stage1_entry = stage1_lock_entry;
  assign victim_write = stage1_evict;
  assign victim_write_slot = stage1_evict_slot;
  assign victim_write_data = read_data;
  assign victim_fill = stage1_valid && (stage1_action == ACTION_VICTIM);
  assign victim_fill_entry = stage1_entry_q;
  assign victim_fill_data = victim_data[stage1_source];
  assign victim_fill_slot = stage1_source;

  always_comb begin
    if (stage1_action == ACTION_VICTIM) begin
      stage1_view = victim_data[stage1_source];
    end else begin
      stage1_view = overlay(read_data, doorbell_write && (doorbell_write_entry == stage1_entry_q),
                            doorbell_write_groups, doorbell_write_data,
                            write && (write_entry == stage1_entry_q), write_value,
                            release_write && (release_write_entry == stage1_entry_q), release_write_scrub,
                            release_write_data);
    end
  end

  // STAGE 2
  logic                   stage2_valid;
  operation_t             stage2_op;
  logic [ENTRY_BITS-1:0]  stage2_entry_q;
  logic                   stage2_enable;
  logic [15:0]            stage2_fetch;
  logic [15:0]            stage2_completion;
  logic [15:0]            outstanding;
  logic [3:0]             count;
  logic                   accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_op <= stage1_op;
    stage2_entry_q <= stage1_entry_q;
    stage2_enable <= stage1_view.enable;
    stage2_fetch <= stage1_view.fetch;
    stage2_completion <= stage1_view.completion;
  end

  assign stage2_busy = stage2_valid;
  assign stage2_entry = stage2_entry_q;

  assign outstanding = stage2_fetch - stage2_completion;
  assign count = {1'b0, stage2_op.count} + 4'd1;
  assign accepted = stage2_enable && (outstanding != 16'd0) && (stage2_op.index == stage2_completion)
                    && ({12'd0, count} <= outstanding);

  assign write = stage2_valid && accepted;
  assign write_entry = stage2_entry_q;
  assign write_value = stage2_completion + {12'd0, count};
  assign dropped = stage2_valid && !accepted;
  assign error_taken = stage2_valid && accepted && stage2_op.error;

endmodule
