module liffey_txq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import liffey_txq_tb_pkg::*;

  // SPECIFICATION FIGURES
  localparam real RESET_MIN_NS = 64.0;
  localparam int RESET_TO_READY_MIN = 256;
  localparam int RESET_TO_READY_MAX = 300;
  localparam int RESET_GRACE = 4;           // cycles of its own clock before a reset holds the ports
  localparam int RING_RESPONSE_CYCLES = 200;
  localparam int WORKLOAD_REQUESTS_MIN = 990;       // per 1,000 core cycles
  localparam int WORKLOAD_DESCRIPTORS_MIN = 7920;
  localparam int WORKLOAD_DOORBELLS_MIN = 990;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.909;
  real core_high_ns = 0.455;
  real core_low_ns = 0.454;

  // DUT PORTS
  logic         db_valid [HOSTS];
  logic         db_ready [HOSTS];
  logic [31:0]  db_data [HOSTS];
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic [63:0]  ring_in_slot;
  logic [63:0]  ring_out_slot;
  logic         scan_en;
  logic         test_mode;
  logic [51:0]  scan_in;
  logic [51:0]  scan_out;

  liffey_txq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .db0_valid     (db_valid[0]),
    .db0_ready     (db_ready[0]),
    .db0_data      (db_data[0]),
    .db1_valid     (db_valid[1]),
    .db1_ready     (db_ready[1]),
    .db1_data      (db_data[1]),
    .db2_valid     (db_valid[2]),
    .db2_ready     (db_ready[2]),
    .db2_data      (db_data[2]),
    .db3_valid     (db_valid[3]),
    .db3_ready     (db_ready[3]),
    .db3_data      (db_data[3]),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .ring_in_slot  (ring_in_slot),
    .ring_out_slot (ring_out_slot),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  liffey_txq_tb_bench tb = new();
  string test_name = "workload";
  string case_name = "all";
  longint ring_cycle = 0;
  completion_job_t cpl_current;
  logic        req_valid_before = 1'b0;
  logic        req_ready_before = 1'b0;
  logic [127:0] req_data_before = '0;

  // RESET STATE
  bit          random_inputs = 1'b0;    // random start: random inputs through the first reset
  int          core_reset_age = 0;
  int          ring_reset_age = 0;
  bit          core_ready_seen = 1'b0;
  longint      core_release_cycle = 0;
  int          last_ready_delay = 0;

  // A post that a directed step depends on must find room in the ring.
  function automatic void must_post(int queue, int count);
    if (!tb.post(queue, count))
      tb.fail($sformatf("bench: no room to post %0d descriptors to queue %0d", count, queue));
  endfunction

  // NEIGHBOURS IN ONE WORD
  // Requests of a busy queue while the queue just below it in the same word waits with work. One pass over
  // the word decides both, so the busy queue gets no more than a retried dequeue or two ahead.
  int below [QUEUES];
  int passes_waited [QUEUES];

  function automatic void pair_request(int queue);
    int lower;
    lower = below[queue];
    if (lower < 0)
      return;
    if (tb.q_fetch[lower] == tb.q_producer[lower] || tb.core_cycle - tb.q_doorbell_cycle[lower] < DOORBELL_SETTLE) begin
      passes_waited[lower] = 0;
      return;
    end
    passes_waited[lower]++;
    if (passes_waited[lower] == 6)
      tb.fail($sformatf("queue %0d got 6 requests while queue %0d below it in the same word waited with %0d descriptors",
                        queue, lower, 16'(tb.q_producer[lower] - tb.q_fetch[lower])));
  endfunction

  // IDLE TESTS
  function automatic bit completions_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (tb.cpl_lanes[lane].size() != 0)
        return 1'b0;
    return !cpl_valid;
  endfunction

  function automatic bit doorbells_idle();
    for (int h = 0; h < HOSTS; h++)
      if (tb.db_jobs[h].size() != 0 || db_valid[h])
        return 1'b0;
    return 1'b1;
  endfunction

  // CORE-SIDE DRIVERS AND MONITORS
  function automatic bit core_refusing();
    return !core_rst_n && core_reset_age >= RESET_GRACE;
  endfunction

  always @(posedge core_clk) begin
    tb.core_cycle = tb.core_cycle + 1;
    scan_in <= {tb.draw(STREAM_SCAN), tb.draw(STREAM_SCAN)};

    if (!core_rst_n)
      core_reset_age <= core_reset_age + 1;
    else
      core_reset_age <= 0;

    // Reset and unknown checks
    if (core_refusing()) begin
      for (int h = 0; h < HOSTS; h++)
        if (db_ready[h] !== 1'b0)
          tb.fail($sformatf("db%0d_ready is %b while core_rst_n is low", h, db_ready[h]));
      if (cpl_ready !== 1'b0)
        tb.fail($sformatf("cpl_ready is %b while core_rst_n is low", cpl_ready));
      if (req_valid !== 1'b0)
        tb.fail($sformatf("req_valid is %b while core_rst_n is low", req_valid));
    end
    if (core_rst_n && core_ready_seen) begin
      if ($isunknown({db_ready[0], db_ready[1], db_ready[2], db_ready[3], cpl_ready, req_valid}))
        tb.fail("a ready or valid output is unknown after reset");
      if (req_valid && $isunknown(req_data))
        tb.fail("req_data is unknown while req_valid is high");
    end
    if (core_rst_n && !core_ready_seen && core_release_cycle != 0) begin
      if (db_ready[0] && db_ready[1] && db_ready[2] && db_ready[3] && cpl_ready) begin
        core_ready_seen <= 1'b1;
        last_ready_delay <= int'(tb.core_cycle - core_release_cycle);
      end
    end

    // Doorbell handshakes and drivers
    for (int h = 0; h < HOSTS; h++) begin
      if (tb.measuring && db_valid[h] && db_ready[h] !== 1'b1)
        tb.window_refused++;
      if (db_valid[h] && db_ready[h] === 1'b1) begin
        if (core_rst_n)
          tb.doorbell_accepted(h, db_data[h]);
        else if (core_refusing())
          tb.fail($sformatf("doorbell accepted on host %0d while core_rst_n is low", h));
      end
      if (!db_valid[h] || db_ready[h] === 1'b1) begin
        if (random_inputs) begin
          db_valid[h] <= tb.chance(STREAM_START, 60);
          db_data[h] <= tb.draw(STREAM_START);
        end else if (tb.db_jobs[h].size() != 0 && (!tb.config_gate || tb.config_idle())
                     && !tb.chance(STREAM_DOORBELL, tb.db_gap_percent)) begin
          db_valid[h] <= 1'b1;
          db_data[h] <= tb.db_jobs[h].pop_front();
        end else begin
          db_valid[h] <= 1'b0;
        end
      end
    end

    // Requests
    if (core_rst_n && req_valid_before && !req_ready_before) begin
      if (req_valid !== 1'b1)
        tb.fail("req_valid fell before the request was taken");
      else if (req_data !== req_data_before)
        tb.fail($sformatf("req_data changed while req_valid was held: %h to %h", req_data_before, req_data));
    end
    req_valid_before <= req_valid === 1'b1 && core_rst_n;
    req_ready_before <= req_ready;
    req_data_before <= req_data;
    if (req_valid === 1'b1 && req_ready) begin
      if (core_rst_n) begin
        tb.request_seen(req_data);
        pair_request(int'(req_data[75:64]));
      end else if (core_refusing())
        tb.fail("request taken while core_rst_n is low");
    end
    req_ready <= random_inputs ? tb.chance(STREAM_START, 50) : tb.next_ready();

    // Completions
    if (cpl_valid && cpl_ready === 1'b1) begin
      if (core_rst_n)
        tb.completion_accepted(cpl_current);
      else if (core_refusing())
        tb.fail("completion accepted while core_rst_n is low");
    end
    if (!cpl_valid || cpl_ready === 1'b1) begin
      bit found;
      found = 1'b0;
      if (random_inputs) begin
        completion_job_t job;
        job = '0;
        job.kind = JOB_DROPPED;
        job.word = tb.draw(STREAM_START);
        cpl_current <= job;
        cpl_data <= job.word;
        found = tb.chance(STREAM_START, 60);
      end else if (!tb.cpl_hold) begin
        for (int step = 0; step < LANES && !found; step++) begin
          int lane;
          lane = (tb.lane_next + step) % LANES;
          if (tb.cpl_lanes[lane].size() != 0 && longint'(tb.cpl_lanes[lane][0].due) <= tb.core_cycle) begin
            cpl_current <= tb.cpl_lanes[lane][0];
            cpl_data <= tb.cpl_lanes[lane][0].word;
            void'(tb.cpl_lanes[lane].pop_front());
            found = 1'b1;
            tb.lane_next = (lane + 1) % LANES;
          end
        end
      end
      cpl_valid <= found;
    end

    tb.traffic_step();
  end

  // RING MASTER
  localparam int RING_IDLE = 0;
  localparam int RING_SEND = 1;
  localparam int RING_TAKE = 2;
  localparam int RING_WAIT = 3;
  localparam int RING_MARK_NONE = 0;
  localparam int RING_MARK_PASSED = 1;
  localparam int RING_MARK_TAKEN = 2;
  localparam int RING_MARK_OTHER = 3;

  logic [63:0] ring_sampled = '0;        // slot the node took in at the last ring edge
  bit          ring_sampled_ours = 1'b0;
  bit          ring_sampled_probe = 1'b0;
  int          ring_state = RING_IDLE;
  int          ring_gap = 0;
  int          ring_wait = 0;
  int          ring_retries = 0;
  int          ring_request_id = 0;
  int          ring_done_id = 0;
  bit          ring_in_use = 1'b0;
  bit          ring_cmd_write = 1'b0;
  logic [23:0] ring_cmd_address = '0;
  logic [31:0] ring_cmd_data = '0;
  logic [31:0] ring_result = '0;
  bit          ring_result_ok = 1'b0;
  int          ring_timeout = RING_RESPONSE_CYCLES;
  int          ring_wait_full = 0;
  bit          ring_loss_allowed = 1'b0;      // a reset may drop the request in flight
  int          ring_probes_sent = 0;
  int          ring_foreign_percent = 10;
  bit          ring_garbage_empty = 1'b0;
  int          ring_probes = 0;
  int          ring_probes_passed = 0;
  longint      ring_taken_cycle = 0;      // core cycle at which the node took the current request
  longint      ring_answer_cycle = 0;     // core cycle at which its response came back
  int          ring_timeouts = 0;
  bit          ring_started = 1'b0;
  int          ring_refusals = 0;
  int          ring_accesses = 0;
  bit          ring_driving_ours = 1'b0;
  bit          ring_driving_probe = 1'b0;
  bit          ring_abort = 1'b0;
  longint      ring_issue_cycle = 0;
  longint      ring_drive_cycle = 0;     // core cycle at the ring edge that drove the request
  longint      ring_wait_to_take = 0;
  longint      ring_take_to_answer = 0;
  logic [31:0] scratch_value = '0;
  int          ring_mark_countdown = -1;  // ring edges until a marked read of the scratch register is driven
  bit          ring_driving_mark = 1'b0;
  bit          ring_sampled_mark = 1'b0;
  int          ring_mark_seen = RING_MARK_NONE;

  function automatic logic [63:0] foreign_slot();
    logic [4:0] node;
    node = 5'(tb.draw(STREAM_RING));
    if (node == NODE_ID)
      node = node + 5'd1;
    case (tb.draw_below(STREAM_RING, 3))
      0: return ring_slot(1'b1, 1'b0, tb.draw(STREAM_RING) & 1, node, 24'(tb.draw(STREAM_RING)), tb.draw(STREAM_RING));
      1: return ring_slot(1'b1, 1'b1, tb.draw(STREAM_RING) & 1, node, 24'(tb.draw(STREAM_RING)), tb.draw(STREAM_RING));
      default: return ring_slot(1'b1, 1'b1, 1'b0, 5'(tb.draw(STREAM_RING) % 31 + 2), 24'(tb.draw(STREAM_RING)), tb.draw(STREAM_RING));
    endcase
  endfunction

  function automatic logic [63:0] empty_slot();
    if (ring_garbage_empty && tb.chance(STREAM_RING, 30))
      return {1'b0, 63'({tb.draw(STREAM_RING), tb.draw(STREAM_RING)})};
    return '0;
  endfunction

  function automatic void ring_finish(bit ok, logic [31:0] data);
    ring_result = data;
    ring_result_ok = ok;
    ring_state = RING_IDLE;
    ring_done_id = ring_request_id;
  endfunction

  always @(posedge ring_clk) begin
    logic [63:0] observed;
    logic [63:0] next_slot;
    bit next_ours;
    bit next_probe;
    bit next_mark;
    observed = ring_out_slot;
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n)
      ring_reset_age <= ring_reset_age + 1;
    else
      ring_reset_age <= 0;

    // What came out of the node for the slot it took in at the last edge, once a reset has acted
    if (!ring_rst_n && ring_reset_age >= RESET_GRACE)
      ring_started = 1'b1;
    if (ring_started) begin
      if (ring_sampled_mark) begin
        ring_mark_seen = observed === ring_sampled ? RING_MARK_PASSED : observed === '0 ? RING_MARK_TAKEN : RING_MARK_OTHER;
      end else if (!ring_rst_n && ring_reset_age >= RESET_GRACE) begin
        if (observed !== ring_sampled)
          tb.fail($sformatf("ring slot %h came out as %h while ring_rst_n is low", ring_sampled, observed));
        else if (ring_sampled_probe)
          ring_probes_passed++;
      end else if ($isunknown(observed)) begin
        tb.fail($sformatf("ring_out_slot is unknown: %h", observed));
      end else if (observed === ring_sampled) begin
        if (ring_sampled_ours && ring_state == RING_TAKE) begin
          ring_retries++;
          ring_refusals++;
          if (ring_retries > 5000) begin
            tb.fail($sformatf("ring request to %06h was passed on 5000 times", ring_cmd_address));
            ring_finish(1'b0, '0);
          end else begin
            ring_state = RING_SEND;
            ring_gap = 1 + tb.draw_below(STREAM_RING, 2);
          end
        end
        if (ring_sampled_probe)
          ring_probes_passed++;
      end else if (slot_is_request_for_node(ring_sampled) && observed === '0) begin
        if (ring_sampled_ours && ring_state == RING_TAKE) begin
          ring_state = RING_WAIT;
          ring_wait = 0;
          ring_taken_cycle = tb.core_cycle;
          ring_wait_to_take += ring_taken_cycle - ring_issue_cycle;
        end else if (ring_sampled_probe) begin
          tb.fail("the node took a request that it had to pass on (busy, or its core side in reset)");
        end else begin
          tb.fail($sformatf("the node took a request it was not sent: %h", ring_sampled));
        end
      end else if (!ring_sampled[63] && observed[63] && observed[62] && observed[60:56] == NODE_ID) begin
        if (ring_state != RING_WAIT) begin
          tb.fail($sformatf("ring response %h with no request outstanding", observed));
        end else begin
          if (observed[61] != ring_cmd_write || observed[55:32] != ring_cmd_address)
            tb.fail($sformatf("ring response %h does not match the request (write %0d, address %06h)", observed,
                           ring_cmd_write, ring_cmd_address));
          if (ring_cmd_write && observed[31:0] != ring_cmd_data)
            tb.fail($sformatf("ring write response to %06h returns %h, written %h", ring_cmd_address, observed[31:0],
                           ring_cmd_data));
          ring_answer_cycle = tb.core_cycle;
          ring_take_to_answer += ring_answer_cycle - ring_taken_cycle;
          ring_finish(1'b1, observed[31:0]);
        end
      end else begin
        tb.fail($sformatf("ring slot %h came out of the node as %h", ring_sampled, observed));
      end
    end

    // Time-out after the specification's bound, stretched by every slot that was not empty
    if (ring_state == RING_WAIT) begin
      ring_wait++;
      if (ring_sampled[63])
        ring_wait_full++;
      if (ring_wait > ring_timeout + ring_wait_full) begin
        ring_timeouts++;
        if (!ring_loss_allowed)
          tb.fail($sformatf("no response within %0d ring cycles to the request for %06h", ring_timeout,
                         ring_cmd_address));
        ring_finish(1'b0, '0);
      end
    end
    if (ring_abort) begin
      ring_abort = 1'b0;
      if (ring_state != RING_IDLE)
        ring_finish(1'b0, '0);
    end
    if (ring_state == RING_TAKE && !ring_sampled_ours && !ring_driving_ours) begin
      ring_state = RING_SEND;
      ring_gap = 1;
    end

    // Next slot
    next_ours = 1'b0;
    next_probe = 1'b0;
    next_mark = 1'b0;
    if (ring_state == RING_IDLE && ring_request_id != ring_done_id) begin
      ring_state = RING_SEND;
      ring_gap = 0;
      ring_retries = 0;
      ring_wait_full = 0;
    end
    if (random_inputs) begin
      next_slot = {tb.draw(STREAM_START), tb.draw(STREAM_START)};
      if (tb.chance(STREAM_START, 30))
        next_slot[62:56] = {1'b0, tb.draw(STREAM_START) % 2 == 1, NODE_ID};
      if (ring_reset_age < RESET_GRACE)
        next_slot[63] = 1'b0;
      next_probe = slot_is_request_for_node(next_slot);
      if (next_probe)
        ring_probes_sent++;
    end else if (ring_mark_countdown == 0) begin
      next_slot = ring_slot(1'b1, 1'b0, 1'b0, NODE_ID, config_address(TARGET_TOP, int'(SCRATCH)), '0);
      next_mark = 1'b1;
    end else if (ring_state == RING_SEND && ring_gap == 0 && ring_rst_n) begin
      next_slot = ring_slot(1'b1, 1'b0, ring_cmd_write, NODE_ID, ring_cmd_address, ring_cmd_write ? ring_cmd_data : '0);
      next_ours = 1'b1;
      ring_state = RING_TAKE;
      ring_drive_cycle = tb.core_cycle;
    end else if ((ring_state == RING_WAIT && ring_probes > 0 && ring_wait == 1)
                 || (!ring_rst_n && ring_reset_age >= RESET_GRACE && tb.chance(STREAM_RING, 30))
                 || (core_refusing() && core_reset_age > 40 && ring_state != RING_TAKE && tb.chance(STREAM_RING, 30))) begin
      next_slot = ring_slot(1'b1, 1'b0, tb.draw(STREAM_RING) & 1, NODE_ID, config_address(TARGET_TOP, int'(SCRATCH)),
                            tb.draw(STREAM_RING));
      next_probe = 1'b1;
      if (ring_state == RING_WAIT && ring_wait == 1)
        ring_probes--;
      ring_probes_sent++;
    end else if (tb.chance(STREAM_RING, ring_foreign_percent)) begin
      next_slot = foreign_slot();
    end else begin
      next_slot = empty_slot();
    end
    if (ring_gap > 0)
      ring_gap--;
    if (ring_mark_countdown >= 0)
      ring_mark_countdown--;
    ring_sampled <= ring_in_slot;
    ring_sampled_ours <= ring_driving_ours;
    ring_sampled_probe <= ring_driving_probe;
    ring_sampled_mark <= ring_driving_mark;
    ring_driving_ours <= next_ours;
    ring_driving_probe <= next_probe;
    ring_driving_mark <= next_mark;
    ring_in_slot <= next_slot;
  end

  task automatic ring_access(bit write, logic [23:0] address, logic [31:0] data, output logic [31:0] result,
                             output bit ok);
    wait (!ring_in_use);
    ring_in_use = 1'b1;
    ring_cmd_write = write;
    ring_cmd_address = address;
    ring_cmd_data = data;
    ring_accesses++;
    ring_issue_cycle = tb.core_cycle;
    ring_request_id = ring_request_id + 1;
    wait (ring_done_id == ring_request_id);
    result = ring_result;
    ok = ring_result_ok;
    ring_in_use = 1'b0;
  endtask

  // A write that runs on while the sequence goes on to reset the design under it
  bit          background_done = 1'b1;
  bit          background_ok = 1'b0;
  logic [31:0] background_result = '0;
  logic [23:0] background_address = '0;
  logic [31:0] background_data = '0;

  task automatic background_write(logic [23:0] address, logic [31:0] data);
    background_address = address;
    background_data = data;
    background_done = 1'b0;
    fork
      begin
        ring_access(1'b1, background_address, background_data, background_result, background_ok);
        background_done = 1'b1;
      end
    join_none
  endtask

  // CONFIGURATION ACCESS
  // One process carries out the queued accesses over the ring in order, and checks each read against the
  // value expected when it was queued.
  logic [31:0] config_last_read = '0;

  initial begin : config_server
    config_op_t op;
    string what;
    logic [31:0] result;
    bit ok;
    forever begin
      while (tb.config_ops.size() == 0)
        @(posedge core_clk);
      tb.config_busy = 1'b1;
      op = tb.config_ops.pop_front();
      what = tb.config_whats.pop_front();
      ring_access(op.write, op.address, op.data, result, ok);
      config_last_read = result;
      if (!ok)
        tb.fail($sformatf("configuration %s of %06h got no response", op.write ? "write" : "read", op.address));
      else if (op.check && (result & op.mask) !== op.data)
        tb.fail($sformatf("%s: read %h from %06h, expected %h", what, result, op.address, op.data));
      tb.config_busy = 1'b0;
    end
  end

  task automatic config_sync();
    while (!tb.config_idle())
      @(posedge core_clk);
  endtask

  task automatic config_read(logic [23:0] address, output logic [31:0] data);
    config_sync();
    tb.config_push(1'b0, 1'b0, address, '0, '0, "");
    config_sync();
    data = config_last_read;
  endtask

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    longint start;
    start = tb.core_cycle;
    while (!core_ready_seen && tb.core_cycle - start < 4 * RESET_TO_READY_MAX)
      @(posedge core_clk);
    if (!core_ready_seen)
      tb.fail($sformatf("ports not ready %0d cycles after core reset", 4 * RESET_TO_READY_MAX));
    else if (last_ready_delay > RESET_TO_READY_MAX + 1 || last_ready_delay < RESET_TO_READY_MIN - 1)
      tb.fail($sformatf("reset to ready took %0d cycles, the specification gives %0d to %0d", last_ready_delay,
                     RESET_TO_READY_MIN, RESET_TO_READY_MAX));
  endtask

  task automatic quiesce_run(int limit, bit settle);
    longint start;
    config_sync();
    start = tb.core_cycle;
    while (!doorbells_idle() && tb.core_cycle - start < limit)
      @(posedge core_clk);
    if (!doorbells_idle())
      tb.fail($sformatf("doorbells still waiting %0d cycles after posting stopped", limit));
    if (settle)
      cycles(DOORBELL_SETTLE);
  endtask

  // The context of the first queues still holding work, as the bank reads it back
  task automatic report_stuck_contexts();
    int shown;
    logic [31:0] control;
    logic [31:0] indices;
    shown = 0;
    for (int q = 0; q < QUEUES && shown < 2; q++)
      if (tb.q_enable[q] && tb.q_producer[q] != tb.q_fetch[q]) begin
        config_read(context_address(q, CONTEXT_CONTROL), control);
        config_read(context_address(q, CONTEXT_INDICES), indices);
        tb.note($sformatf("queue %0d reads control %h (active %0d) and fetch %0d, producer %0d", q, control,
                          control[30], indices[31:16], indices[15:0]));
        shown++;
      end
  endtask

  task automatic drain_run(int limit, string what);
    longint start;
    config_sync();
    tb.traffic_on = 1'b0;
    tb.saturate_on = 1'b0;
    tb.workload_on = 1'b0;
    tb.busy_on = 1'b0;
    quiesce_doorbells(4000, 1'b0);
    if (tb.limited_drain_cycles() > limit)
      limit = int'(tb.limited_drain_cycles());
    start = tb.core_cycle;
    while (tb.core_cycle - start < limit
           && !(tb.pending_descriptors == 0 && doorbells_idle() && completions_idle() && req_valid !== 1'b1))
      @(posedge core_clk);
    if (tb.pending_descriptors != 0 || !doorbells_idle()) begin
      tb.fail($sformatf("%s: %0d descriptors not fetched %0d cycles after posting stopped", what, tb.pending_descriptors,
                     limit));
      tb.report_stuck_queues();
      report_stuck_contexts();
    end
    start = tb.core_cycle;
    while (!completions_idle() && tb.core_cycle - start < 4000)
      @(posedge core_clk);
    cycles(64);
  endtask

  // SERVICES
  // The long waits and read-backs run in processes of their own, which the test requests and waits for, so
  // that the simulator builds each of them once rather than at every call.
  bit          drain_pending = 1'b0;
  int          drain_limit;
  string       drain_what;
  bit          counters_pending = 1'b0;
  string       counters_what;
  bit          quiesce_pending = 1'b0;
  int          quiesce_limit;
  bit          quiesce_settle;

  task automatic drain(int limit, string what);
    drain_limit = limit;
    drain_what = what;
    drain_pending = 1'b1;
    wait (!drain_pending);
  endtask

  task automatic check_counters(string what);
    counters_what = what;
    counters_pending = 1'b1;
    wait (!counters_pending);
  endtask

  task automatic quiesce_doorbells(int limit, bit settle = 1'b1);
    quiesce_limit = limit;
    quiesce_settle = settle;
    quiesce_pending = 1'b1;
    wait (!quiesce_pending);
  endtask

  bit          fetched_pending = 1'b0;
  int          fetched_queue;
  int          fetched_limit;
  string       fetched_what;
  bit          traffic_pending = 1'b0;
  int          traffic_length;
  int          traffic_percent;
  int          traffic_max_count;

  task automatic wait_fetched(int queue, int limit, string what);
    fetched_queue = queue;
    fetched_limit = limit;
    fetched_what = what;
    fetched_pending = 1'b1;
    wait (!fetched_pending);
  endtask

  task automatic run_traffic(int length, int percent, int max_count);
    traffic_length = length;
    traffic_percent = percent;
    traffic_max_count = max_count;
    traffic_pending = 1'b1;
    wait (!traffic_pending);
  endtask

  initial forever begin
    wait (fetched_pending);
    wait_fetched_run(fetched_queue, fetched_limit, fetched_what);
    fetched_pending = 1'b0;
  end

  initial forever begin
    wait (traffic_pending);
    run_traffic_run(traffic_length, traffic_percent, traffic_max_count);
    traffic_pending = 1'b0;
  end

  initial forever begin
    wait (drain_pending);
    drain_run(drain_limit, drain_what);
    drain_pending = 1'b0;
  end

  initial forever begin
    wait (counters_pending);
    check_counters_run(counters_what);
    counters_pending = 1'b0;
  end

  initial forever begin
    wait (quiesce_pending);
    quiesce_run(quiesce_limit, quiesce_settle);
    quiesce_pending = 1'b0;
  end

  // COUNTER READ-BACK
  task automatic check_counters_run(string what);
    logic [31:0] data;
    tb.config_expect(config_address(TARGET_TOP, int'(COUNT_DOORBELLS_ACCEPTED)), 32'(tb.doorbells_accepted),
                  {what, ": doorbells accepted"});
    tb.config_expect(config_address(TARGET_TOP, int'(COUNT_REQUESTS_SENT)), 32'(tb.requests_sent),
                  {what, ": requests sent"});
    for (int b = 0; b < BANKS; b++) begin
      tb.config_expect(config_address(4'(b), int'(COUNT_DOORBELLS_DROPPED)), 32'(tb.expected_doorbells_dropped[b]),
                    $sformatf("%s: bank %0d doorbells dropped", what, b));
      tb.config_expect(config_address(4'(b), int'(COUNT_COMPLETIONS_DROPPED)), 32'(tb.expected_completions_dropped[b]),
                    $sformatf("%s: bank %0d completions dropped", what, b));
      tb.config_expect(config_address(4'(b), int'(COUNT_DMA_ERRORS)), 32'(tb.expected_dma_errors[b]),
                    $sformatf("%s: bank %0d DMA errors", what, b));
    end
    tb.config_expect(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), REQUEST_CREDITS,
                  {what, ": request credits free when idle"});
    config_read(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), data);
    if (longint'(data) < tb.requests_sent)
      tb.fail($sformatf("%s: %0d decisions counted for %0d requests", what, data, tb.requests_sent));
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_ready_seen = 1'b0;
    tb.model_core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = tb.core_cycle;
  endtask

  task automatic core_reset_pulse(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse(real length_ns);
    ring_rst_n = 1'b0;
    assert_core_reset();
    #(length_ns);
    ring_rst_n = 1'b1;
    release_core_reset();
  endtask

  task automatic power_on();
    #(100.0);
    ring_rst_n = 1'b1;
    #(13.7);
    release_core_reset();
    wait_core_ready();
    tb.note($sformatf("ports ready %0d cycles after core reset", last_ready_delay));
  endtask

  // WATCHDOG
  longint watchdog_cycles = 200000;

  always @(posedge core_clk)
    if (tb.core_cycle > watchdog_cycles && !tb.finished) begin
      tb.fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      tb.finish_run();
    end

  // TEST ROUTINES
  // Queues spread over hosts, banks and slices by an odd stride, each with its own ring size, every other one
  // with its own base, every fourth one starting at a random index, and every fifth one rung by another host's
  // port.
  task automatic setup_spread_queues(int count, int first, int limited_every, int limited_profile);
    tb.traffic_queues.delete();
    for (int i = 0; i < count; i++) begin
      int queue;
      int profile;
      int owner;
      queue = ((first + i) * 1297 + 11) % QUEUES;
      profile = (limited_every != 0 && i % limited_every == limited_every - 1) ? limited_profile : 0;
      owner = i % 5 == 4 ? (host_of(queue) + 1) % HOSTS : host_of(queue);
      tb.setup_queue_owned(queue, i % 2 == 0 ? tb.random_base() : tb.q_base[queue], 2 + tb.draw_below(STREAM_TEST, 9),
                           profile, 1'b1, owner, i % 4 == 1, 16'(tb.draw(STREAM_TEST)));
      tb.traffic_queues.push_back(queue);
    end
  endtask

  task automatic run_traffic_run(int length, int percent, int max_count);
    config_sync();
    tb.traffic_percent = percent;
    tb.traffic_max_count = max_count;
    tb.traffic_on = 1'b1;
    cycles(length);
    tb.traffic_on = 1'b0;
  endtask

  task automatic set_ready(int mode, int percent);
    config_sync();
    tb.ready_mode = mode;
    tb.ready_percent = percent;
    if (mode != READY_ALWAYS)
      tb.rate_check_on = 1'b0;
  endtask

  // Rate checks start again from a full bucket once the DMA side takes every request at once.
  task automatic restart_rate_checks();
    config_sync();
    cycles(REQUEST_LATENCY + REQUEST_CREDITS);
    for (int q = 0; q < QUEUES; q++)
      if (tb.q_enable[q] && tb.profile_mode[tb.q_profile[q]] != MODE_UNLIMITED)
        tb.rate_reference(q, tb.core_cycle, tb.profile_burst[tb.q_profile[q]]);
    tb.rate_check_on = tb.ready_mode == READY_ALWAYS;
  endtask

  task automatic print_figure(string name, real value);
    if (!tb.finished)
      $display("FIGURE %s %0.1f", name, value);
  endtask

  task automatic wait_fetched_run(int queue, int limit, string what);
    longint start;
    config_sync();
    start = tb.core_cycle;
    while (tb.q_fetch[queue] != tb.q_host_producer[queue] && tb.core_cycle - start < limit)
      @(posedge core_clk);
    if (tb.q_fetch[queue] != tb.q_host_producer[queue])
      tb.fail($sformatf("%s: queue %0d still holds %0d posted descriptors after %0d cycles", what, queue,
                     16'(tb.q_host_producer[queue] - tb.q_fetch[queue]), limit));
  endtask

  task automatic wait_requests_out(int limit);
    longint start;
    start = tb.core_cycle;
    while (tb.pending_descriptors != 0 && tb.core_cycle - start < limit)
      @(posedge core_clk);
  endtask

  task automatic read_decisions(output longint decisions);
    logic [31:0] data;
    config_read(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), data);
    decisions = longint'(data);
  endtask

  task automatic read_tokens(int queue, output int tokens, output int stamp);
    logic [31:0] data;
    config_read(context_address(queue, CONTEXT_TOKENS), data);
    tokens = int'(data[15:0]);
    stamp = int'(data[23:16]);
    if (data[31:24] != 0)
      tb.fail($sformatf("queue %0d token word reads %h", queue, data));
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window;
    watchdog_cycles = 300000;
    ring_foreign_percent = 5;
    set_ready(READY_ALWAYS, 100);
    for (int li = 0; li < LOCAL_QUEUES; li++)
      tb.setup_local_all_banks(li, 4 + li % 8, 0, 1'b1);
    config_sync();
    tb.note($sformatf("all 4096 queues enabled by cycle %0d", tb.core_cycle));
    tb.workload_on = 1'b1;
    cycles(2000);
    // One tick period, so that the window holds the tick's empty slots once
    window = TICK_PERIOD_RESET;
    tb.window_requests = 0;
    tb.window_descriptors = 0;
    tb.window_doorbells = 0;
    tb.window_refused = 0;
    tb.measuring = 1'b1;
    print_figure("power_from_ns", $realtime);
    cycles(int'(window));
    tb.measuring = 1'b0;
    print_figure("power_to_ns", $realtime);
    print_figure("decisions_per_kcycle", 1000.0 * tb.window_requests / window);
    print_figure("descriptors_per_kcycle", 1000.0 * tb.window_descriptors / window);
    print_figure("doorbells_per_kcycle", 1000.0 * tb.window_doorbells / window);
    if (1000 * tb.window_requests < WORKLOAD_REQUESTS_MIN * window)
      tb.fail($sformatf("workload: %0d requests in %0d cycles, the specification gives at least %0d per 1,000",
                        tb.window_requests, window, WORKLOAD_REQUESTS_MIN));
    if (1000 * tb.window_descriptors < WORKLOAD_DESCRIPTORS_MIN * window)
      tb.fail($sformatf("workload: %0d descriptors in %0d cycles, the specification gives at least %0d per 1,000",
                        tb.window_descriptors, window, WORKLOAD_DESCRIPTORS_MIN));
    if (1000 * tb.window_doorbells < WORKLOAD_DOORBELLS_MIN * window)
      tb.fail($sformatf("workload: %0d doorbells taken in %0d cycles, the specification gives at least %0d per 1,000",
                        tb.window_doorbells, window, WORKLOAD_DOORBELLS_MIN));
    tb.note($sformatf("a doorbell waited at a port that was not ready in %0.1f%% of the window's host cycles",
                      100.0 * tb.window_refused / (HOSTS * window)));
    if (tb.workload_skipped != 0)
      tb.note($sformatf("%0d workload doorbells skipped for want of ring room", tb.workload_skipped));
    drain(4000, "workload");
    check_counters("workload");

    // Every queue is still enabled, so the cases over many words need no set-up of their own.
    cycles(2 * DOORBELL_SETTLE);
    case_scan_pairs();
    case_word_turns();
    case_defer_alternate_words();
    case_pool_pressure();
    case_pool_full();
    check_counters("workload cases");
  endtask

  // In each word of every host, a queue with a few descriptors rung just below a queue that is kept busy, at
  // one position a round, so that the find-next-set of each host meets such a pair at every position.
  task automatic case_scan_pairs();
    int delays [LANES];
    // Completions come back at once, so that the busy queues do not run out of ring room.
    foreach (delays[lane]) begin
      delays[lane] = tb.lane_delay[lane];
      tb.lane_delay[lane] = 4;
    end
    for (int round = 0; round < 4; round++) begin
      int lower [$];
      tb.saturate_queues.delete();
      for (int h = 0; h < HOSTS; h++)
        for (int k = 0; k < 16; k++) begin
          int position;
          int queue;
          position = 4 * k + ((k + round) & 3);
          if (position > 62)
            position = 62;
          queue = queue_of_host(h, (k << 6) | position);
          lower.push_back(queue);
          tb.saturate_queues.push_back(queue + 1);
          below[queue + 1] = queue;
          passes_waited[queue] = 0;
        end
      tb.saturate_ahead = 32;
      tb.saturate_on = 1'b1;
      cycles(2 * DOORBELL_SETTLE);
      foreach (lower[i])
        must_post(lower[i], 8);
      cycles(1000);
      drain(4000, $sformatf("scan_pairs round %0d", round));
      foreach (lower[i])
        below[lower[i] + 1] = -1;
      cycles(DOORBELL_SETTLE);
    end
    tb.saturate_ahead = 192;
    foreach (delays[lane])
      tb.lane_delay[lane] = delays[lane];
  endtask

  // Two backlogged queues of one word in each host, both in A before the first decision, take turns, since
  // each pass over the word decides every queue of A once. A retried dequeue lets the other queue go twice.
  task automatic case_word_turns();
    int pairs [3][4][2] = '{'{'{40, 41}, '{40, 41}, '{40, 41}, '{40, 41}},
                            '{'{8, 9}, '{29, 30}, '{44, 45}, '{56, 61}},
                            '{'{10, 53}, '{24, 63}, '{12, 45}, '{20, 28}}};
    for (int round = 0; round < 3; round++) begin
      int first [HOSTS];
      int second [HOSTS];
      longint start_first [HOSTS];
      longint start_second [HOSTS];
      bit reported [HOSTS];
      longint start;

      // Decisions held by a tick period of 8 while the doorbells take effect
      tb.set_tick_period(8);
      config_sync();
      for (int h = 0; h < HOSTS; h++) begin
        first[h] = queue_of_host(h, ((5 + 3 * round + h) % 16) << 6 | pairs[round][h][0]);
        second[h] = queue_of_host(h, ((5 + 3 * round + h) % 16) << 6 | pairs[round][h][1]);
        start_first[h] = tb.q_released[first[h]];
        start_second[h] = tb.q_released[second[h]];
        reported[h] = 1'b0;
        must_post(first[h], 48);
        must_post(second[h], 48);
      end
      quiesce_doorbells(2000);
      tb.set_tick_period(TICK_PERIOD_RESET);
      config_sync();

      start = tb.core_cycle;
      while (tb.core_cycle - start < 2000 && tb.pending_descriptors != 0) begin
        @(posedge core_clk);
        for (int h = 0; h < HOSTS; h++) begin
          longint lead;
          lead = (tb.q_released[first[h]] - start_first[h]) - (tb.q_released[second[h]] - start_second[h]);
          if (!reported[h] && (lead > 24 || lead < -24) && tb.q_producer[first[h]] != tb.q_fetch[first[h]]
              && tb.q_producer[second[h]] != tb.q_fetch[second[h]]) begin
            tb.fail($sformatf("word_turns: queue %0d has %0d more descriptors fetched than queue %0d of the same word, both backlogged",
                              lead > 0 ? first[h] : second[h], lead > 0 ? lead : -lead, lead > 0 ? second[h] : first[h]));
            reported[h] = 1'b1;
          end
        end
      end
      drain(4000, $sformatf("word_turns round %0d", round));
    end
  endtask

  // A rate-limited queue alone in every other word, so that each sweep finds words whose A copy is marked
  // empty and whose neighbour word holds nothing deferred.
  task automatic case_defer_alternate_words();
    tb.setup_profile(0, 1, 1, MODE_LIMITED);
    tb.set_tick_period(300);
    restart_rate_checks();
    for (int parity = 0; parity < 2; parity++) begin
      for (int w = parity; w < 64; w += 2)
        must_post(queue_of_host(w >> 4, ((w & 15) << 6) | ((7 * w + 13 * parity) & 63)), 3);
      drain(4000, $sformatf("defer_alternate_words, parity %0d", parity));
    end

    // Then every word at once, so that the sweep meets each word right after its neighbour. A queue
    // releases one descriptor a tick, so its six are out within eight ticks of the doorbell.
    tb.set_tick_period(150);
    restart_rate_checks();
    for (int w = 0; w < 64; w++)
      must_post(queue_of_host(w >> 4, ((w & 15) << 6) | ((3 * w + 1) & 63)), 6);
    quiesce_doorbells(2000, 1'b0);
    cycles(8 * 150);
    for (int w = 0; w < 64; w++) begin
      int queue;
      queue = queue_of_host(w >> 4, ((w & 15) << 6) | ((3 * w + 1) & 63));
      if (tb.q_fetch[queue] != tb.q_host_producer[queue])
        tb.fail($sformatf("defer_every_word: queue %0d at rate 1 still holds %0d of 6 descriptors eight ticks after its doorbell",
                          queue, 16'(tb.q_host_producer[queue] - tb.q_fetch[queue])));
    end
    drain(4000, "defer_every_word");
    tb.setup_profile(0, 0, 0, MODE_UNLIMITED);
    restart_rate_checks();
  endtask

  // Doorbells over four queues of every word while rate-limited queues in every other word are deferred and
  // swept at each short tick. Each sweep holds the A port, so the words that the decisions change wait in
  // the pool to be written back, and the pool runs full.
  task automatic case_pool_pressure();
    tb.setup_profile(1, 1, 1, MODE_LIMITED);
    tb.set_tick_period(150);
    for (int j = 0; j < 32; j++)
      tb.setup_local_all_banks((2 * j) << 4 | (j & 15), 4 + (j & 7), 1, 1'b1);
    restart_rate_checks();
    for (int j = 0; j < 32; j++)
      for (int b = 0; b < BANKS; b++)
        must_post(queue_of(b, (2 * j) << 4 | (j & 15)), 6);
    tb.traffic_queues.delete();
    for (int w = 0; w < 64; w++)
      for (int i = 0; i < 4; i++)
        tb.traffic_queues.push_back(queue_of_host(w >> 4, ((w & 15) << 6) | ((16 * i + 3 * w + 2) & 63)));
    run_traffic(2000, 100, 8);
    drain(4000, "pool_pressure");
    tb.set_tick_period(TICK_PERIOD_RESET);
  endtask

  // A backlogged queue and a rate-limited queue in every word, with a tick of 150 cycles. Each sweep holds the A
  // port for about 64 cycles while the words whose DEFER has cleared a bit wait in the pool to be written back,
  // so the pool runs out of entries and a change of scan word must wait for one. The even words keep the
  // rate-limited queues of pool_pressure.
  task automatic case_pool_full();
    tb.set_tick_period(150);
    for (int j = 0; j < 32; j++)
      tb.setup_local_all_banks((2 * j + 1) << 4 | (j & 15), 4 + (j & 7), 1, 1'b1);
    restart_rate_checks();
    tb.saturate_queues.delete();
    for (int w = 0; w < 64; w++) begin
      tb.saturate_queues.push_back(queue_of(0, w << 4 | (((w >> 1) & 15) == 7 ? 15 : 7)));
      must_post(queue_of(1, w << 4 | ((w >> 1) & 15)), 12);
    end
    tb.saturate_ahead = 32;
    tb.saturate_on = 1'b1;
    cycles(3000);
    tb.saturate_on = 1'b0;
    tb.saturate_ahead = 192;
    drain(4000, "pool_full");
    tb.set_tick_period(TICK_PERIOD_RESET);
  endtask

  // RESETS
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_RING: return "ring reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(int kind, real length_ns);
    case (kind)
      RESET_CORE: core_reset_pulse(length_ns);
      RESET_RING: ring_reset_pulse(length_ns);
      default: both_resets_pulse(length_ns);
    endcase
  endtask

  // Hold a doorbell on every host and a completion through the reset, so that each port has a transfer
  // waiting in the first cycle after the reset ends, and during the walk.
  task automatic hold_transfers_through_reset();
    for (int h = 0; h < HOSTS; h++)
      if (!db_valid[h])
        tb.db_jobs[h].push_back(doorbell_word(queue_of_host(h, tb.draw_below(STREAM_TEST, 1024)), 16'd1, 4'd0));
    tb.schedule_bad_completion(completion_word(tb.draw_below(STREAM_TEST, QUEUES), 1, 1'b0, 16'd0));
  endtask

  task automatic expect_scratch(logic [31:0] first, logic [31:0] second, string what);
    logic [31:0] data;
    config_read(config_address(TARGET_TOP, int'(SCRATCH)), data);
    if (data !== first && data !== second)
      tb.fail($sformatf("%s: scratch reads %h, expected %h or %h", what, data, first, second));
    scratch_value = data;
  endtask

  // A reset hits a scratch write that is on its way. A request that the node holds is answered or dropped,
  // and one taken after a core reset is carried out after the walk.
  task automatic reset_during_write(int kind, logic [31:0] written, int offset, bit traffic, string what);
    logic [31:0] previous;
    longint taken;
    config_sync();
    previous = scratch_value;
    ring_loss_allowed = 1'b1;
    background_write(config_address(TARGET_TOP, int'(SCRATCH)), written);
    if (offset >= 0) begin
      wait (ring_state == RING_WAIT || background_done);
      cycles(offset);
    end else begin
      cycles(tb.draw_below(STREAM_TEST, 60));
    end
    tb.traffic_on = 1'b0;
    tb.saturate_on = 1'b0;
    if (kind != RESET_RING)
      hold_transfers_through_reset();
    pulse_reset(kind, RESET_MIN_NS);
    if (ring_state == RING_WAIT)
      ring_abort = 1'b1;
    wait (background_done);
    taken = ring_taken_cycle;
    if (kind == RESET_RING)
      expect_scratch(background_ok ? written : previous, written, what);
    else if (background_ok && taken > core_release_cycle)
      expect_scratch(written, written, what);
    else
      expect_scratch('0, '0, what);
    ring_loss_allowed = 1'b0;
    if (kind != RESET_RING)
      wait_core_ready();
  endtask

  // Queues active with work at the reset (DR-03) must be served again after the walk.
  task automatic reset_in_traffic(int kind);
    int queues [$];
    tb.set_tick_period(300);
    tb.setup_profile(1, 2, 8, MODE_LIMITED);
    setup_spread_queues(10, tb.draw_below(STREAM_TEST, 4096), 5, 1);
    queues = tb.traffic_queues;
    set_ready(READY_RANDOM, 70);
    run_traffic(300 + tb.draw_below(STREAM_TEST, 200), 50, 8);
    set_ready(READY_NEVER, 0);
    tb.traffic_on = 1'b1;
    reset_during_write(kind, tb.draw(STREAM_TEST), -1, 1'b1, {reset_name(kind), " in mid-traffic"});
    set_ready(READY_RANDOM, 80);
    if (kind == RESET_RING) begin
      drain(3000, "after a ring reset");
      check_counters("after a ring reset");
      return;
    end
    cycles(600);
    if (!completions_idle())
      tb.fail("completions from before the core reset still waiting");
    check_counters({"after ", reset_name(kind)});
    tb.clear_counters();

    // The same queues again
    tb.set_tick_period(300);
    tb.setup_profile(1, 2, 8, MODE_LIMITED);
    foreach (queues[i])
      tb.setup_queue(queues[i], i % 4 == 0 ? tb.random_base() : tb.q_base[queues[i]], 4 + i % 6, i % 5 == 4 ? 1 : 0,
                     1'b1);
    tb.traffic_queues = queues;
    run_traffic(500, 50, 8);
    set_ready(READY_ALWAYS, 100);
    drain(3000, {"queues served after ", reset_name(kind)});
    for (int i = 0; i < 4; i++)
      tb.check_queue_state(queues[i], {"after ", reset_name(kind)});
    check_counters({"traffic after ", reset_name(kind)});
  endtask

  // Measure one ring-to-core write, then reset in each core cycle of that transfer.
  task automatic sweep_transfer(int kind, int step);
    longint length;
    tb.config_write(config_address(TARGET_TOP, int'(SCRATCH)), 32'h5a5a_0000);
    scratch_value = 32'h5a5a_0000;
    config_sync();
    length = ring_answer_cycle - ring_taken_cycle;
    for (int offset = 0; offset <= length + 3; offset += step) begin
      reset_during_write(kind, 32'h5a5a_0000 | 32'(offset + 1) | (32'(kind) << 12), offset, 1'b0,
                         $sformatf("%s %0d core cycles into a transfer", reset_name(kind), offset));
    end
    tb.note($sformatf("%s swept over a transfer of %0d core cycles", reset_name(kind), length));
  endtask

  // Every register reads its reset value, and a few queue contexts and profiles read 0 after the walk.
  task automatic check_reset_values(string what);
    int queue;
    int profile;
    tb.config_expect(config_address(TARGET_TOP, int'(SCRATCH)), '0, {what, ": scratch"});
    for (int h = 0; h < HOSTS; h++)
      tb.config_expect(config_address(TARGET_SCHEDULER, int'(HOST_WEIGHT) + h), 32'd1,
                       $sformatf("%s: weight of host %0d", what, h));
    tb.config_expect(config_address(TARGET_SCHEDULER, int'(TICK_PERIOD)), TICK_PERIOD_RESET, {what, ": tick period"});
    tb.config_expect(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), '0, {what, ": decisions"});
    for (int i = 0; i < 2; i++) begin
      queue = tb.draw_below(STREAM_START, QUEUES);
      for (int field = CONTEXT_BASE_LOW; field <= CONTEXT_TOKENS; field++)
        tb.config_expect(context_address(queue, field), '0, $sformatf("%s: queue %0d field %0d", what, queue, field));
    end
    for (int b = 0; b < BANKS; b++) begin
      profile = tb.draw_below(STREAM_START, PROFILES);
      tb.config_expect(profile_address(4'(b), profile, 0), '0, $sformatf("%s: bank %0d profile %0d", what, b, profile));
    end

    // The staged mode is seen only through a commit.
    profile = tb.draw_below(STREAM_START, PROFILES);
    tb.config_write(profile_address(TARGET_ALL_BANKS, profile, 0), 32'h0003_0002);
    for (int b = 0; b < BANKS; b++)
      tb.config_expect(profile_address(4'(b), profile, 1), '0, $sformatf("%s: staged mode of bank %0d", what, b));
    tb.config_write(profile_address(TARGET_ALL_BANKS, profile, 0), '0);
    check_counters(what);
  endtask

  // The run begins from whatever state the simulator gives the flops, with both resets low for their minimum
  // length from time 0 and random inputs on every port until they rise.
  task automatic random_start();
    #(RESET_MIN_NS - $realtime);
    random_inputs = 1'b0;
    ring_rst_n = 1'b1;
    release_core_reset();
    wait_core_ready();
    tb.note($sformatf("ports ready %0d cycles after both resets from a random start", last_ready_delay));
    check_reset_values("after both resets from a random start");
  endtask

  // A core reset while decisions go out at full rate, one queue to a word, so that the scheduler holds many words
  // with decisions in flight when the reset arrives. After the walk a queue in every word must be served, since
  // a word left resident from before the reset would take its activations and never be scanned.
  task automatic reset_under_load();
    int queues [$];
    set_ready(READY_ALWAYS, 100);
    for (int w = 0; w < 64; w++) begin
      queues.push_back(queue_of_host(w >> 4, (w & 15) << 6 | ((5 * w + 3) & 63)));
      tb.setup_queue(queues[w], tb.q_base[queues[w]], 10, 0, 1'b1);
    end
    config_sync();
    tb.saturate_queues = queues;
    tb.saturate_ahead = 32;
    tb.saturate_on = 1'b1;
    cycles(768);
    expect_decisions_in_flight("core reset under full load");
    core_reset_pulse(RESET_MIN_NS);
    tb.saturate_ahead = 192;
    wait_core_ready();

    // Completions from before the reset are dropped before the queues are enabled again
    while (!completions_idle())
      @(posedge core_clk);
    foreach (queues[i])
      tb.setup_queue(queues[i], tb.q_base[queues[i]], 10, 0, 1'b1);
    foreach (queues[i])
      must_post(queues[i], 1 + i % 8);
    drain(3000, "one queue in every word after a core reset under full load");
    check_counters("core reset under full load");
  endtask

  // Core reset assertion at the ports. A doorbell port and the completion port are ready and a request is held
  // by req_ready low when the pin falls half a cycle before an edge. The ports must show reset within the
  // specification's bound. Doorbells and a completion are then held through the reset and the walk, and each
  // port must take its transfer in the first cycle that it is ready.
  task automatic core_reset_assertion();
    int queue;
    int latency;
    realtime fall;
    longint accepted;
    queue = queue_of_host(1, 517);
    tb.setup_queue(queue, tb.q_base[queue], 6, 0, 1'b1);
    set_ready(READY_NEVER, 0);
    must_post(queue, 8);
    quiesce_doorbells(1000, 1'b0);
    while (req_valid !== 1'b1)
      @(posedge core_clk);
    @(negedge core_clk);
    if (!(db_ready[0] && db_ready[1] && db_ready[2] && db_ready[3] && cpl_ready && req_valid))
      tb.fail("core_reset_assertion: a port was not active before the core reset");
    fall = $realtime;
    assert_core_reset();
    latency = 0;
    while (latency < 4 * RESET_GRACE) begin
      @(posedge core_clk);
      latency++;
      #(0.1);
      if (db_ready[0] === 1'b0 && db_ready[1] === 1'b0 && db_ready[2] === 1'b0 && db_ready[3] === 1'b0
          && cpl_ready === 1'b0 && req_valid === 1'b0)
        break;
    end
    hold_transfers_through_reset();
    print_figure("core_reset_assert_cycles", latency);
    if (latency > RESET_GRACE)
      tb.fail($sformatf("core_reset_assertion: the ports showed reset %0d cycles after core_rst_n fell, the specification gives %0d",
                        latency, RESET_GRACE));
    #(RESET_MIN_NS - ($realtime - fall));
    release_core_reset();

    // First cycle after the walk
    accepted = tb.doorbells_accepted;
    while (!(db_ready[0] === 1'b1 || db_ready[1] === 1'b1 || db_ready[2] === 1'b1 || db_ready[3] === 1'b1
             || cpl_ready === 1'b1) && tb.core_cycle - core_release_cycle < 4 * RESET_TO_READY_MAX)
      @(negedge core_clk);
    if (!(db_valid[0] && db_valid[1] && db_valid[2] && db_valid[3] && cpl_valid))
      tb.fail("core_reset_assertion: a doorbell or the completion was not held through the walk");
    @(negedge core_clk);
    if (tb.doorbells_accepted - accepted != HOSTS || cpl_valid)
      tb.fail($sformatf("core_reset_assertion: %0d of %0d held doorbells and %0d of 1 completion taken in the first ready cycle",
                        tb.doorbells_accepted - accepted, HOSTS, !cpl_valid));
    wait_core_ready();
    print_figure("core_reset_release_ready_cycles", last_ready_delay);
    set_ready(READY_ALWAYS, 100);
    drain(3000, "core_reset_assertion");
    check_counters("core_reset_assertion");
  endtask

  // Ring reset assertion at the node. In each try one read for the node is sampled at a given ring edge after
  // the pin falls. The node takes it until its reset acts and passes it on from then. A write offered in the
  // first slot after the pin rises must be carried out.
  task automatic ring_reset_assertion();
    int latency;
    logic [31:0] written;
    latency = 0;
    for (int edge_index = 1; edge_index <= 2 * RESET_GRACE && latency == 0; edge_index++) begin
      config_sync();
      cycles(100);
      @(posedge ring_clk);
      #(0.1);
      ring_mark_seen = RING_MARK_NONE;
      ring_mark_countdown = edge_index - 1;
      @(posedge ring_clk);
      #(0.1);
      ring_rst_n = 1'b0;
      #(RESET_MIN_NS);
      ring_rst_n = 1'b1;
      if (ring_mark_seen == RING_MARK_PASSED)
        latency = edge_index;
      else if (ring_mark_seen != RING_MARK_TAKEN)
        tb.fail($sformatf("ring_reset_assertion: the read sampled %0d ring edges after ring_rst_n fell came out as neither taken nor passed on",
                          edge_index));
    end
    print_figure("ring_reset_assert_cycles", latency);
    if (latency == 0 || latency > RESET_GRACE)
      tb.fail($sformatf("ring_reset_assertion: the node still took a request sampled %0d ring edges after ring_rst_n fell, the specification passes them on from edge %0d",
                        latency == 0 ? 2 * RESET_GRACE : latency - 1, RESET_GRACE));

    // First slot after the reset
    config_sync();
    cycles(100);
    written = 32'h0f1e_0000 | 32'(tb.draw(STREAM_TEST) & 16'hffff);
    @(posedge ring_clk);
    #(0.1);
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    background_write(config_address(TARGET_TOP, int'(SCRATCH)), written);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(0.1);
    if (!ring_driving_ours)
      tb.fail("ring_reset_assertion: the write was not offered in the first slot after ring_rst_n rose");
    wait (background_done);
    if (!background_ok)
      tb.fail("ring_reset_assertion: no response to the write offered in the first slot after the ring reset");
    expect_scratch(written, written, "write in the first slot after a ring reset");
  endtask

  task automatic test_resets();
    watchdog_cycles = 400000;
    ring_foreign_percent = 20;
    random_start();
    core_reset_assertion();
    ring_reset_assertion();
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      reset_in_traffic(kind);
      tb.note({reset_name(kind), " in mid-traffic done"});
    end
    reset_under_load();
    tb.note("core reset under full load done");
    for (int step = 0; step < 3; step++)
      sweep_transfer(step == 0 ? RESET_RING : step == 1 ? RESET_CORE : RESET_BOTH, 1);
    cycles(200);
    check_counters("after the reset sweeps");

    // Both resets in test mode
    test_mode = 1'b1;
    tb.config_write(config_address(TARGET_TOP, int'(SCRATCH)), 32'h7e57_0001);
    config_sync();
    both_resets_pulse(RESET_MIN_NS);
    wait_core_ready();
    tb.config_expect(config_address(TARGET_TOP, int'(SCRATCH)), '0, "scratch after both resets in test mode");
    config_sync();
    test_mode = 1'b0;
    tb.clear_counters();
    setup_spread_queues(12, 7, 0, 0);
    set_ready(READY_ALWAYS, 100);
    run_traffic(600, 30, 8);
    drain(3000, "after the reset sweeps");
    check_counters("resets");
    if (ring_probes_passed != ring_probes_sent)
      tb.fail($sformatf("%0d of %0d requests sent to a node in reset passed on", ring_probes_passed, ring_probes_sent));
  endtask

  // DIRECTED CASES
  function automatic bit case_selected(string name);
    return case_name == "all" || case_name == name;
  endfunction

  // Every cache entry of bank 0 dirty, then doorbells to further new queues.
  task automatic case_dr01_dirty_victim();
    int queues [$];
    set_ready(READY_NEVER, 0);
    for (int i = 0; i < 44; i++) begin
      queues.push_back(queue_of(0, 512 + i * 5));
      tb.setup_queue(queues[i], i < 4 ? tb.random_base() : tb.q_base[queues[i]], 6, 0, 1'b1);
    end
    for (int i = 0; i < 36; i++)
      must_post(queues[i], 4);
    quiesce_doorbells(2000);
    for (int i = 36; i < 44; i++)
      must_post(queues[i], 2);
    quiesce_doorbells(2000);
    set_ready(READY_ALWAYS, 100);
    drain(4000, "dr01_dirty_victim");

    // Pairs of doorbells, the second of which hits the entry that the first has just filled
    foreach (queues[i]) begin
      must_post(queues[i], 1);
      must_post(queues[i], 1);
    end
    drain(2000, "dr01_dirty_victim, hits");
    tb.check_queues(queues[0:3], "dr01_dirty_victim");
  endtask

  // Writes of +4 into every entry of one bank's cache. With no request credit free, 34 active
  // queues of bank 3 hold the 34 entries, and each takes a new completion index while cached,
  // reads it back and gets its own again. No tick falls in the case, so no scrub moves an entry.
  task automatic case_completion_write_cached();
    int spent [$];
    int queues [$];
    logic [15:0] written;
    set_ready(READY_NEVER, 0);
    tb.set_tick_period(65535);
    for (int i = 0; i < 24; i++) begin
      spent.push_back(queue_of(0, 700 + i));
      tb.setup_queue(spent[i], tb.q_base[spent[i]], 6, 0, 1'b1);
      must_post(spent[i], 8);
    end
    quiesce_doorbells(2000);
    cycles(200);
    for (int i = 0; i < 34; i++) begin
      queues.push_back(queue_of(3, 300 + 7 * i));
      tb.setup_queue(queues[i], tb.q_base[queues[i]], 6, 0, 1'b1);
      must_post(queues[i], 4);
    end
    quiesce_doorbells(2000);
    foreach (queues[i]) begin
      written = tb.q_completion[queues[i]] ^ 16'h0800;
      tb.config_write(context_address(queues[i], CONTEXT_COMPLETION), {16'h0, written});
      tb.config_expect(context_address(queues[i], CONTEXT_COMPLETION), {16'h0, written},
                       "completion index written to a cached queue");
      tb.config_write(context_address(queues[i], CONTEXT_COMPLETION), {16'h0, tb.q_completion[queues[i]]});
    end
    config_sync();
    tb.set_tick_period(TICK_PERIOD_RESET);
    set_ready(READY_ALWAYS, 100);
    drain(8000, "completion_write_cached");
    tb.check_queues(queues[0:3], "completion_write_cached");
  endtask

  // A rate-limited queue deferred while its word stays resident through busy neighbours.
  task automatic case_dr05_defer_resident();
    int deferred;
    tb.set_tick_period(200);
    tb.setup_profile(11, 1, 1, MODE_LIMITED);
    tb.saturate_queues.delete();
    for (int i = 0; i < 16; i++)
      if (i != 5) begin
        tb.setup_queue(queue_of_host(1, 128 + i), tb.q_base[queue_of_host(1, 128 + i)], 11, 0, 1'b1);
        tb.saturate_queues.push_back(queue_of_host(1, 128 + i));
      end
    deferred = queue_of_host(1, 133);
    tb.setup_queue(deferred, tb.random_base(), 5, 11, 1'b1);
    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
    tb.saturate_on = 1'b1;
    must_post(deferred, 8);
    cycles(10 * 200);
    tb.saturate_on = 1'b0;
    drain(8 * 200, "dr05_defer_resident");
    tb.check_queue_state(deferred, "dr05_defer_resident");
  endtask

  // Short bursts on the queues of one word, so that the scan comes back to it while activations arrive.
  task automatic case_dr06_rescan();
    tb.traffic_queues.delete();
    for (int i = 0; i < 24; i++) begin
      tb.setup_queue(queue_of_host(2, 192 + 2 * i), tb.q_base[queue_of_host(2, 192 + 2 * i)], 6, 0, 1'b1);
      tb.traffic_queues.push_back(queue_of_host(2, 192 + 2 * i));
    end
    set_ready(READY_ALWAYS, 100);
    run_traffic(1500, 90, 3);
    drain(3000, "dr06_rescan");
    tb.check_queues(tb.traffic_queues[0:3], "dr06_rescan");
  endtask

  // A second activation of a word placed in each cycle around the read of that word.
  task automatic case_dr06_read_window();
    int first;
    int second;
    first = queue_of_host(1, 256 + 0);
    second = queue_of_host(1, 256 + 9);
    tb.setup_queue(first, tb.random_base(), 6, 0, 1'b1);
    tb.setup_queue(second, tb.random_base(), 6, 0, 1'b1);
    set_ready(READY_ALWAYS, 100);
    for (int offset = 0; offset <= 20; offset++) begin
      must_post(first, 1);
      cycles(offset);
      must_post(second, 1);
      wait_fetched(second, 300, $sformatf("dr06_read_window offset %0d", offset));
      wait_fetched(first, 300, $sformatf("dr06_read_window offset %0d", offset));
      cycles(40);
    end
    drain(1000, "dr06_read_window");
    tb.check_queue_state(first, "dr06_read_window");
    tb.check_queue_state(second, "dr06_read_window");
  endtask

  // A doorbell in every cycle around the dequeue that empties the queue, in each bank at once. Each queue is
  // rung by its own host port, so that the ports keep every gap.
  task automatic case_dr07_same_cycle();
    int queues [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      queues[b] = queue_of_host(0, 776 + b);
      tb.setup_queue_owned(queues[b], tb.random_base(), 8, 0, 1'b1, b, 1'b0, '0);
    end
    set_ready(READY_ALWAYS, 100);
    for (int gap = 0; gap < 28; gap++) begin
      foreach (queues[b])
        must_post(queues[b], 1 + (gap + b) % 3);
      cycles(gap);
      foreach (queues[b])
        must_post(queues[b], 1);
      foreach (queues[b])
        wait_fetched(queues[b], 400, $sformatf("dr07_same_cycle gap %0d", gap));
    end
    drain(1000, "dr07_same_cycle");
    foreach (queues[b])
      tb.check_queue_state(queues[b], "dr07_same_cycle");
  endtask

  // One queue alone, decided every cycle, with its fetch index just before the ring end and the 16-bit wrap.
  task automatic case_dr08_ring_end();
    int queue;
    queue = queue_of_host(3, 515);
    set_ready(READY_ALWAYS, 100);
    for (int size = 1; size <= 5; size++) begin
      tb.setup_queue_at(queue, tb.random_base(), size, 0, 16'hfffe - 16'(size));
      for (int round = 0; round < 4; round++) begin
        must_post(queue, tb.room(queue));
        wait_fetched(queue, 400, $sformatf("dr08_ring_end size %0d", size));
        cycles(tb.draw_below(STREAM_TEST, 3) * 64);
      end
      drain(1000, $sformatf("dr08_ring_end size %0d", size));
      tb.check_queue_state(queue, "dr08_ring_end");
    end
  endtask

  // A rate-limited queue after an idle time: its bucket holds its burst, and back-to-back decisions do not
  // refill it twice.
  task automatic case_dr08_idle_refill();
    int queue;
    longint previous;
    queue = queue_of_host(3, 600);
    tb.set_tick_period(150);
    tb.setup_profile(12, 2, 16, MODE_LIMITED);
    tb.setup_queue(queue, tb.random_base(), 8, 12, 1'b1);
    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
    must_post(queue, 20);
    drain(10 * 150, "dr08_idle_refill before the idle time");
    cycles(9 * 150);
    previous = tb.q_released[queue];
    must_post(queue, 24);
    cycles(150 / 2);
    if (tb.q_released[queue] - previous < 16)
      tb.fail($sformatf("dr08_idle_refill: queue %0d fetched %0d descriptors after an idle time, its burst is 16",
                        queue, tb.q_released[queue] - previous));
    drain(10 * 150, "dr08_idle_refill");
    tb.check_queue_state(queue, "dr08_idle_refill");
  endtask

  // A queue idle for more than one wrap of the 8-bit stamp gets its whole burst at once.
  task automatic case_dr13_stamp_wrap();
    int queue;
    longint previous;
    tb.set_tick_period(64);
    tb.setup_profile(7, 1, 32, MODE_LIMITED);
    queue = queue_of(0, 77);
    tb.setup_queue(queue, tb.random_base(), 8, 7, 1'b1);
    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
    must_post(queue, 34);
    drain(20 * 64, "dr13_stamp_wrap before the idle time");
    tb.set_tick_period(16);
    cycles(64 + 262 * 16);
    tb.set_tick_period(64);
    config_sync();
    previous = tb.q_released[queue];
    must_post(queue, 36);
    cycles(64 + 40);
    if (tb.q_released[queue] - previous < 32)
      tb.fail($sformatf("dr13_stamp_wrap: queue %0d idle for over 256 ticks fetched %0d descriptors, its burst is 32",
                     queue, tb.q_released[queue] - previous));
    drain(10 * 64, "dr13_stamp_wrap");
    tb.check_queue_state(queue, "dr13_stamp_wrap");
  endtask

  // Many rate-limited queues deferred at each tick while other hosts keep decisions in flight, so that
  // DEFER outcomes arrive while the sweep is working.
  task automatic case_sr1_sweep_defer();
    tb.set_tick_period(200);
    tb.setup_profile(13, 1, 1, MODE_LIMITED);
    for (int i = 0; i < 32; i++) begin
      tb.setup_queue(queue_of_host(0, 320 + i), tb.q_base[queue_of_host(0, 320 + i)], 6, 13, 1'b1);
      must_post(queue_of_host(0, 320 + i), 6);
    end
    tb.saturate_queues.delete();
    for (int i = 0; i < 8; i++) begin
      tb.setup_queue(queue_of_host(1, 900 + i), tb.q_base[queue_of_host(1, 900 + i)], 11, 0, 1'b1);
      tb.saturate_queues.push_back(queue_of_host(1, 900 + i));
    end
    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
    tb.saturate_on = 1'b1;
    cycles(5 * 200);
    drain(10 * 200, "sr1_sweep_defer");
    tb.check_queue_state(queue_of_host(0, 320), "sr1_sweep_defer");
  endtask

  // The A word of 63 emptied queues keeps stale bits, and a deferred queue in it is swept at each tick.
  // The deferred queue alone takes at most about one decision a cycle of its loop each tick, while stale
  // bits brought back by a masked write would add 63 decisions at every tick.
  task automatic case_sr3_whole_word();
    int deferred;
    longint previous;
    longint after;
    tb.set_tick_period(200);
    tb.setup_profile(15, 1, 1, MODE_LIMITED);
    set_ready(READY_ALWAYS, 100);
    for (int i = 0; i < 63; i++)
      tb.setup_queue(queue_of_host(2, 640 + i), tb.q_base[queue_of_host(2, 640 + i)], 6, 0, 1'b1);
    for (int i = 0; i < 4; i++)
      tb.setup_queue(queue_of_host(2, 704 + 16 * i), tb.q_base[queue_of_host(2, 704 + 16 * i)], 6, 0, 1'b1);
    deferred = queue_of_host(2, 703);
    tb.setup_queue(deferred, tb.random_base(), 6, 15, 1'b1);
    restart_rate_checks();
    for (int i = 0; i < 63; i++)
      must_post(queue_of_host(2, 640 + i), 24);
    for (int i = 0; i < 4; i++)
      must_post(queue_of_host(2, 704 + 16 * i), 48);
    must_post(deferred, 10);
    wait_requests_out(4000);
    cycles(200);
    read_decisions(previous);
    cycles(3 * 200);
    read_decisions(after);
    if (after - previous > 3 * 40)
      tb.fail($sformatf("sr3_whole_word: %0d decisions in three ticks with one deferred queue active", after - previous));
    drain(12 * 200, "sr3_whole_word");
    tb.check_queue_state(deferred, "sr3_whole_word");
  endtask

  // Idle buckets read back exactly the normal refill after the scrubber has visited them.
  task automatic case_sr4_scrub_refill();
    int profiles [4] = '{16, 17, 19, 18};
    int clock_queue;
    int queues [$];
    int tokens [$];
    int stamps [$];
    int now;
    int visited;
    int t;
    int s;
    tb.set_tick_period(1000);
    tb.setup_profile(16, 2, 1000, MODE_LIMITED);
    tb.setup_profile(17, 5, 6, MODE_LIMITED);
    tb.setup_profile(18, 30000, 65535, MODE_LIMITED);
    tb.setup_profile(19, 2, 6, MODE_UNLIMITED);
    set_ready(READY_ALWAYS, 100);
    clock_queue = queue_of(0, 1);
    tb.setup_queue(clock_queue, tb.random_base(), 6, 16, 1'b1);
    must_post(clock_queue, 1);
    drain(2000, "sr4_scrub_refill clock");
    read_tokens(clock_queue, t, now);

    // Queues whose local index the scrubber reaches a few ticks from now, set up within about three ticks. Some
    // buckets reach their burst, some refills overflow 16 bits before the cap, and unlimited queues refill too.
    for (int k = 0; k < 16; k++) begin
      int local_index;
      local_index = (8 * ((now + 5 + k) % 128) + k % 8) & 1023;
      if (local_index == 1)
        local_index = 2;
      queues.push_back(queue_of(0, local_index));
      tb.setup_queue(queues[k], tb.random_base(), 6, profiles[k % 4], 1'b1);
      must_post(queues[k], 3);
    end
    drain(4000, "sr4_scrub_refill");
    foreach (queues[k]) begin
      read_tokens(queues[k], t, s);
      if (t > tb.profile_burst[tb.q_profile[queues[k]]])
        tb.fail($sformatf("sr4_scrub_refill: queue %0d reads %0d tokens above its burst of %0d", queues[k], t,
                          tb.profile_burst[tb.q_profile[queues[k]]]));
      tokens.push_back(t);
      stamps.push_back(s);
    end
    tb.set_tick_period(100);
    cycles(1000 + 30 * 100);
    visited = 0;
    foreach (queues[k]) begin
      int expected;
      int profile;
      profile = int'(tb.q_profile[queues[k]]);
      read_tokens(queues[k], t, s);
      expected = tokens[k] + tb.profile_rate[profile] * ((s - stamps[k]) & 255);
      if (expected > tb.profile_burst[profile])
        expected = tb.profile_burst[profile];
      if (s != stamps[k])
        visited++;
      if (t != expected)
        tb.fail($sformatf("sr4_scrub_refill: queue %0d reads %0d tokens at stamp %0d, %0d at stamp %0d before, profile %0d",
                       queues[k], t, s, tokens[k], stamps[k], profile));
    end
    if (visited < 12)
      tb.fail($sformatf("sr4_scrub_refill: the scrubber refilled %0d of 16 idle queues in 30 ticks", visited));
    tb.check_queues(queues[0:1], "sr4_scrub_refill");
  endtask

  // MODEL COUNTEREXAMPLES
  // q0 = 0x000 (rate 1, burst 1), q1 = 0x001 and q2 = 0x040 (unlimited), tick period 64.
  task automatic setup_model_queues();
    tb.set_tick_period(64);
    tb.setup_profile(20, 1, 1, MODE_LIMITED);
    tb.setup_queue(12'h000, tb.random_base(), 7, 20, 1'b1);
    tb.setup_queue(12'h001, tb.random_base(), 10, 0, 1'b1);
    tb.setup_queue(12'h040, tb.random_base(), 10, 0, 1'b1);
    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
  endtask

  task automatic finish_model_case(string what);
    drain(4000, what);
    tb.check_queue_state(12'h000, what);
    tb.check_queue_state(12'h001, what);
    tb.check_queue_state(12'h040, what);
  endtask

  task automatic case_mc_dr05_sweep_resident();
    setup_model_queues();
    for (int round = 0; round < 4; round++) begin
      must_post(12'h001, 64);
      must_post(12'h000, 2);
      cycles(round * 16);
      wait_fetched(12'h000, 6 * 64, "mc_dr05_sweep_resident");
      wait_fetched(12'h001, 2000, "mc_dr05_sweep_resident");
    end
    finish_model_case("mc_dr05_sweep_resident");
  endtask

  task automatic case_mc_dr06_window();
    setup_model_queues();
    for (int offset = 0; offset <= 20; offset++) begin
      must_post(12'h000, 1);
      cycles(offset);
      must_post(12'h001, 1);
      wait_fetched(12'h001, 400, $sformatf("mc_dr06_window offset %0d", offset));
      wait_fetched(12'h000, 400, $sformatf("mc_dr06_window offset %0d", offset));
      cycles(64);
    end
    finish_model_case("mc_dr06_window");
  endtask

  task automatic case_mc_dr06_reread();
    longint previous;
    longint after;
    setup_model_queues();
    for (int offset = 0; offset <= 20; offset++) begin
      longint requests;
      requests = tb.requests_sent;
      must_post(12'h000, 1);
      while (tb.requests_sent == requests)
        @(posedge core_clk);
      cycles(offset);
      must_post(12'h001, 1);
      wait_fetched(12'h001, 400, $sformatf("mc_dr06_reread offset %0d", offset));
      cycles(64);
    end
    cycles(200);
    read_decisions(previous);
    cycles(300);
    read_decisions(after);
    if (after != previous)
      tb.fail($sformatf("mc_dr06_reread: %0d decisions with every queue idle", after - previous));
    finish_model_case("mc_dr06_reread");
  endtask

  task automatic case_mc_dr07_same_cycle();
    setup_model_queues();
    for (int offset = 0; offset <= 16; offset++) begin
      longint requests;
      requests = tb.requests_sent;
      must_post(12'h001, 1);
      while (tb.requests_sent == requests)
        @(posedge core_clk);
      cycles(offset);
      must_post(12'h001, 1);
      wait_fetched(12'h001, 400, $sformatf("mc_dr07_same_cycle offset %0d", offset));
      cycles(40);
    end
    finish_model_case("mc_dr07_same_cycle");
  endtask

  // 32 other deferred queues, one in each of 32 words, stretch the sweep so that q0's second DEFER comes
  // before the sweep clears q0's D word.
  task automatic case_mc_case1_late_defer();
    setup_model_queues();
    for (int k = 0; k < 32; k++)
      tb.setup_queue(128 + 64 * k, tb.q_base[128 + 64 * k], 5, 20, 1'b1);
    restart_rate_checks();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 32; k++)
        must_post(128 + 64 * k, 2);
      cycles(round * 7);
      must_post(12'h000, 2);
      wait_fetched(12'h000, 8 * 64, $sformatf("mc_case1_late_defer round %0d", round));
      drain(8 * 64, "mc_case1_late_defer");
    end
    finish_model_case("mc_case1_late_defer");
  endtask

  // q1 emptied while q0 is deferred, then the sweep applies q0 to word 0. One stale bit costs one NULL
  // decision, below what the counter can separate from q0's own decisions, so sr3_whole_word uses 63.
  task automatic case_mc_case3_stale_bit();
    longint previous;
    longint after;
    setup_model_queues();
    for (int round = 0; round < 4; round++) begin
      must_post(12'h000, 3);
      must_post(12'h001, 1);
      wait_fetched(12'h001, 400, "mc_case3_stale_bit");
      read_decisions(previous);
      wait_fetched(12'h000, 8 * 64, "mc_case3_stale_bit");
      cycles(2 * 64);
      read_decisions(after);
      if (after - previous > 2 * 3 * 24)
        tb.fail($sformatf("mc_case3_stale_bit: %0d decisions for two descriptors of q0", after - previous));
    end
    finish_model_case("mc_case3_stale_bit");
  endtask

  // A context moved out of the victim buffer into entry 4 of bank 0 and met by a decision in the cycle before
  // its fill. After a core reset, doorbells to disabled queues fill the cache clean from the top. A lone
  // allocation takes the top free entry or the one below it, by the phase of the victim choice. The
  // backlogged queue and a neighbour come in consecutive cycles and share the two top entries, and each later
  // doorbell comes 11 cycles after the one before, an odd number, which puts it in the top free entry. The
  // 30th queue so lands in entry 4, and configuration writes make every other queue dirty. The next victim
  // then alternates between entry 4 and the top dirty entry, and doorbells to the neighbour hold its entry
  // out of the choice, so that the top dirty entry is the backlogged queue. A doorbell to an unused queue
  // evicts it in one phase, its own doorbell in the next cycle brings it back into entry 4, and a single
  // credit returned by the DMA side times its decision.
  task automatic case_victim_move();
    int moved;
    int neighbour;
    longint start;
    set_ready(READY_ALWAYS, 100);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_ready();
    while (!completions_idle())
      @(posedge core_clk);

    // Cache fill
    moved = queue_of(0, 700);
    neighbour = queue_of(0, 701);
    tb.post_from(host_of(moved), moved, 0);
    tb.post_from(host_of(moved), neighbour, 0);
    cycles(20);
    for (int i = 0; i < CACHE_ENTRIES - 2; i++) begin
      tb.post_from(host_of(moved), queue_of(0, 720 + i), 0);
      cycles(11);
    end
    cycles(20);
    tb.setup_queue(moved, tb.q_base[moved], 10, 0, 1'b1);
    tb.setup_queue(neighbour, tb.q_base[neighbour], 6, 0, 1'b0);
    for (int i = 0; i < CACHE_ENTRIES - 2; i++)
      if (i != CACHE_ENTRIES - 7)     // entry 4 stays clean
        tb.setup_queue(queue_of(0, 720 + i), tb.q_base[queue_of(0, 720 + i)], 6, 0, 1'b0);
    config_sync();

    // Credits used up with the queue backlogged
    set_ready(READY_NEVER, 0);
    must_post(moved, 240);
    cycles(100);

    // Tries at fixed cycles. A try in the wrong phase fills the evicting queue into entry 4, which stays
    // clean, and the gaps of 200 and 201 cycles from there cover both phases. Each try reads the producer
    // index back at once, since the queue's next doorbell would repair a lost one.
    start = tb.core_cycle;
    for (int attempt = 0; attempt < 3; attempt++) begin
      while (tb.core_cycle < start + 200 * attempt + attempt / 2)
        @(posedge core_clk);
      tb.post_from(int'(tb.q_owner[moved]), neighbour, 0);
      tb.post_from(int'(tb.q_owner[moved]), neighbour, 0);
      cycles(2);
      tb.post_from(int'(tb.q_owner[moved]), queue_of(0, 780 + attempt), 1);
      must_post(moved, 1);
      @(posedge core_clk);
      tb.ready_mode = READY_ALWAYS;
      @(posedge core_clk);
      tb.ready_mode = READY_NEVER;
      cycles(40);
      tb.config_push(1'b0, 1'b1, context_address(moved, CONTEXT_INDICES), {16'h0000, tb.q_producer[moved]},
                     32'h0000ffff, "victim_move: producer index after a try");
      config_sync();
    end
    set_ready(READY_ALWAYS, 100);
    drain(4000, "victim_move");
    tb.check_queue_state(moved, "victim_move");
  endtask

  // A configuration read that finds its queue in the victim buffer of bank 1. After a core reset the read
  // queue's set-up, disabled, leaves it dirty in the top cache entry, and its queue not active. A doorbell
  // miss takes the topmost entry that is invalid or of a queue that is not active, so the first of a burst
  // of doorbells to new queues in the read queue's slice puts the read queue into the victim buffer, and
  // the fills for the next ones hold that slice, so that it does not drain for a few cycles. The burst
  // starts a set delay after the ring edge that drives the read; the read reaches the bank 12 or 13 cycles
  // after that edge, by the phase of the two clocks, and a doorbell about 8 cycles after it is offered.
  // Delays of 1 to 3 met the buffer at bench seeds 1 to 4; the tries span 0 to 6 for the other phase. A try
  // that misses the buffer changes the cache, so each delay gets its own set-up, and the burst is over
  // before the next reset.
  localparam int VICTIM_READ_DELAY_FIRST = 0;
  localparam int VICTIM_READ_DELAY_LAST = 6;
  localparam int VICTIM_READ_BURST = 24;

  task automatic victim_config_read_try(int delay);
    int probed;
    logic [63:0] base;
    longint driven;
    set_ready(READY_ALWAYS, 100);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_ready();
    while (!completions_idle())
      @(posedge core_clk);

    // The read queue in the top entry, dirty
    probed = queue_of(1, 261);
    base = 64'h0000_12a5_0a5a_5000;
    tb.setup_queue(probed, base, 6, 0, 1'b0);
    config_sync();

    // Read and evicting doorbells
    tb.config_gate = 1'b0;
    driven = ring_drive_cycle;
    tb.config_expect(context_address(probed, CONTEXT_BASE_LOW), {base[31:12], 12'h000}, "victim_config_read: base low");
    while (ring_drive_cycle == driven)
      @(posedge core_clk);
    cycles(delay);
    for (int i = 0; i < VICTIM_READ_BURST; i++)
      tb.post_from(host_of(probed), queue_of(1, 301 + 4 * i), 0);
    config_sync();
    tb.config_gate = 1'b1;
    cycles(100);
  endtask

  task automatic case_victim_config_read();
    for (int delay = VICTIM_READ_DELAY_FIRST; delay <= VICTIM_READ_DELAY_LAST; delay++)
      victim_config_read_try(delay);
  endtask

  task automatic test_directed();
    watchdog_cycles = 600000;
    // The pool's timing that this case needs holds from a fresh start only, so it goes first.
    if (case_selected("pool_full_activations")) begin
      case_pool_full_activations();
      tb.note("case pool_full_activations done");
    end
    if (case_selected("dr01_dirty_victim")) begin
      case_dr01_dirty_victim();
      tb.note("case dr01_dirty_victim done");
    end
    if (case_selected("completion_write_cached")) begin
      case_completion_write_cached();
      tb.note("case completion_write_cached done");
    end
    if (case_selected("dr05_defer_resident")) begin
      case_dr05_defer_resident();
      tb.note("case dr05_defer_resident done");
    end
    if (case_selected("dr06_rescan")) begin
      case_dr06_rescan();
      tb.note("case dr06_rescan done");
    end
    if (case_selected("dr06_read_window")) begin
      case_dr06_read_window();
      tb.note("case dr06_read_window done");
    end
    if (case_selected("dr07_same_cycle")) begin
      case_dr07_same_cycle();
      tb.note("case dr07_same_cycle done");
    end
    if (case_selected("dr08_ring_end")) begin
      case_dr08_ring_end();
      tb.note("case dr08_ring_end done");
    end
    if (case_selected("dr08_idle_refill")) begin
      case_dr08_idle_refill();
      tb.note("case dr08_idle_refill done");
    end
    if (case_selected("dr13_stamp_wrap")) begin
      case_dr13_stamp_wrap();
      tb.note("case dr13_stamp_wrap done");
    end
    if (case_selected("sr1_sweep_defer")) begin
      case_sr1_sweep_defer();
      tb.note("case sr1_sweep_defer done");
    end
    if (case_selected("sr3_whole_word")) begin
      case_sr3_whole_word();
      tb.note("case sr3_whole_word done");
    end
    if (case_selected("sr4_scrub_refill")) begin
      case_sr4_scrub_refill();
      tb.note("case sr4_scrub_refill done");
    end
    if (case_selected("mc_dr05_sweep_resident")) begin
      case_mc_dr05_sweep_resident();
      tb.note("case mc_dr05_sweep_resident done");
    end
    if (case_selected("mc_dr06_window")) begin
      case_mc_dr06_window();
      tb.note("case mc_dr06_window done");
    end
    if (case_selected("mc_dr06_reread")) begin
      case_mc_dr06_reread();
      tb.note("case mc_dr06_reread done");
    end
    if (case_selected("mc_dr07_same_cycle")) begin
      case_mc_dr07_same_cycle();
      tb.note("case mc_dr07_same_cycle done");
    end
    if (case_selected("mc_case1_late_defer")) begin
      case_mc_case1_late_defer();
      tb.note("case mc_case1_late_defer done");
    end
    if (case_selected("mc_case3_stale_bit")) begin
      case_mc_case3_stale_bit();
      tb.note("case mc_case3_stale_bit done");
    end
    if (case_selected("victim_move")) begin
      case_victim_move();
      tb.note("case victim_move done");
    end
    if (case_selected("victim_config_read")) begin
      case_victim_config_read();
      tb.note("case victim_config_read done");
    end
    if (case_selected("null_doorbell")) begin
      case_null_doorbell();
      tb.note("case null_doorbell done");
    end
    tb.set_tick_period(TICK_PERIOD_RESET);
    check_counters("directed");
  endtask

  // DMA BACKPRESSURE
  task automatic test_dma_stall();
    logic [31:0] credits;
    watchdog_cycles = 200000;
    tb.set_tick_period(400);
    tb.setup_profile(1, 4, 16, MODE_LIMITED);
    tb.setup_profile(2, 1, 4, MODE_LIMITED);
    setup_spread_queues(40, 100, 4, 1);
    for (int i = 0; i < 5; i++)
      tb.setup_queue(tb.traffic_queues[8 * i + 1], tb.q_base[tb.traffic_queues[8 * i + 1]], 6, 2, 1'b1);
    tb.stall_open = 40;
    tb.stall_closed = 300;
    tb.db_gap_percent = 30;
    set_ready(READY_STALLS, 0);
    run_traffic(2500, 60, 8);

    // A long stall with work on many queues spends every request credit, and nothing is lost.
    set_ready(READY_NEVER, 0);
    run_traffic(300, 80, 8);
    cycles(300);
    config_read(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), credits);
    if (credits != 0)
      tb.fail($sformatf("%0d request credits free during a long DMA stall with work posted", credits));
    set_ready(READY_RANDOM, 25);
    run_traffic(1500, 40, 8);
    set_ready(READY_RANDOM, 90);
    run_traffic(1000, 60, 8);
    tb.db_gap_percent = 0;
    set_ready(READY_ALWAYS, 100);
    drain(20000, "dma_stall");
    check_counters("dma_stall");
    case_completion_burst();
  endtask

  // RATE LIMITS
  task automatic test_rate_limit();
    int limited [$];
    int held [$];
    int slow [$];
    longint released [$];
    longint start;
    longint ticks;
    longint decisions_before;
    longint decisions_after;
    longint requests_before;
    int queue;
    watchdog_cycles = 300000;
    tb.set_tick_period(400);
    tb.setup_profile(1, 1, 4, MODE_LIMITED);
    tb.setup_profile(2, 3, 8, MODE_LIMITED);
    tb.setup_profile(3, 8, 32, MODE_LIMITED);
    tb.setup_profile(4, 0, 2, MODE_LIMITED);
    tb.setup_profile(5, 5, 5, 2);
    tb.setup_profile(6, 2, 64, 3);

    // Hosts 0 to 2 saturate the decisions while host 3's queues are rate-limited (DR-04).
    tb.saturate_queues.delete();
    for (int h = 0; h < 3; h++)
      for (int i = 0; i < 8; i++) begin
        queue = queue_of_host(h, 37 * i + 5 * h);
        tb.setup_queue(queue, tb.q_base[queue], 10, 0, 1'b1);
        tb.saturate_queues.push_back(queue);
      end
    for (int i = 0; i < 18; i++) begin
      queue = queue_of_host(3, 100 + 53 * i);
      tb.setup_queue(queue, i % 3 == 0 ? tb.random_base() : tb.q_base[queue], 9, 1 + i % 6, 1'b1);
      limited.push_back(queue);
    end

    // More busy queues, so that every bank holds more active queues than cache entries
    for (int h = 0; h < 3; h++)
      for (int k = 0; k < 12; k++) begin
        int local_index;
        local_index = h * 256 + 128 + 9 * k;
        tb.setup_local_all_banks(local_index, 10, 0, 1'b1);
        for (int b = 0; b < BANKS; b++)
          tb.saturate_queues.push_back(queue_of(b, local_index));
      end
    tb.saturate_ahead = 32;

    // Idle queues of every slice of every bank, each with a full bucket written while it was disabled. Under
    // the busy queues their entries are the first victims, so the reads and the first decisions below find
    // the bucket in the token SRAM.
    tb.setup_profile(7, 1, 48, MODE_LIMITED);
    for (int slice = 0; slice < 4; slice++) begin
      int local_index;
      local_index = 3 * 256 + 200 + slice;
      tb.setup_local_all_banks(local_index, 9, 7, 1'b0);
      tb.config_write(config_address(TARGET_ALL_BANKS, local_index * 8 + CONTEXT_TOKENS), 32'd48);
      tb.setup_local_all_banks(local_index, 9, 7, 1'b1);
      for (int b = 0; b < BANKS; b++)
        held.push_back(queue_of(b, local_index));
    end

    set_ready(READY_ALWAYS, 100);
    restart_rate_checks();
    tb.saturate_on = 1'b1;
    foreach (limited[i])
      must_post(limited[i], tb.profile_burst[tb.q_profile[limited[i]]] + 16 * tb.effective_rate(int'(tb.q_profile[limited[i]])));
    cycles(2 * 400);

    // Held buckets read back from outside the cache, then spent with four descriptors more
    tb.config_gate = 1'b0;
    foreach (held[i])
      tb.config_push(1'b0, 1'b1, context_address(held[i], CONTEXT_TOKENS), 32'd48, 32'hff00_ffff,
                     $sformatf("rate_limit: tokens of idle queue %0d after its entry was evicted", held[i]));
    config_sync();
    tb.config_gate = 1'b1;
    foreach (held[i])
      must_post(held[i], 48 + 4);

    foreach (limited[i])
      released.push_back(tb.q_released[limited[i]]);
    start = tb.core_cycle;
    cycles(12 * 400);
    ticks = (tb.core_cycle - start) / 400;
    foreach (limited[i]) begin
      int profile;
      profile = int'(tb.q_profile[limited[i]]);
      if (tb.q_released[limited[i]] - released[i] < tb.effective_rate(profile) * (ticks - 2))
        tb.fail($sformatf("queue %0d (rate %0d) got %0d descriptors in %0d ticks beside saturated hosts", limited[i],
                       tb.profile_rate[profile], tb.q_released[limited[i]] - released[i], ticks));
    end
    foreach (held[i])
      if (tb.q_fetch[held[i]] != tb.q_host_producer[held[i]])
        tb.fail($sformatf("queue %0d (rate 1 burst 48) fetched %0d of 52 descriptors in %0d ticks from a full bucket",
                          held[i], tb.q_released[held[i]], ticks));
    tb.saturate_on = 1'b0;
    drain(4000, "rate_limit");
    tb.saturate_ahead = 192;

    // Many slow queues: every sweep retry releases, so decisions stay level with requests (SR-2).
    tb.set_tick_period(600);
    tb.setup_profile(8, 1, 1, MODE_LIMITED);
    for (int li = 0; li < 64; li++) begin
      tb.setup_local_all_banks(li * 2 + 1, 5, 8, 1'b1);
      for (int b = 0; b < BANKS; b++)
        slow.push_back(queue_of(b, li * 2 + 1));
    end
    restart_rate_checks();
    foreach (slow[i])
      must_post(slow[i], 6);
    cycles(2 * 600);
    read_decisions(decisions_before);
    requests_before = tb.requests_sent;
    cycles(3 * 600);
    read_decisions(decisions_after);
    if ((decisions_after - decisions_before) - (tb.requests_sent - requests_before) > 64)
      tb.fail($sformatf("rate_limit: %0d decisions for %0d requests from 256 queues at one descriptor a tick",
                     decisions_after - decisions_before, tb.requests_sent - requests_before));
    drain(12 * 600, "rate_limit, slow queues");
    tb.check_queues(limited[0:5], "rate_limit");

    // A tick period of 8 or less leaves no slot for a decision (0 acts as 1), and 9 leaves one.
    queue = queue_of_host(1, 99);
    tb.setup_queue(queue, tb.random_base(), 5, 0, 1'b1);
    tb.set_tick_period(0);
    cycles(50);
    must_post(queue, 4);
    cycles(300);
    tb.set_tick_period(8);
    cycles(300);
    if (tb.q_released[queue] != 0)
      tb.fail($sformatf("rate_limit: %0d descriptors fetched with a tick period of 0 or 8", tb.q_released[queue]));
    tb.set_tick_period(9);
    wait_fetched(queue, 300, "rate_limit, tick period of 9");

    // One decision slot a tick: a lone queue is decided once, once more while that decision is in flight, and
    // no more, since its outcome is back within the 16-cycle status loop. A retried dequeue adds two.
    for (int b = 0; b < BANKS; b++) begin
      logic [31:0] retries_before;
      logic [31:0] retries_after;
      queue = queue_of_host(1, 96 + b);
      tb.setup_queue(queue, tb.q_base[queue], 5, 0, 1'b1);
      config_sync();
      cycles(100);
      read_decisions(decisions_before);
      config_read(config_address(4'(b), int'(COUNT_RETRIES)), retries_before);
      must_post(queue, 8);
      wait_fetched(queue, 300, "rate_limit, lone queue with a tick period of 9");
      cycles(100);
      read_decisions(decisions_after);
      config_read(config_address(4'(b), int'(COUNT_RETRIES)), retries_after);
      if (decisions_after - decisions_before > 2 + 2 * longint'(retries_after - retries_before))
        tb.fail($sformatf("rate_limit: %0d decisions for one doorbell of 8 descriptors to queue %0d, with %0d retried",
                          decisions_after - decisions_before, queue, retries_after - retries_before));
    end
    tb.set_tick_period(TICK_PERIOD_RESET);
    check_counters("rate_limit");
  endtask

  // SINGLE SLICE
  // Set-up writes to two idle queues of bank 1's slice 0, taken in turn while 192 backlogged queues of that slice
  // keep its SRAM busy. Under this load a dirty context can wait in the victim buffer for hundreds of cycles, so
  // some of the writes find their queue there. A write of base bits 63:32 must leave bits 31:12 as they were.
  task automatic case_victim_base_writes();
    tb.saturate_queues.delete();
    for (int k = 0; k < 192; k++)
      tb.saturate_queues.push_back(queue_of(1, 4 * k));
    tb.saturate_on = 1'b1;
    cycles(600);

    // Doorbells go on beside the accesses, so that the load holds
    tb.config_gate = 1'b0;
    for (int round = 0; round < 8; round++) begin
      int pair [2];
      pair[0] = queue_of(1, 4 * (192 + 2 * round));
      pair[1] = queue_of(1, 4 * (193 + 2 * round));
      foreach (pair[i])
        tb.disable_queue(pair[i]);
      repeat (3)
        foreach (pair[i]) begin
          tb.q_base[pair[i]][63:32] = tb.draw(STREAM_TEST);
          tb.config_write(context_address(pair[i], CONTEXT_BASE_HIGH), tb.q_base[pair[i]][63:32]);
        end
      foreach (pair[i])
        tb.setup_queue(pair[i], tb.q_base[pair[i]], 12, 0, 1'b1);
      foreach (pair[i]) begin
        tb.config_expect(context_address(pair[i], CONTEXT_BASE_LOW), {tb.q_base[pair[i]][31:12], 12'h000},
                         $sformatf("victim_base_writes: queue %0d base bits 31:12", pair[i]));
        tb.config_expect(context_address(pair[i], CONTEXT_BASE_HIGH), tb.q_base[pair[i]][63:32],
                         $sformatf("victim_base_writes: queue %0d base bits 63:32", pair[i]));
      end
    end
    config_sync();
    tb.config_gate = 1'b1;
    drain(20000, "victim_base_writes");
  endtask

  task automatic test_single_slice();
    longint start;
    longint requests_before;
    longint descriptors_before;
    logic [31:0] retries;
    watchdog_cycles = 200000;
    for (int k = 0; k < 256; k++)
      tb.setup_local_all_banks(4 * k, 12, 0, 1'b1);
    set_ready(READY_ALWAYS, 100);
    tb.saturate_queues.delete();
    for (int k = 0; k < 256; k++)
      tb.saturate_queues.push_back(queue_of(0, 4 * k));
    tb.saturate_on = 1'b1;
    cycles(1500);
    requests_before = tb.requests_sent;
    descriptors_before = tb.descriptors_sent;
    start = tb.core_cycle;
    cycles(3000);
    print_figure("single_slice_decisions_per_kcycle", 1000.0 * (tb.requests_sent - requests_before) / (tb.core_cycle - start));
    print_figure("single_slice_descriptors_per_kcycle",
                 1000.0 * (tb.descriptors_sent - descriptors_before) / (tb.core_cycle - start));
    drain(20000, "single_slice");
    config_read(config_address(4'd0, int'(COUNT_RETRIES)), retries);
    print_figure("single_slice_retries", real'(retries));
    if (retries == 0)
      tb.fail("single_slice: no RETRY outcome counted with 256 active queues on one slice");

    // The same slice with fewer active queues than cache entries
    tb.saturate_queues.delete();
    for (int k = 0; k < 16; k++)
      tb.saturate_queues.push_back(queue_of(0, 4 * k));
    tb.saturate_on = 1'b1;
    cycles(500);
    requests_before = tb.requests_sent;
    start = tb.core_cycle;
    cycles(1500);
    print_figure("single_slice_16_queues_decisions_per_kcycle",
                 1000.0 * (tb.requests_sent - requests_before) / (tb.core_cycle - start));
    drain(20000, "single_slice with 16 queues");
    tb.check_queue_state(queue_of(0, 0), "single_slice");
    tb.check_queue_state(queue_of(0, 1020), "single_slice");

    // One slice of each other bank in turn, with short backlogs so that the drains stay short
    tb.saturate_ahead = 24;
    for (int b = 1; b < BANKS; b++) begin
      tb.saturate_queues.delete();
      for (int k = 0; k < 256; k++)
        tb.saturate_queues.push_back(queue_of(b, 4 * k));
      tb.saturate_on = 1'b1;
      cycles(800);
      drain(20000, $sformatf("single_slice in bank %0d", b));
      tb.check_queue_state(queue_of(b, 4 * (b + 60)), "single_slice");
    end
    tb.saturate_ahead = 192;
    case_victim_base_writes();
    tb.config_write(config_address(4'd0, int'(COUNT_RETRIES)), '0);
    check_counters("single_slice");
  endtask

  // RING AND CONFIGURATION

  // Requests of each host over a window, and the cycles in which a host had no posted work on its queues.
  task automatic measure_shares(int length, output longint got [HOSTS], output longint dry [HOSTS]);
    longint first [HOSTS];
    for (int h = 0; h < HOSTS; h++) begin
      first[h] = tb.requests_of_host[h];
      dry[h] = 0;
    end
    repeat (length) begin
      @(posedge core_clk);
      for (int h = 0; h < HOSTS; h++) begin
        bit work;
        work = 1'b0;
        foreach (tb.saturate_queues[i])
          if (host_of(tb.saturate_queues[i]) == h
              && tb.q_producer[tb.saturate_queues[i]] != tb.q_fetch[tb.saturate_queues[i]])
            work = 1'b1;
        if (!work)
          dry[h]++;
      end
    end
    for (int h = 0; h < HOSTS; h++)
      got[h] = tb.requests_of_host[h] - first[h];
  endtask

  // Each host alone with two backlogged queues in one word. Its scan wraps around that word after every second
  // decision, and each move of the scan leaves the host without a ready queue for at most two cycles, so the
  // host alone decides in at least half of the cycles.
  task automatic one_word_passes();
    for (int h = 0; h < HOSTS; h++) begin
      longint requests;
      longint start;
      tb.saturate_queues.delete();
      tb.saturate_queues.push_back(queue_of_host(h, 7 << 6 | 9));
      tb.saturate_queues.push_back(queue_of_host(h, 7 << 6 | 50));
      foreach (tb.saturate_queues[i])
        tb.setup_queue(tb.saturate_queues[i], tb.random_base(), 12, 0, 1'b1);
      config_sync();
      tb.saturate_on = 1'b1;
      cycles(200);
      requests = tb.requests_sent;
      start = tb.core_cycle;
      cycles(500);
      if (2 * (tb.requests_sent - requests) < tb.core_cycle - start)
        tb.fail($sformatf("host %0d alone with two queues in one word got %0d requests in %0d cycles", h,
                          tb.requests_sent - requests, tb.core_cycle - start));
      tb.note($sformatf("host %0d alone with two queues in one word: %0d requests in %0d cycles", h,
                        tb.requests_sent - requests, tb.core_cycle - start));
      drain(4000, $sformatf("one word of host %0d", h));
    end
  endtask

  task automatic test_ring_config();
    int queue;
    logic [31:0] value;
    longint got [HOSTS];
    longint dry [HOSTS];
    watchdog_cycles = 300000;
    ring_foreign_percent = 30;
    ring_garbage_empty = 1'b1;

    // Top registers and unmapped addresses
    tb.check_register(config_address(TARGET_TOP, int'(SCRATCH)), 32'hffff_ffff, 32'hffff_ffff, "scratch");
    tb.check_register(config_address(TARGET_TOP, int'(SCRATCH)), 32'h0000_0000, 32'hffff_ffff, "scratch");
    for (int bit_index = 0; bit_index < 32; bit_index += 5)
      tb.check_register(config_address(TARGET_TOP, int'(SCRATCH)), 32'h1 << bit_index, 32'hffff_ffff, "scratch");
    tb.check_register(config_address(TARGET_TOP, int'(SCRATCH)), 32'hc3a5_5a3c, 32'hffff_ffff, "scratch");
    for (int target = 7; target < 16; target++)
      tb.check_register(config_address(4'(target), tb.draw_below(STREAM_TEST, 1 << 20)), tb.draw(STREAM_TEST), '0,
                     $sformatf("unmapped target %0d", target));
    tb.check_register(config_address(TARGET_TOP, 3), 32'h1234_5678, '0, "unmapped top address");
    tb.check_register(config_address(TARGET_TOP, 32'h1_0002), 32'h1234_5678, '0, "unmapped top address");
    tb.check_register(config_address(TARGET_SCHEDULER, 5), 32'h1234_5678, '0, "unmapped scheduler address");
    tb.check_register(config_address(TARGET_SCHEDULER, 32'h0_0012), 32'h1234_5678, '0, "unmapped scheduler address");
    tb.check_register(config_address(TARGET_SCHEDULER, 32'h1_0004), 32'h1234_5678, '0, "unmapped scheduler address");
    tb.check_register(config_address(4'd2, 32'h2404), 32'h1234_5678, '0, "unmapped bank address");
    tb.check_register(config_address(4'd2, 32'h2200), 32'h1234_5678, '0, "unmapped bank address");
    tb.check_register(config_address(4'd3, 32'hffff), 32'h1234_5678, '0, "unmapped bank address");
    tb.check_register(config_address(4'd1, 32'h1_2000 + 2 * 9), 32'h1234_5678, '0, "bank address above 0xFFFF");
    tb.config_expect(profile_address(4'd1, 9, 0), '0, "profile 9 after a write above 0xFFFF");
    tb.check_register(config_address(4'd1, 32'h1_0000 + 8 * 3 + 2), 32'h8000_0301, '0, "bank address above 0xFFFF");
    tb.config_expect(context_address(queue_of(1, 3), CONTEXT_CONTROL), '0, "queue after a write above 0xFFFF");
    tb.config_expect(config_address(TARGET_TOP, int'(SCRATCH)), 32'hc3a5_5a3c, "scratch after unmapped writes");

    // Context fields of a queue in each bank and slice, written while disabled
    for (int i = 0; i < 4; i++) begin
      queue = (i * 1297 + 601) % QUEUES;
      tb.check_register(context_address(queue, CONTEXT_BASE_LOW), tb.draw(STREAM_TEST), 32'hffff_f000, "context base low");
      tb.check_register(context_address(queue, CONTEXT_BASE_HIGH), tb.draw(STREAM_TEST), 32'hffff_ffff, "context base high");
      tb.check_register(context_address(queue, CONTEXT_CONTROL), tb.draw(STREAM_TEST) & 32'h00ff_030f, 32'h00ff_030f,
                     "context control");
      tb.check_register(context_address(queue, CONTEXT_CONTROL), 32'h4000_0000, 32'h80ff_030f, "context active bit");
      tb.check_register(context_address(queue, CONTEXT_INDICES), tb.draw(STREAM_TEST), 32'hffff_ffff, "context indices");
      tb.check_register(context_address(queue, CONTEXT_COMPLETION), tb.draw(STREAM_TEST), 32'h0000_ffff,
                     "context completion");
      tb.check_register(context_address(queue, CONTEXT_TOKENS), tb.draw(STREAM_TEST), 32'h00ff_ffff, "context tokens");
      tb.check_register(context_address(queue, 6), tb.draw(STREAM_TEST), 32'h0, "context offset 6");
      tb.check_register(context_address(queue, 7), tb.draw(STREAM_TEST), 32'h0, "context offset 7");
      tb.check_register(context_address(queue, CONTEXT_CONTROL), 32'h8000_0000 | (tb.draw(STREAM_TEST) & 32'h00ff_030f),
                     32'h80ff_030f, "context enable");
      tb.config_write(context_address(queue, CONTEXT_CONTROL), '0);
      tb.config_write(context_address(queue, CONTEXT_INDICES), '0);
      tb.config_write(context_address(queue, CONTEXT_COMPLETION), '0);
      tb.config_write(context_address(queue, CONTEXT_TOKENS), '0);
      tb.config_write(context_address(queue, CONTEXT_BASE_LOW), '0);
      tb.config_write(context_address(queue, CONTEXT_BASE_HIGH), '0);
    end

    // Broadcast writes and reads
    for (int b = 0; b < BANKS; b++)
      tb.config_write(config_address(4'(b), 20 * 8 + CONTEXT_BASE_HIGH), 32'h1111_1111 * (b + 1));
    tb.config_expect(config_address(TARGET_ALL_BANKS, 20 * 8 + CONTEXT_BASE_HIGH), 32'h1111_1111, "broadcast read");
    tb.config_write(config_address(TARGET_ALL_BANKS, 20 * 8 + CONTEXT_BASE_HIGH), 32'hbeef_0001);
    for (int b = 0; b < BANKS; b++) begin
      tb.config_expect(config_address(4'(b), 20 * 8 + CONTEXT_BASE_HIGH), 32'hbeef_0001, "broadcast write");
      tb.config_write(config_address(4'(b), 20 * 8 + CONTEXT_BASE_HIGH), '0);
    end
    for (int b = 0; b < BANKS; b++)
      tb.config_write(config_address(4'(b), int'(COUNT_DOORBELLS_DROPPED)), '0);

    // Profiles, with the mode staged and committed by the rate and burst write
    for (int p = 1; p < PROFILES; p += 51) begin
      tb.setup_profile(p, tb.draw_below(STREAM_TEST, 65536), tb.draw_below(STREAM_TEST, 65536), p % 4);
      for (int b = 0; b < BANKS; b++) begin
        tb.config_expect(profile_address(4'(b), p, 0), {16'(tb.profile_burst[p]), 16'(tb.profile_rate[p])},
                      $sformatf("profile %0d rate and burst", p));
        tb.config_expect(profile_address(4'(b), p, 1), 32'(tb.profile_mode[p]), $sformatf("profile %0d mode", p));
      end
    end

    // Each bank stages its own mode, and a write to one bank changes that copy alone
    tb.config_write(profile_address(TARGET_ALL_BANKS, 40, 1), 32'd2);
    tb.config_write(profile_address(4'd1, 41, 1), 32'hffff_fff3);
    tb.config_write(profile_address(TARGET_ALL_BANKS, 42, 0), 32'h0010_0004);
    for (int b = 0; b < BANKS; b++)
      tb.config_expect(profile_address(4'(b), 42, 1), b == 1 ? 32'd3 : 32'd2, "staged mode of each bank");
    tb.config_write(profile_address(4'd3, 42, 0), 32'h0020_0005);
    for (int b = 0; b < BANKS; b++)
      tb.config_expect(profile_address(4'(b), 42, 0), b == 3 ? 32'h0020_0005 : 32'h0010_0004, "profile of one bank");
    tb.config_write(profile_address(TARGET_ALL_BANKS, 42, 1), '0);
    tb.config_write(profile_address(TARGET_ALL_BANKS, 42, 0), '0);
    tb.profile_mode[42] = MODE_UNLIMITED;

    // Scheduler registers
    for (int h = 0; h < HOSTS; h++)
      tb.check_register(config_address(TARGET_SCHEDULER, int'(HOST_WEIGHT) + h), tb.draw(STREAM_TEST), 32'h0000_00ff,
                     "host weight");
    tb.check_register(config_address(TARGET_SCHEDULER, int'(TICK_PERIOD)), 32'h0001_2345, 32'h0000_ffff, "tick period");
    tb.set_tick_period(TICK_PERIOD_RESET);
    for (int h = 0; h < HOSTS; h++)
      tb.set_weight(h, 1);
    tb.config_write(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), '0);
    tb.config_expect(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), REQUEST_CREDITS, "credits free is read only");

    // Profile writes under full decision load (DR-12)
    tb.saturate_queues.delete();
    for (int i = 0; i < 16; i++) begin
      queue = queue_of_host(i % 4, 50 + 67 * i);
      tb.setup_queue(queue, tb.random_base(), 13, 0, 1'b1);
      tb.saturate_queues.push_back(queue);
    end
    tb.saturate_on = 1'b1;
    config_sync();
    cycles(500);
    tb.config_gate = 1'b0;
    for (int p = 100; p < 132; p++)
      tb.setup_profile(p, p, 2 * p, p % 4);

    // Token writes to unlimited queues under decisions, which use no tokens
    for (int i = 0; i < 16; i++)
      tb.config_write(context_address(tb.saturate_queues[i], CONTEXT_TOKENS), tb.draw(STREAM_TEST) & 32'h00ff_ffff);
    config_sync();
    tb.config_gate = 1'b1;
    for (int p = 100; p < 132; p += 7)
      for (int b = 0; b < BANKS; b++)
        tb.config_expect(profile_address(4'(b), p, 0), {16'(2 * p), 16'(p)}, "profile written under load");

    // Weighted round robin over saturated hosts: shares of the requests follow the weights while every host
    // has posted work.
    for (int h = 0; h < HOSTS; h++)
      tb.set_weight(h, h + 1);
    config_sync();
    cycles(300);
    measure_shares(2000, got, dry);
    for (int h = 0; h < HOSTS; h++) begin
      real fraction;
      fraction = real'(got[h]) / real'(got[0] + got[1] + got[2] + got[3]);
      if (fraction < 0.95 * (h + 1) / 10.0 || fraction > 1.05 * (h + 1) / 10.0)
        tb.fail($sformatf("host %0d with weight %0d got %0.3f of %0d requests, expected %0.3f (host without posted work in %0d cycles)",
                          h, h + 1, fraction, got[0] + got[1] + got[2] + got[3], (h + 1) / 10.0, dry[h]));
    end
    tb.set_weight(2, 0);
    config_sync();
    cycles(300);
    measure_shares(1000, got, dry);
    if (got[2] != 0)
      tb.fail($sformatf("host 2 with weight 0 got %0d requests while others had work (hosts 0, 1 and 3 without posted work in %0d, %0d and %0d cycles)",
                        got[2], dry[0], dry[1], dry[3]));
    for (int h = 0; h < HOSTS; h++)
      tb.set_weight(h, 1);

    // A request to a busy node passes on
    config_sync();
    ring_probes = 4;
    value = ring_probes_passed;
    for (int i = 0; i < 4; i++)
      tb.config_expect(config_address(TARGET_TOP, int'(SCRATCH)), 32'hc3a5_5a3c, "scratch with probes");
    config_sync();
    if (ring_probes_passed - value != 4)
      tb.fail($sformatf("%0d of 4 requests sent to the busy node passed on", ring_probes_passed - value));
    drain(20000, "ring_config");
    one_word_passes();
    check_counters("ring_config");
    tb.note($sformatf("%0d ring accesses, %0d passed on by a busy node, %0d time-outs, %0d core cycles to take and %0d to answer on average",
                      ring_accesses, ring_refusals, ring_timeouts, ring_wait_to_take / ring_accesses,
                      ring_take_to_answer / ring_accesses));
  endtask

  // ERRORS
  task automatic test_errors();
    int reenabled [BANKS];
    int queue;
    int other;
    int held;
    logic [15:0] index;
    watchdog_cycles = 200000;

    // Sixteen local indices of every bank set up through the broadcast target right after the reset walk,
    // so that their contexts take the cache entries one after another, each with its own base and size. Index
    // i starts 8 below bit i of the index, so that the traffic carries one index over each bit.
    tb.traffic_queues.delete();
    for (int i = 0; i < 16; i++) begin
      tb.setup_local_all_banks_at(64 * i + 5, tb.random_base(), 3 + i % 6, (16'd1 << i) - 16'd8);
      for (int b = 0; b < BANKS; b++)
        tb.traffic_queues.push_back(queue_of(b, 64 * i + 5));
    end
    set_ready(READY_ALWAYS, 100);
    run_traffic(1500, 60, 8);
    drain(3000, "errors, broadcast set-up");

    // A completion with nothing outstanding for each of them, after the index has carried
    foreach (tb.traffic_queues[i])
      tb.schedule_bad_completion(completion_word(tb.traffic_queues[i], 1, 1'b0, tb.q_completion[tb.traffic_queues[i]]));
    drain(1000, "errors, completions with nothing outstanding");
    check_counters("errors, broadcast set-up");

    setup_spread_queues(32, 300, 0, 0);
    reenabled = '{tb.traffic_queues[1], tb.traffic_queues[6], tb.traffic_queues[7], tb.traffic_queues[0]};
    set_ready(READY_RANDOM, 70);
    tb.dma_error_percent = 20;
    run_traffic(3000, 50, 8);
    drain(5000, "errors, DMA errors");
    tb.dma_error_percent = 0;

    // Wrong owner and disabled queue
    queue = tb.traffic_queues[3];
    for (int h = 0; h < HOSTS; h++)
      if (h != tb.q_owner[queue])
        tb.post_from(h, queue, 5);
    tb.q_host_producer[queue] = tb.q_producer[queue];
    quiesce_doorbells(1000);
    tb.disable_queue(queue);
    must_post(queue, 3);
    tb.q_host_producer[queue] = tb.q_producer[queue];
    quiesce_doorbells(1000);

    // Completions with nothing outstanding and to a disabled queue
    other = tb.traffic_queues[5];
    tb.schedule_bad_completion(completion_word(other, 2, 1'b0, tb.q_completion[other]));
    tb.schedule_bad_completion(completion_word(queue, 1, 1'b0, tb.q_completion[queue]));

    // With completions held: a wrong first index, more than outstanding, and a producer behind the fetch index
    held = tb.traffic_queues[9];
    tb.resize_queue(held, 6);
    tb.cpl_hold = 1'b1;
    must_post(held, 6);
    quiesce_doorbells(1000);
    wait_fetched(held, 500, "errors, held completions");
    cycles(50);
    index = tb.q_completion[held];
    tb.schedule_bad_completion(completion_word(held, 6, 1'b0, index + 16'd1));
    tb.schedule_bad_completion(completion_word(held, 3, 1'b0, index - 16'd3));
    tb.schedule_bad_completion(completion_word(held, 7, 1'b0, index));
    tb.db_jobs[tb.q_owner[held]].push_back(doorbell_word(held, tb.q_fetch[held] - 16'd2, 4'd0));
    cycles(50);
    tb.cpl_hold = 1'b0;
    drain(3000, "errors");
    tb.config_expect(context_address(held, CONTEXT_COMPLETION), {16'h0, tb.q_completion[held]},
                  "completion index after dropped completions");
    tb.check_queue_state(held, "errors");

    // A doorbell posting more than the ring holds
    other = tb.traffic_queues[11];
    tb.post_from(int'(tb.q_owner[other]), other, ring_entries(tb.q_size[other]) + 1);
    tb.q_host_producer[other] = tb.q_producer[other];
    quiesce_doorbells(1000);
    tb.check_queue_state(other, "errors, ring overrun");

    // A producer index that moves backwards but stays ahead of the fetch index is taken as given
    set_ready(READY_NEVER, 0);
    for (int i = 12; i < 32; i++)
      void'(tb.post(tb.traffic_queues[i], tb.room(tb.traffic_queues[i]) < 16 ? tb.room(tb.traffic_queues[i]) : 16));
    quiesce_doorbells(1000);
    cycles(100);
    other = tb.traffic_queues[2];
    tb.resize_queue(other, 6);
    must_post(other, 10);
    quiesce_doorbells(1000);
    tb.db_jobs[tb.q_owner[other]].push_back(doorbell_word(other, tb.q_host_producer[other] - 16'd6, 4'd0));
    tb.q_host_producer[other] = tb.q_host_producer[other] - 16'd6;
    quiesce_doorbells(1000);

    // Enabling a queue with posted work does not activate it, and the next doorbell does. The credits are spent,
    // so each queue waits in A through its disable and enable, and its decision finds it idle.
    foreach (reenabled[b]) begin
      tb.resize_queue(reenabled[b], 6);
      must_post(reenabled[b], 4);
    end
    quiesce_doorbells(1000);
    foreach (reenabled[b]) begin
      tb.disable_queue(reenabled[b]);
      tb.setup_queue_owned(reenabled[b], tb.q_base[reenabled[b]], tb.q_size[reenabled[b]], 0, 1'b1,
                           tb.q_owner[reenabled[b]], 1'b0, '0);
    end
    config_sync();
    set_ready(READY_ALWAYS, 100);
    cycles(500);
    foreach (reenabled[b])
      if (tb.q_released[reenabled[b]] != 0)
        tb.fail($sformatf("queue %0d fetched work after being enabled again with no doorbell", reenabled[b]));
    foreach (reenabled[b])
      must_post(reenabled[b], 1);
    drain(3000, "errors, re-enabled queue");
    foreach (reenabled[b])
      tb.check_queue_state(reenabled[b], "errors, re-enabled queue");
    tb.check_queue_state(tb.traffic_queues[2], "errors, producer moved back");
    case_doorbell_room();
    check_counters("errors");

    // A write clears each counter
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 4; c++) begin
        tb.config_write(config_address(4'(b), int'(COUNT_DOORBELLS_DROPPED) + c), 32'hffff_ffff);
        tb.config_expect(config_address(4'(b), int'(COUNT_DOORBELLS_DROPPED) + c), '0, "counter after a write");
      end
    tb.config_write(config_address(TARGET_TOP, int'(COUNT_REQUESTS_SENT)), 32'h1);
    tb.config_expect(config_address(TARGET_TOP, int'(COUNT_REQUESTS_SENT)), '0, "requests sent after a write");
    tb.config_write(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), 32'h1);
    tb.config_expect(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), '0, "decisions after a write");
    tb.config_write(config_address(TARGET_TOP, int'(COUNT_DOORBELLS_ACCEPTED)), 32'h1);
    tb.config_expect(config_address(TARGET_TOP, int'(COUNT_DOORBELLS_ACCEPTED)), '0, "doorbells accepted after a write");
    tb.doorbells_accepted = 0;
    tb.requests_sent = 0;
    for (int b = 0; b < BANKS; b++) begin
      tb.expected_doorbells_dropped[b] = 0;
      tb.expected_completions_dropped[b] = 0;
      tb.expected_dma_errors[b] = 0;
    end
  endtask

  // Doorbells against the room of a ring of eight while the DMA side holds every completion. The first fills the
  // ring, the next two would overwrite descriptors fetched but not completed, the next two move the producer
  // index behind the fetch index but not behind the completion index, and a repeat of the producer index is
  // taken. Once the completions are back, a doorbell eight ahead is taken again.
  task automatic case_doorbell_room();
    logic [15:0] producers [5] = '{16'h4009, 16'h4010, 16'h4004, 16'h4000, 16'h4008};
    int queue;
    int owner;
    longint released;
    queue = queue_of_host(1, 421);
    owner = host_of(queue);
    set_ready(READY_ALWAYS, 100);
    tb.setup_queue_at(queue, tb.random_base(), 3, 0, 16'h4000);
    config_sync();
    tb.cpl_hold = 1'b1;
    tb.post_from(owner, queue, 8);
    wait_fetched(queue, 300, "doorbell_room: a doorbell that fills the ring");
    cycles(40);

    released = tb.q_released[queue];
    foreach (producers[i]) begin
      tb.db_jobs[owner].push_back(doorbell_word(queue, producers[i], 4'd0));
      if (i == 0 || i == $size(producers) - 1) begin
        quiesce_doorbells(1000);
        cycles(REQUEST_LATENCY);
        if (tb.q_released[queue] != released)
          tb.fail($sformatf("doorbell_room: queue %0d fetched %0d descriptors after doorbells that doorbell rule 2 drops",
                            queue, tb.q_released[queue] - released));
        tb.config_expect(context_address(queue, CONTEXT_INDICES), {16'h4008, 16'h4008},
                         "doorbell_room: fetch and producer index after doorbells that doorbell rule 2 drops");
        tb.config_expect(config_address(4'(bank_of(queue)), int'(COUNT_DOORBELLS_DROPPED)),
                         32'(tb.expected_doorbells_dropped[bank_of(queue)]),
                         $sformatf("doorbell_room: bank %0d doorbells dropped (0x2400) after doorbells that doorbell rule 2 drops",
                                   bank_of(queue)));
        config_sync();
      end
    end

    tb.cpl_hold = 1'b0;
    while (!completions_idle())
      @(posedge core_clk);
    cycles(DOORBELL_SETTLE + 2);
    must_post(queue, 8);
    wait_fetched(queue, 300, "doorbell_room: a doorbell eight ahead once the completions are back");
    drain(1000, "doorbell_room");
    tb.check_queue_state(queue, "doorbell_room");
  endtask

  // SCHEDULER SURVIVOR CASES
  // A reset meant to meet decisions in flight on many words checks its load at the ports first. The queues lie one
  // to a word and the load is steady, so requests from nearly as many words as cycles just before the pin falls
  // mean that the scheduler holds about as many words whose outcomes are still to come.
  task automatic expect_decisions_in_flight(string what);
    int window = 32;
    int needed = 24;
    longint requests;
    bit [63:0] words;
    requests = tb.requests_sent;
    words = '0;
    repeat (window) begin
      @(negedge core_clk);
      if (req_valid === 1'b1 && req_ready)
        words[req_data[75:70]] = 1'b1;
    end
    tb.note($sformatf("%s: %0d requests from %0d words in the %0d cycles before the reset", what,
                      tb.requests_sent - requests, $countones(words), window));
    if ($countones(words) < needed)
      tb.fail($sformatf("%s: requests from %0d words in the %0d cycles before the reset, the case needs %0d", what,
                        $countones(words), window, needed));
  endtask

  // BANK AND TOP SURVIVOR CASES
  localparam int NULL_DOORBELL_OFFSET = 4;    // cycles from the returned credit to the doorbell that meets its decision

  // A decision that finds its queue idle, met by a doorbell that posts nothing, in each bank. The queue waits in
  // A for a credit while set-up writes take its posted descriptor back, and one credit from the DMA side times
  // its decision. The token word is written above the burst, so that a refill would cut it.
  task automatic case_null_doorbell();
    int spender;
    int queue;
    logic [15:0] index;
    logic [31:0] credits;
    set_ready(READY_ALWAYS, 100);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_ready();
    while (!completions_idle())
      @(posedge core_clk);

    // Queues
    tb.setup_profile(9, 1, 2, MODE_UNLIMITED);
    spender = queue_of_host(0, 512);
    tb.setup_queue(spender, tb.q_base[spender], 12, 0, 1'b1);
    for (int b = 0; b < BANKS; b++) begin
      queue = queue_of(b, 960 + b);
      tb.setup_queue(queue, tb.random_base(), 8, 9, 1'b1);
      tb.config_write(context_address(queue, CONTEXT_TOKENS), 32'h005a_00c8);
    end
    config_sync();
    set_ready(READY_NEVER, 0);

    for (int b = 0; b < BANKS; b++)
      for (int offset = NULL_DOORBELL_OFFSET - 1; offset <= NULL_DOORBELL_OFFSET + 1; offset++) begin
        queue = queue_of(b, 960 + b);
        index = tb.q_fetch[queue];

        // Credits that the last try returned are spent again
        config_read(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), credits);
        while (credits != 0) begin
          must_post(spender, MAX_RELEASE * int'(credits));
          cycles(60);
          config_read(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), credits);
        end

        // Activation waiting for a credit, then the descriptor taken back
        must_post(queue, 1);
        quiesce_doorbells(1000, 1'b0);
        cycles(8);
        tb.pending_descriptors -= 1;
        tb.q_producer[queue] = index;
        tb.q_host_producer[queue] = index;
        tb.config_write(context_address(queue, CONTEXT_CONTROL),
                        tb.control_word(tb.q_size[queue], tb.q_owner[queue], tb.q_profile[queue], 1'b0));
        tb.config_write(context_address(queue, CONTEXT_INDICES), {index, index});
        tb.config_write(context_address(queue, CONTEXT_CONTROL),
                        tb.control_word(tb.q_size[queue], tb.q_owner[queue], tb.q_profile[queue], 1'b1));
        config_sync();

        // One credit, then the doorbell
        tb.ready_mode = READY_ALWAYS;
        @(posedge core_clk);
        tb.ready_mode = READY_NEVER;
        cycles(offset);
        tb.post_from(int'(tb.q_owner[queue]), queue, 0);
        quiesce_doorbells(100, 1'b0);
      end

    for (int b = 0; b < BANKS; b++) begin
      queue = queue_of(b, 960 + b);
      tb.config_expect(context_address(queue, CONTEXT_TOKENS), 32'h005a_00c8,
                       $sformatf("null_doorbell: queue %0d token word after NULL decisions", queue));
      tb.check_queue_state(queue, "null_doorbell");
    end
    set_ready(READY_ALWAYS, 100);
    drain(4000, "null_doorbell");
  endtask

  // Completions held by the DMA side and then returned back to back, every one for a queue whose context bank 2
  // holds in its cache. The completion port takes one a cycle. A core reset first leaves the cache to these
  // queues, since misses while every entry is dirty may wait for the victim buffer.
  task automatic case_completion_burst();
    int queues [$];
    int refused;
    int taken;
    set_ready(READY_ALWAYS, 100);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_ready();
    while (!completions_idle())
      @(posedge core_clk);

    for (int i = 0; i < 16; i++) begin
      queues.push_back(queue_of(2, 4 * i + 1));
      tb.setup_queue(queues[i], tb.q_base[queues[i]], 8, 0, 1'b1);
    end
    config_sync();
    tb.cpl_hold = 1'b1;
    repeat (3)
      foreach (queues[i])
        must_post(queues[i], MAX_RELEASE);
    quiesce_doorbells(2000, 1'b0);
    wait_requests_out(2000);
    cycles(400);

    refused = 0;
    taken = 0;
    tb.cpl_hold = 1'b0;
    @(posedge core_clk);
    while (!completions_idle()) begin
      @(posedge core_clk);
      if (cpl_valid && cpl_ready !== 1'b1)
        refused++;
      else if (cpl_valid)
        taken++;
    end
    if (refused != 0)
      tb.fail($sformatf("completion_burst: %0d cycles with a completion refused in a burst of %0d to cached queues of one bank, expected one taken every cycle",
                        refused, taken));
    drain(4000, "completion_burst");
    check_counters("completion_burst");
  endtask

  // SCHEDULER MUTANT 29 CASE
  // Every word holds a backlogged queue and a queue limited to one descriptor a tick, so that each sweep holds the A
  // port while the words whose DEFER cleared a bit wait in the pool to be written back, and the pool fills. Four idle
  // queues in every word are rung meanwhile with up to 24 descriptors, so that activations land in resident words
  // and a change of scan word finds the pool full. Every rung queue must still drain.
  // The pool fills while the load builds up from drained queues, so the case does that three times, at three tick
  // periods that move the sweeps against the build-up.
  task automatic case_pool_full_activations();
    int periods [3] = '{180, 160, 130};
    int limited [$];
    int busy [$];
    int rung [$];
    tb.setup_profile(21, 1, 1, MODE_LIMITED);
    tb.set_tick_period(periods[0]);
    for (int w = 0; w < 64; w++) begin
      limited.push_back(queue_of_host(w >> 4, (w & 15) << 6 | 2));
      busy.push_back(queue_of_host(w >> 4, (w & 15) << 6 | 62));
      tb.setup_queue(limited[w], tb.q_base[limited[w]], 6, 21, 1'b1);
      tb.setup_queue(busy[w], tb.q_base[busy[w]], 8, 0, 1'b1);
    end
    for (int w = 0; w < 64; w++) begin
      tb.setup_local_all_banks((w >> 4) << 8 | (w & 15) << 4 | 5, 6, 0, 1'b1);
      for (int b = 0; b < BANKS; b++)
        rung.push_back(queue_of(b, (w >> 4) << 8 | (w & 15) << 4 | 5));
    end
    restart_rate_checks();

    foreach (periods[round]) begin
      if (round != 0) begin
        tb.set_tick_period(periods[round]);
        restart_rate_checks();
      end
      foreach (limited[i])
        must_post(limited[i], 4);
      tb.saturate_queues = busy;
      tb.saturate_ahead = 32;
      tb.saturate_on = 1'b1;
      tb.traffic_queues = rung;
      run_traffic(450, 100, 24);
      tb.saturate_on = 1'b0;
      tb.saturate_ahead = 192;
      drain(4000, "pool_full_activations");
    end
    tb.set_tick_period(TICK_PERIOD_RESET);
  endtask

  // CONTROL WORD WRITES
  // A change of +2 stays open until its response is back and the requests of the decisions it may have met
  // have left.
  task automatic close_change(int queue);
    config_sync();
    cycles(2 * REQUEST_LATENCY);
    tb.q_change_open[queue] = 1'b0;
  endtask

  // Enable cleared by a write of +2 while a lone backlogged queue is decided back to back, the write swept
  // over its decisions by a delay after the queue's 64th descriptor leaves. The queue must read back inactive,
  // and once it is enabled again and rung with work still posted, it must fetch all of it. Its completions are
  // held and then dropped on the DMA side, since those that reach it while disabled would be dropped.
  localparam int CLEAR_DELAYS = 6;

  task automatic case_enable_clear();
    int queue;
    int owner;
    logic [15:0] first;
    queue = queue_of_host(1, 300);
    owner = host_of(queue);
    set_ready(READY_ALWAYS, 100);
    for (int delay = 0; delay < CLEAR_DELAYS; delay++) begin
      while (!completions_idle())
        @(posedge core_clk);
      tb.setup_queue_at(queue, tb.random_base(), 12, 0, 16'(tb.draw(STREAM_TEST)));
      config_sync();
      tb.cpl_hold = 1'b1;
      first = tb.q_fetch[queue];
      must_post(queue, 256);
      while (16'(tb.q_fetch[queue] - first) < 16'd64)
        @(posedge core_clk);
      cycles(delay);
      tb.change_control(queue, 12, owner, 0, 1'b0);
      close_change(queue);
      tb.config_expect(context_address(queue, CONTEXT_CONTROL), tb.control_word(12, owner, 0, 1'b0),
                       $sformatf("enable_clear delay %0d: +2 after a write of +2 that clears enable under decisions, which must clear active as well (bit 30)",
                                 delay));

      // Enabled again with the completion index at the fetch index, then rung with the same producer index
      tb.forget_completions(queue);
      tb.cpl_hold = 1'b0;
      tb.config_write(context_address(queue, CONTEXT_COMPLETION), {16'h0000, tb.q_fetch[queue]});
      tb.q_completion[queue] = tb.q_fetch[queue];
      tb.q_completion_safe[queue] = tb.q_fetch[queue];
      tb.q_completion_recent[queue] = tb.q_fetch[queue];
      tb.config_write(context_address(queue, CONTEXT_CONTROL), tb.control_word(12, owner, 0, 1'b1));
      tb.q_enable[queue] = 1'b1;
      tb.post_from(owner, queue, 0);
      wait_fetched(queue, 2000, $sformatf("enable_clear delay %0d: enabled again and rung with work posted, so activated", delay));
    end
    drain(1000, "enable_clear");
    tb.check_queue_state(queue, "enable_clear");
  endtask

  // One decision met by a write of +2. Every request credit is spent and held, the queue waits in A with 64
  // descriptors, and one credit is returned a set delay after the ring edge that drives the write, so that
  // the sweep of delays moves the decision through the bank's pipeline past the write. The old and new
  // control words differ so that a decision served partly under each gives a request that follows neither.
  int spender = -1;

  task automatic spend_credits();
    logic [31:0] credits;
    config_read(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), credits);
    while (credits != 0) begin
      must_post(spender, MAX_RELEASE * int'(credits));
      cycles(60);
      config_read(config_address(TARGET_SCHEDULER, int'(CREDITS_FREE)), credits);
    end
  endtask

  task automatic single_decision_change(int queue, logic [15:0] index, int tokens, int old_size, int old_owner,
                                        int old_profile, int new_size, int new_owner, int new_profile, int delay,
                                        bit late_edge, string what);
    longint driven;
    real phase;
    set_ready(READY_ALWAYS, 100);
    while (!completions_idle())
      @(posedge core_clk);
    tb.pending_descriptors -= longint'(16'(tb.q_producer[queue] - tb.q_fetch[queue]));
    tb.setup_queue_owned(queue, tb.q_base[queue], old_size, old_profile, 1'b1, old_owner, 1'b1, index);
    tb.config_write(context_address(queue, CONTEXT_TOKENS), 32'(tokens));
    config_sync();
    set_ready(READY_NEVER, 0);
    spend_credits();
    must_post(queue, 64);
    quiesce_doorbells(1000, 1'b0);
    cycles(20);

    // The write is queued just after a ring edge, so that the next edge drives it, and one credit follows a
    // delay after the first edge. Ring edges fall alternately early and late in the core cycle, and the write
    // reaches the bank a cycle later from one than from the other, so each delay is tried from both.
    tb.config_gate = 1'b0;
    driven = ring_drive_cycle;
    do begin
      @(posedge ring_clk);
      phase = $realtime - core_low_ns;
      phase = phase - period_ns * $floor(phase / period_ns);
    end while ((phase >= period_ns / 2.0) != late_edge);
    tb.change_control(queue, new_size, new_owner, new_profile, 1'b1);
    cycles(delay);
    tb.ready_mode = READY_ALWAYS;
    @(posedge core_clk);
    tb.ready_mode = READY_NEVER;
    while (ring_drive_cycle == driven)
      @(posedge core_clk);
    config_sync();
    tb.config_gate = 1'b1;
    cycles(REQUEST_LATENCY);
    set_ready(READY_ALWAYS, 100);
    close_change(queue);
    wait_fetched(queue, 1000, what);
  endtask

  localparam int CHANGE_DELAY_FIRST = 5;
  localparam int CHANGE_DELAY_LAST = 7;

  task automatic case_change_in_decision();
    int ring_end_queue;
    int profile_queue;
    string case_kind = "";
    void'($value$plusargs("kind=%s", case_kind));
    spender = queue_of_host(0, 512);
    ring_end_queue = queue_of_host(3, 613);
    profile_queue = queue_of_host(2, 614);
    // A decision served wholly under the limited row defers the queue, which then waits for the next tick.
    tb.set_tick_period(300);
    tb.setup_profile(24, 6, 6, MODE_LIMITED);
    tb.setup_queue(spender, tb.q_base[spender], 12, 0, 1'b1);
    tb.setup_queue(ring_end_queue, tb.random_base(), 14, 0, 1'b0);
    tb.setup_queue(profile_queue, tb.random_base(), 12, 24, 1'b0);
    for (int delay = CHANGE_DELAY_FIRST; delay <= CHANGE_DELAY_LAST; delay++)
      for (int late = 0; late < 2; late++) begin
        // Ring end: offset 0x1FFC of 16,384 entries before the write, 0xFFC of 4,096 after it
        if (case_kind != "profile")
          single_decision_change(ring_end_queue, 16'h5ffc, 0, 14, 3, 0, 12, 3, 0, delay, late,
                                 $sformatf("change_in_decision, ring end, delay %0d", delay));
        // Profile: six tokens of a limited row before the write, unlimited after it, with a new size and owner
        if (case_kind != "ring_end" && late == 0)
          single_decision_change(profile_queue, 16'h7068, 6, 12, 3, 24, 14, 1, 0, delay + 1, late,
                                 $sformatf("change_in_decision, profile, delay %0d", delay + 1));
      end
    set_ready(READY_ALWAYS, 100);
    drain(2000, "change_in_decision");
    tb.set_tick_period(TICK_PERIOD_RESET);
  endtask

  task automatic test_control_writes();
    watchdog_cycles = 200000;
    if (case_selected("enable_clear")) begin
      case_enable_clear();
      tb.note("case enable_clear done");
    end
    if (case_selected("change_in_decision")) begin
      case_change_in_decision();
      tb.note("case change_in_decision done");
    end
    check_counters("control_writes");
  endtask

  // BUSY QUEUES
  // Eight queues (+queues=128) or sixteen (+queues=256) of each host in each bank, ring size 15 and unlimited,
  // every host port offering a doorbell of eight descriptors in every cycle to a queue with fewer than +ahead
  // posted, the DMA side always ready and each request completed within 4 cycles, at the reset tick period.
  // A window of 6,400 cycles holds the slots after exactly one tick. The RETRY count is read over the ring at
  // both ends of the window, so it spans a few hundred cycles more.
  task automatic test_busy_queues();
    int queues = 128;
    int warm_up = 4000;
    int window = 20000;
    int per_host_bank;
    longint requests;
    longint descriptors;
    logic [31:0] retries [BANKS];
    logic [31:0] data;
    longint retried;
    void'($value$plusargs("queues=%d", queues));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("warm_up=%d", warm_up));
    void'($value$plusargs("ahead=%d", tb.busy_ahead));
    watchdog_cycles = 3 * (warm_up + window) + 40000;
    per_host_bank = queues / (HOSTS * BANKS);
    tb.split_percent = 0;
    for (int lane = 0; lane < LANES; lane++)
      tb.lane_delay[lane] = 2;
    set_ready(READY_ALWAYS, 100);
    for (int h = 0; h < HOSTS; h++) begin
      tb.busy_queues[h].delete();
      tb.busy_next[h] = 0;
    end
    for (int k = 0; k < per_host_bank; k++)
      for (int h = 0; h < HOSTS; h++) begin
        int local_index;
        local_index = h << 8 | ((k * 29 + 3) & 255);
        tb.setup_local_all_banks(local_index, 15, 0, 1'b1);
        for (int b = 0; b < BANKS; b++)
          tb.busy_queues[h].push_back(queue_of(b, local_index));
      end
    config_sync();
    tb.config_gate = 1'b0;
    tb.busy_on = 1'b1;
    cycles(warm_up);

    for (int b = 0; b < BANKS; b++) begin
      config_read(config_address(4'(b), int'(COUNT_RETRIES)), retries[b]);
    end
    requests = tb.requests_sent;
    descriptors = tb.descriptors_sent;
    cycles(window);
    requests = tb.requests_sent - requests;
    descriptors = tb.descriptors_sent - descriptors;
    retried = 0;
    for (int b = 0; b < BANKS; b++) begin
      config_read(config_address(4'(b), int'(COUNT_RETRIES)), data);
      retried += longint'(data - retries[b]);
    end
    print_figure($sformatf("busy_%0d_requests_per_kcycle", queues), 1000.0 * requests / window);
    print_figure($sformatf("busy_%0d_descriptors_per_kcycle", queues), 1000.0 * descriptors / window);
    print_figure($sformatf("busy_%0d_retries_per_kcycle", queues), 1000.0 * retried / window);
    if (1000 * requests < WORKLOAD_REQUESTS_MIN * window)
      tb.fail($sformatf("busy_queues: %0d queues (%0d a bank) sent %0d requests in %0d cycles, the throughput rule gives at least %0d per 1,000 (%0d RETRY outcomes)",
                        queues, queues / BANKS, requests, window, WORKLOAD_REQUESTS_MIN, retried));
    if (1000 * descriptors < WORKLOAD_DESCRIPTORS_MIN * window)
      tb.fail($sformatf("busy_queues: %0d queues (%0d a bank) sent %0d descriptors in %0d cycles, the throughput rule gives at least %0d per 1,000",
                        queues, queues / BANKS, descriptors, window, WORKLOAD_DESCRIPTORS_MIN));
    tb.config_gate = 1'b1;
    drain(queues * tb.busy_ahead / MAX_RELEASE + 4000, "busy_queues");
    for (int b = 0; b < BANKS; b++)
      tb.config_write(config_address(4'(b), int'(COUNT_RETRIES)), '0);
    check_counters("busy_queues");
  endtask

  task automatic run_test();
    if (!random_inputs)
      power_on();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "directed": test_directed();
      "dma_stall": test_dma_stall();
      "rate_limit": test_rate_limit();
      "single_slice": test_single_slice();
      "ring_config": test_ring_config();
      "errors": test_errors();
      "control_writes": test_control_writes();
      "busy_queues": test_busy_queues();
      default: tb.fail({"unknown test ", test_name});
    endcase
  endtask

  // START
  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      db_valid[h] = 1'b0;
      db_data[h] = '0;
      tb.workload_step[h] = 0;
    end
    cpl_valid = 1'b0;
    cpl_data = '0;
    cpl_current = '0;
    req_ready = 1'b0;
    ring_in_slot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tb.lane_delay[lane] = 8 * (lane * lane * 3 + 1);
      tb.lane_due[lane] = 0;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
      core_low_ns = period_ns - core_high_ns;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", tb.seed));
    for (int s = 0; s < STREAMS; s++)
      tb.random_state[s] = 32'h9e3779b9 * (tb.seed + 1) + 32'h7f4a7c15 * (s + 1);
    tb.model_core_reset();
    for (int q = 0; q < QUEUES; q++)
      below[q] = -1;
    random_inputs = test_name == "resets";
  end

  initial begin
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // The ring clock starts at an unrelated phase, and 5 ns against the core period walks through every phase.
  initial begin
    #(1.372);
    forever begin
      ring_clk = 1'b1;
      #(2.5);
      ring_clk = 1'b0;
      #(2.5);
    end
  end

  initial begin
    #(0.001);
    run_test();
    tb.finish_run();
  end

endmodule
