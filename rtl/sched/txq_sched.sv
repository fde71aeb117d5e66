// Transmit scheduler: active and deferred bitmaps, per-host scan and weighted round robin.
module txq_sched (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // DECISIONS TO THE BANKS
  output logic [3:0]  dq_valid,
  output logic [39:0] dq_queue,
  output logic [3:0]  dq_tick,

  // OUTCOMES AND ACTIVATIONS FROM THE BANKS
  input  logic [3:0]  oc_valid,
  input  logic [39:0] oc_queue,
  input  logic [11:0] oc_code,
  input  logic [3:0]  oc_released,
  input  logic [3:0]  act_valid,
  input  logic [39:0] act_queue,
  output logic [3:0]  act_credit,

  // TOP
  input  logic        credit_return,
  input  logic        profile_hold,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  localparam int REQUEST_CREDITS = 24;
  localparam int ACT_CREDITS = 4;
  localparam logic [2:0] CODE_EMPTY = 3'd1;
  localparam logic [2:0] CODE_DEFER = 3'd2;
  localparam logic [2:0] CODE_NULL = 3'd3;

  logic clk;

  assign clk = core_clk;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // BOUNDARY REGISTERS
  logic        reset;
  logic [3:0]  oc_valid_q;
  logic [39:0] oc_queue_q;
  logic [11:0] oc_code_q;
  logic [3:0]  oc_released_q;
  logic [3:0]  act_valid_q;
  logic [39:0] act_queue_q;
  logic        credit_return_q;
  logic        profile_hold_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [15:0] cfg_address_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    reset <= ~core_rst_n;
    oc_queue_q <= oc_queue;
    oc_code_q <= oc_code;
    oc_released_q <= oc_released;
    act_queue_q <= act_queue;
    cfg_write_q <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_wdata_q <= cfg_wdata[15:0];
    if (reset) begin
      oc_valid_q <= 4'd0;
      act_valid_q <= 4'd0;
      credit_return_q <= 1'b0;
      profile_hold_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      oc_valid_q <= oc_valid;
      act_valid_q <= act_valid;
      credit_return_q <= credit_return;
      profile_hold_q <= profile_hold;
      cfg_valid_q <= cfg_valid;
    end
  end

  // OUTCOME
  // Decisions leave one a cycle and every lane has the same latency, so at most one
  // outcome arrives in a cycle and the lanes are merged without arbitration.
  logic        outcome_valid;
  logic [9:0]  outcome_local;
  logic [1:0]  outcome_lane;
  logic [2:0]  outcome_code;
  logic        outcome_released;
  logic [5:0]  outcome_word;
  logic [63:0] outcome_bit;
  logic        outcome_clears;
  logic [63:0] outcome_clear;
  logic        outcome_defer;
  logic        outcome_credit;

  always_comb begin
    outcome_local = 10'd0;
    outcome_lane = 2'd0;
    outcome_code = 3'd0;
    outcome_released = 1'b0;
    for (int b = 0; b < 4; b++) begin
      outcome_local = outcome_local | (oc_valid_q[b] ? oc_queue_q[10*b +: 10] : 10'd0);
      outcome_lane = outcome_lane | (oc_valid_q[b] ? 2'(b) : 2'd0);
      outcome_code = outcome_code | (oc_valid_q[b] ? oc_code_q[3*b +: 3] : 3'd0);
      outcome_released = outcome_released | (oc_valid_q[b] & oc_released_q[b]);
    end
  end

  assign outcome_valid = |oc_valid_q;
  assign outcome_word = outcome_local[9:4];
  assign outcome_bit = 64'd1 << {outcome_local[3:0], outcome_lane};
  assign outcome_clears = (outcome_code == CODE_EMPTY) | (outcome_code == CODE_DEFER) | (outcome_code == CODE_NULL);
  assign outcome_clear = outcome_clears ? outcome_bit : 64'd0;
  assign outcome_defer = outcome_valid & (outcome_code == CODE_DEFER);
  assign outcome_credit = outcome_valid & ~outcome_released;

  // ACTIVATION BUFFERS
  logic [3:0] buffer_valid;
  logic [9:0] buffer_queue [4];
  logic [3:0] buffer_pop;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    txq_sched_act_buffer #(.DEPTH(ACT_CREDITS)) u_buffer (
      .clk        (clk),
      .reset      (reset),
      .push       (act_valid_q[b]),
      .push_queue (act_queue_q[10*b +: 10]),
      .pop        (buffer_pop[b]),
      .head_valid (buffer_valid[b]),
      .head_queue (buffer_queue[b])
    );
  end

  // PENDING ACTIVATIONS
  logic        pending_valid;
  logic [5:0]  pending_word;
  logic [63:0] pending_bits;
  logic        pending_ready;

  txq_sched_pending #(.ENTRIES(4)) u_pending (
    .clk         (clk),
    .reset       (reset),
    .head_valid  (buffer_valid),
    .head_queue  (buffer_queue),
    .pop         (buffer_pop),
    .issue_ready (pending_ready),
    .issue_valid (pending_valid),
    .issue_word  (pending_word),
    .issue_bits  (pending_bits)
  );

  // ACTIVATION REGISTER
  logic        activation_valid;
  logic [5:0]  activation_word;
  logic [63:0] activation_bits;
  logic        activation_resident;
  logic        activation_port;
  logic        activation_taken;
  logic        activation_wait;

  assign pending_ready = ~activation_valid | activation_taken;

  // SWEEP
  logic        tick;
  logic        sweep_valid;
  logic [5:0]  sweep_word;
  logic [63:0] sweep_bits;
  logic        sweep_resident;
  logic        sweep_port;

  txq_sched_sweep u_sweep (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .tick        (tick),
    .defer_valid (outcome_defer),
    .defer_word  (outcome_word),
    .defer_bits  (outcome_bit),
    .apply_valid (sweep_valid),
    .apply_word  (sweep_word),
    .apply_bits  (sweep_bits)
  );

  // HOSTS
  logic [63:0] summary;
  logic [63:0] read_data;
  logic [3:0]  grant;
  logic        decision;
  logic [3:0]  found;
  logic [3:0]  candidate_valid;
  logic [5:0]  candidate_bit [4];
  logic [3:0]  change_request;
  logic [5:0]  change_word [4];
  logic [3:0]  change_select;
  logic        change_done;
  logic        change_rescan;
  logic        change_load;
  logic        change_read;
  logic        load_valid;
  logic [5:0]  load_word;
  logic [63:0] load_data;
  logic [4:0]  load_pending;
  logic        load_changed;
  logic [3:0]  slot_valid;
  logic [5:0]  slot_word [4];
  logic [3:0]  slot_nonzero;
  logic [3:0]  slot_outcome_hit;
  logic [3:0]  slot_activation_hit;
  logic [3:0]  slot_sweep_hit;
  logic [63:0] slot_next_data [4];
  logic [4:0]  slot_next_pending [4];
  logic [3:0]  slot_next_changed;

  for (genvar h = 0; h < 4; h++) begin : g_host
    txq_sched_host #(.HOST(2'(h))) u_host (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .summary          (summary[16*h +: 16]),
      .outcome_valid    (outcome_valid),
      .outcome_word     (outcome_word),
      .outcome_clear    (outcome_clear),
      .activation_valid (activation_valid),
      .activation_word  (activation_word),
      .activation_bits  (activation_bits),
      .sweep_valid      (sweep_valid),
      .sweep_word       (sweep_word),
      .sweep_bits       (sweep_bits),
      .read_bits        (read_data),
      .grant            (grant[h]),
      .candidate_valid  (candidate_valid[h]),
      .found            (found[h]),
      .candidate_bit    (candidate_bit[h]),
      .change_request   (change_request[h]),
      .change_word      (change_word[h]),
      .change_done      (change_done & change_select[h]),
      .change_rescan    (change_rescan & change_select[h]),
      .change_load      (change_load & change_select[h]),
      .change_read      (change_read),
      .load_valid       (load_valid),
      .load_word        (load_word),
      .load_data        (load_data),
      .load_pending     (load_pending),
      .load_changed     (load_changed),
      .slot_valid       (slot_valid[h]),
      .slot_word        (slot_word[h]),
      .slot_nonzero     (slot_nonzero[h]),
      .outcome_hit      (slot_outcome_hit[h]),
      .activation_hit   (slot_activation_hit[h]),
      .sweep_hit        (slot_sweep_hit[h]),
      .next_data        (slot_next_data[h]),
      .next_pending     (slot_next_pending[h]),
      .next_changed     (slot_next_changed[h])
    );
  end

  // CHANGE OF SCAN WORD
  logic [3:0]  ahead [4];

  // One host a cycle changes its scan word: rescan, swap with the pool, or a read of A.
  logic [1:0]  change_pointer;
  logic        change_valid;
  logic [5:0]  target_word;
  logic        target_marked;
  logic        own_word;
  logic        own_nonzero;
  logic        own_valid;
  logic        lookup_hit;
  logic [63:0] hit_data;
  logic [4:0]  hit_pending;
  logic        hit_changed;
  logic        free_any;
  logic        change_cancel;
  logic        change_release;
  logic        change_swap;
  logic        slot_out_valid;
  logic [5:0]  slot_out_word;
  logic [63:0] slot_out_data;
  logic [4:0]  slot_out_pending;
  logic        slot_out_changed;

  // The host with the most decisions left in the arbiter's round changes first, so that a
  // host with a large weight is not held to a quarter of the changes.
  logic [3:0] change_candidates;

  for (genvar h = 0; h < 4; h++) begin : g_change_first
    assign change_candidates[h] = change_request[h] & (&(ahead[h] | ~change_request));
  end

  always_comb begin
    logic [1:0] host;
    change_select = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      host = change_pointer + 2'(step) + 2'd1;
      if (change_candidates[host]) begin
        change_select = 4'd0;
        change_select[host] = 1'b1;
      end
    end
  end

  always_comb begin
    target_word = 6'd0;
    slot_out_valid = 1'b0;
    slot_out_word = 6'd0;
    slot_out_data = 64'd0;
    slot_out_pending = 5'd0;
    slot_out_changed = 1'b0;
    own_nonzero = 1'b0;
    for (int h = 0; h < 4; h++) begin
      target_word = target_word | (change_select[h] ? change_word[h] : 6'd0);
      slot_out_valid = slot_out_valid | (change_select[h] & slot_valid[h]);
      slot_out_word = slot_out_word | (change_select[h] ? slot_word[h] : 6'd0);
      slot_out_data = slot_out_data | (change_select[h] ? slot_next_data[h] : 64'd0);
      slot_out_pending = slot_out_pending | (change_select[h] ? slot_next_pending[h] : 5'd0);
      slot_out_changed = slot_out_changed | (change_select[h] & slot_next_changed[h]);
      own_nonzero = own_nonzero | (change_select[h] & slot_nonzero[h]);
    end
  end

  assign change_valid = |change_select;
  assign target_marked = summary[target_word];
  assign own_valid = slot_out_valid;
  assign own_word = own_valid & (slot_out_word == target_word);

  assign change_cancel = change_valid & ~target_marked;
  assign change_rescan = change_valid & target_marked & own_word & own_nonzero;
  assign change_release = change_valid & target_marked & own_word & ~own_nonzero & free_any;
  assign change_swap = change_valid & target_marked & ~own_word & lookup_hit;
  assign change_read = change_valid & target_marked & ~own_word & ~lookup_hit & (~own_valid | free_any);
  assign change_load = change_release | change_swap | change_read;
  assign change_done = change_cancel | change_rescan | change_load;

  // A read of A is issued in the cycle of the change, whatever the change turns out to be.
  // Sets written to the word in that same cycle are not in the read data, so they are
  // merged into the new scan word here.
  logic [63:0] read_merge;

  assign read_merge = ((activation_port & (activation_word == target_word)) ? activation_bits : 64'd0)
                    | ((sweep_port & (sweep_word == target_word)) ? sweep_bits : 64'd0);

  assign load_valid = change_swap | change_read;
  assign load_word = target_word;
  assign load_data = change_swap ? hit_data : read_merge;
  assign load_pending = change_swap ? hit_pending : 5'd0;
  assign load_changed = change_swap & hit_changed;

  // POOL
  logic pool_outcome_hit;
  logic pool_activation_hit;
  logic pool_sweep_hit;
  logic exit_valid;
  logic exit_write;
  logic exit_zero;
  logic [5:0]  exit_word;
  logic [63:0] exit_data;

  txq_sched_pool #(.ENTRIES(20)) u_pool (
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
    .outcome_hit      (pool_outcome_hit),
    .activation_hit   (pool_activation_hit),
    .sweep_hit        (pool_sweep_hit),
    .lookup_enable    (change_valid),
    .lookup_word      (target_word),
    .lookup_hit       (lookup_hit),
    .hit_data         (hit_data),
    .hit_pending      (hit_pending),
    .hit_changed      (hit_changed),
    .free_any         (free_any),
    .swap             (change_swap),
    .allocate         (change_release | (change_read & own_valid)),
    .load_valid       (slot_out_valid),
    .load_word        (slot_out_word),
    .load_data        (slot_out_data),
    .load_pending     (slot_out_pending),
    .load_changed     (slot_out_changed),
    .sweep_port       (sweep_port),
    .activation_wait  (activation_wait),
    .exit_valid       (exit_valid),
    .exit_write       (exit_write),
    .exit_zero        (exit_zero),
    .exit_word        (exit_word),
    .exit_data        (exit_data)
  );

  // A WRITE PORT: sweep, then write-back, then activation
  logic        writeback_port;
  logic        a_write;
  logic [5:0]  a_write_word;
  logic [63:0] a_write_data;
  logic [63:0] a_write_mask;
  logic [63:0] summary_set;
  logic [63:0] summary_clear;

  assign sweep_resident = (|slot_sweep_hit) | pool_sweep_hit;
  assign sweep_port = sweep_valid & ~sweep_resident;
  assign writeback_port = exit_valid & exit_write;
  assign activation_resident = (|slot_activation_hit) | pool_activation_hit;
  assign activation_wait = activation_valid & ~activation_resident;
  assign activation_port = activation_valid & ~activation_resident & ~sweep_port & ~writeback_port;
  assign activation_taken = activation_valid & (activation_resident | activation_port);

  // A word whose summary bit is clear is stale in the register file, so it is written whole
  always_comb begin
    a_write = 1'b1;
    if (sweep_port) begin
      a_write_word = sweep_word;
      a_write_data = sweep_bits;
      a_write_mask = summary[sweep_word] ? sweep_bits : 64'hFFFF_FFFF_FFFF_FFFF;
    end else if (writeback_port) begin
      a_write_word = exit_word;
      a_write_data = exit_data;
      a_write_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    end else begin
      a_write = activation_port;
      a_write_word = activation_word;
      a_write_data = activation_bits;
      a_write_mask = summary[activation_word] ? activation_bits : 64'hFFFF_FFFF_FFFF_FFFF;
    end
  end

  for (genvar w = 0; w < 64; w++) begin : g_summary
    assign summary_set[w] = (sweep_port & (sweep_word == w)) | (activation_port & (activation_word == w));
    assign summary_clear[w] = exit_valid & exit_zero & (exit_word == w);
  end

  // A REGISTER FILE
  logic       a_read;
  logic [5:0] a_read_word;

  assign a_read = change_valid;
  assign a_read_word = target_word;

  txq_rf_64x64 u_active (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (a_read),
    .read_address  (a_read_word),
    .read_data     (read_data),
    .write_enable  (a_write),
    .write_address (a_write_word),
    .write_data    (a_write_data),
    .write_mask    (a_write_mask)
  );

  // DECISION
  logic [7:0] weight [4];
  logic       quiet;
  logic [4:0] credits;
  logic       decide;
  logic [3:0] host_busy;
  logic [5:0] decision_word;
  logic [5:0] decision_bit;
  logic [9:0] decision_queue;

  assign decide = (credits != 5'd0) & ~quiet & ~profile_hold_q;

  for (genvar h = 0; h < 4; h++) begin : g_busy
    assign host_busy[h] = |summary[16*h +: 16];
  end

  txq_sched_arbiter u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .enable      (decide),
    .candidate   (candidate_valid),
    .busy        (host_busy),
    .weight      (weight),
    .decision    (decision),
    .grant       (grant),
    .ahead       (ahead)
  );

  always_comb begin
    decision_word = 6'd0;
    decision_bit = 6'd0;
    for (int h = 0; h < 4; h++) begin
      decision_word = decision_word | (grant[h] ? slot_word[h] : 6'd0);
      decision_bit = decision_bit | (grant[h] ? candidate_bit[h] : 6'd0);
    end
  end

  assign decision = |(grant & found);
  assign decision_queue = {decision_word, decision_bit[5:2]};

  // CONFIGURATION AND TICK
  txq_sched_regs u_regs (
    .clk         (clk),
    .reset       (reset),
    .cfg_valid   (cfg_valid_q),
    .cfg_write   (cfg_write_q),
    .cfg_address (cfg_address_q),
    .cfg_wdata   (cfg_wdata_q),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .decision    (decision),
    .credits     (credits),
    .weight      (weight),
    .tick        (tick),
    .quiet       (quiet)
  );

  // STATE
  always_ff @(posedge clk) begin
    if (pending_ready & pending_valid) begin
      activation_word <= pending_word;
      activation_bits <= pending_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      summary <= 64'd0;
      credits <= 5'(REQUEST_CREDITS);
      activation_valid <= 1'b0;
      change_pointer <= 2'd0;
      dq_valid <= 4'd0;
      dq_tick <= 4'd0;
      act_credit <= 4'd0;
    end else begin
      summary <= (summary & ~summary_clear) | summary_set;
      credits <= credits - 5'(decision) + 5'(outcome_credit) + 5'(credit_return_q);

      if (pending_ready) begin
        activation_valid <= pending_valid;
      end

      for (int h = 0; h < 4; h++) begin
        if (change_select[h]) begin
          change_pointer <= 2'(h);
        end
      end

      for (int b = 0; b < 4; b++) begin
        dq_valid[b] <= decision & (decision_bit[1:0] == 2'(b));
        if (decision & (decision_bit[1:0] == 2'(b))) begin
          dq_queue[10*b +: 10] <= decision_queue;
        end
      end
      dq_tick <= {4{tick}};
      act_credit <= buffer_pop;
    end
  end

  // CHECKS
  // A random start can show short pulses on reset, so the checks wait for a reset of at least 16 cycles
  logic [4:0] reset_cycles;

  initial reset_cycles = 5'd0;

  always @(posedge clk) begin
    if (reset === 1'b1 && reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else if (reset !== 1'b1 && reset_cycles != 5'd16) begin
      reset_cycles <= 5'd0;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 5'd16) $onehot0(oc_valid_q));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 5'd16)
                   outcome_valid |-> ((|slot_outcome_hit) | pool_outcome_hit));

endmodule
