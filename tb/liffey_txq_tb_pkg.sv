package liffey_txq_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int QUEUES = 4096;
  localparam int HOSTS = 4;
  localparam int BANKS = 4;
  localparam int LOCAL_QUEUES = 1024;
  localparam int PROFILES = 256;
  localparam int REQUEST_CREDITS = 24;
  localparam int MAX_RELEASE = 8;
  localparam int CACHE_ENTRIES = 34;      // per bank, as built; cases that arrange the cache depend on it

  // RING SLOT
  localparam logic [4:0] NODE_ID = 5'd1;

  // CONFIGURATION TARGETS
  localparam logic [3:0] TARGET_SCHEDULER = 4'd4;
  localparam logic [3:0] TARGET_TOP = 4'd5;
  localparam logic [3:0] TARGET_ALL_BANKS = 4'd6;

  // BANK REGISTERS
  localparam int CONTEXT_BASE_LOW = 0;
  localparam int CONTEXT_BASE_HIGH = 1;
  localparam int CONTEXT_CONTROL = 2;
  localparam int CONTEXT_INDICES = 3;
  localparam int CONTEXT_COMPLETION = 4;
  localparam int CONTEXT_TOKENS = 5;
  localparam logic [15:0] PROFILE_BASE = 16'h2000;
  localparam logic [15:0] COUNT_DOORBELLS_DROPPED = 16'h2400;
  localparam logic [15:0] COUNT_COMPLETIONS_DROPPED = 16'h2401;
  localparam logic [15:0] COUNT_DMA_ERRORS = 16'h2402;
  localparam logic [15:0] COUNT_RETRIES = 16'h2403;

  // SCHEDULER REGISTERS
  localparam logic [15:0] HOST_WEIGHT = 16'h0000;
  localparam logic [15:0] TICK_PERIOD = 16'h0004;
  localparam logic [15:0] COUNT_DECISIONS = 16'h0010;
  localparam logic [15:0] CREDITS_FREE = 16'h0011;
  localparam int TICK_PERIOD_RESET = 6400;

  // TOP REGISTERS
  localparam logic [15:0] COUNT_DOORBELLS_ACCEPTED = 16'h0000;
  localparam logic [15:0] COUNT_REQUESTS_SENT = 16'h0001;
  localparam logic [15:0] SCRATCH = 16'h0002;

  // PROFILE MODES
  localparam int MODE_UNLIMITED = 0;
  localparam int MODE_LIMITED = 1;

  // QUEUE NUMBERING
  function automatic int bank_of(int queue);
    return queue & 3;
  endfunction

  function automatic int host_of(int queue);
    return (queue >> 10) & 3;
  endfunction

  function automatic int local_of(int queue);
    return (((queue >> 10) & 3) << 8) | ((queue >> 2) & 255);
  endfunction

  function automatic int slice_of(int queue);
    return (queue >> 2) & 3;
  endfunction

  function automatic int queue_of(int bank, int local_index);
    return (((local_index >> 8) & 3) << 10) | ((local_index & 255) << 2) | (bank & 3);
  endfunction

  function automatic int queue_of_host(int host, int qid);
    return ((host & 3) << 10) | (qid & 1023);
  endfunction

  // CONFIGURATION ADDRESSES
  function automatic logic [23:0] config_address(logic [3:0] target, int local_address);
    return {target, 20'(local_address)};
  endfunction

  function automatic logic [23:0] context_address(int queue, int field);
    return config_address(4'(bank_of(queue)), local_of(queue) * 8 + field);
  endfunction

  function automatic logic [23:0] profile_address(logic [3:0] target, int profile, int word);
    return config_address(target, int'(PROFILE_BASE) + profile * 2 + word);
  endfunction

  // RING SLOTS
  function automatic logic [63:0] ring_slot(bit valid, bit response, bit write, logic [4:0] node,
                                            logic [23:0] address, logic [31:0] data);
    return {valid, response, write, node, address, data};
  endfunction

  function automatic bit slot_is_request_for_node(logic [63:0] slot);
    return slot[63] && !slot[62] && slot[60:56] == NODE_ID;
  endfunction

  // DOORBELL, COMPLETION AND REQUEST WORDS
  function automatic logic [31:0] doorbell_word(int queue, logic [15:0] producer, logic [3:0] reserved);
    return {reserved, 12'(queue), producer};
  endfunction

  function automatic logic [31:0] completion_word(int queue, int count, bit error, logic [15:0] index);
    return {index, error, 3'(count - 1), 12'(queue)};
  endfunction

  function automatic int ring_entries(logic [3:0] size);
    return 1 << size;
  endfunction

  // BENCH BOUNDS
  localparam int REQUEST_LATENCY = 48;      // decision to req_* with the DMA side ready, upper bound
  localparam int DOORBELL_SETTLE = 128;     // handshake of a doorbell or completion to its effect in the bank

  // RUN CONTROL
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_NEVER = 3;

  localparam int STREAM_TEST = 0;
  localparam int STREAM_DOORBELL = 1;
  localparam int STREAM_DMA = 2;
  localparam int STREAM_RING = 3;
  localparam int STREAM_TRAFFIC = 4;
  localparam int STREAM_SCAN = 5;
  localparam int STREAM_START = 6;
  localparam int STREAMS = 7;

  // DMA SIDE
  typedef struct packed {
    logic [31:0] due;
    logic [7:0]  epoch;
    logic [1:0]  kind;
    logic [31:0] word;
  } completion_job_t;

  localparam logic [1:0] JOB_NORMAL = 2'd0;
  localparam logic [1:0] JOB_DROPPED = 2'd1;
  localparam int LANES = 4;

  // CONFIGURATION QUEUE
  typedef struct packed {
    logic        write;
    logic        check;
    logic [23:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } config_op_t;

  // BENCH STATE
  // The scoreboard, the traffic sources and the configuration queue, shared by the bench's processes.
  class liffey_txq_tb_bench;
    // RANDOM STREAMS
    int unsigned seed = 1;
    int unsigned random_state [STREAMS];

    function int unsigned draw(int stream);
      int unsigned value;
      value = random_state[stream];
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      random_state[stream] = value;
      return value;
    endfunction

    function int draw_below(int stream, int limit);
      if (limit <= 1)
        return 0;
      return int'(draw(stream) % 32'(limit));
    endfunction

    function bit chance(int stream, int percent);
      return draw_below(stream, 100) < percent;
    endfunction

    // RESULT
    int errors = 0;
    string first_error = "";
    bit finished = 1'b0;
    longint core_cycle = 0;

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endfunction

    function void fail(string message);
      if (finished)
        return;
      errors++;
      if (errors == 1)
        first_error = message;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
      if (errors >= 20)
        finish_run();
    endfunction

    function void note(string message);
      if (!finished)
        $display("NOTE core cycle %0d: %s", core_cycle, message);
    endfunction

    // QUEUE MODEL
    logic [63:0] q_base [QUEUES];
    logic [3:0]  q_size [QUEUES];
    logic [1:0]  q_owner [QUEUES];
    logic [7:0]  q_profile [QUEUES];
    logic        q_enable [QUEUES];
    logic [15:0] q_producer [QUEUES];       // last producer index the bank takes
    logic [15:0] q_fetch [QUEUES];          // first index of the next request
    logic [15:0] q_completion [QUEUES];     // completion index after the completions handed over
    logic [15:0] q_host_producer [QUEUES];  // producer index of the host's last doorbell
    logic [15:0] q_completion_safe [QUEUES];  // completion index the bank has applied for certain
    logic [15:0] q_completion_recent [QUEUES];
    longint      q_completion_cycle [QUEUES];
    longint      q_doorbell_cycle [QUEUES];
    longint      q_released [QUEUES];       // descriptors fetched since set-up
    bit          q_overrun_seen [QUEUES];   // a doorbell of the queue was dropped by the ring's room
    logic [15:0] q_overrun_producer [QUEUES];

    // RATE BOUND
    // Descriptors released since the reference are at most the tokens then plus the rate times the ticks since.
    bit          q_rate_checked [QUEUES];
    longint      q_rate_cycle [QUEUES];
    longint      q_rate_released [QUEUES];
    int          q_rate_tokens [QUEUES];

    // CONTROL WORD CHANGES
    // While a write of +2 may meet decisions in flight, each request must follow the control word before the
    // write or the one after it, wholly, and none may follow the old word once one has followed the new. No
    // doorbell of the queue may be in flight meanwhile, since the release is checked against the producer index.
    bit          q_change_open [QUEUES];
    bit          q_change_new_seen [QUEUES];
    logic [3:0]  q_old_size [QUEUES];
    logic [1:0]  q_old_owner [QUEUES];
    logic [7:0]  q_old_profile [QUEUES];
    logic        q_old_enable [QUEUES];

    // PROFILES AND SETTINGS
    int          profile_rate [PROFILES];
    int          profile_burst [PROFILES];
    int          profile_mode [PROFILES];
    int          tick_period = TICK_PERIOD_RESET;

    // EXPECTED COUNTERS
    longint pending_descriptors = 0;
    longint doorbells_accepted = 0;
    longint requests_sent = 0;
    longint descriptors_sent = 0;
    longint requests_of_host [HOSTS];
    longint expected_doorbells_dropped [BANKS];
    longint expected_completions_dropped [BANKS];
    longint expected_dma_errors [BANKS];
    int     core_epoch = 0;

    // MEASURED WINDOW
    bit     measuring = 1'b0;
    longint window_requests = 0;
    longint window_descriptors = 0;
    longint window_doorbells = 0;
    longint window_refused = 0;             // host-cycles with a doorbell offered and the port not ready

    // HOSTS
    logic [31:0] db_jobs [HOSTS][$];
    int          db_gap_percent = 0;

    // DMA SIDE
    completion_job_t cpl_lanes [LANES][$];
    int          lane_delay [LANES];
    longint      lane_due [LANES];
    int          lane_next = 0;
    int          ready_mode = READY_ALWAYS;
    int          ready_percent = 100;
    int          stall_open = 50;
    int          stall_closed = 200;
    int          stall_left = 0;
    bit          stall_state = 1'b1;
    int          dma_error_percent = 0;
    int          split_percent = 25;
    bit          rate_check_on = 1'b0;
    bit          cpl_hold = 1'b0;

    // TRAFFIC
    bit          traffic_on = 1'b0;
    int          traffic_percent = 50;
    int          traffic_max_count = 8;
    int          traffic_queues [$];
    bit          saturate_on = 1'b0;
    int          saturate_queues [$];
    int          saturate_next = 0;
    int          saturate_ahead = 192;     // posted and not fetched, per queue
    bit          workload_on = 1'b0;
    bit          busy_on = 1'b0;
    int          busy_queues [HOSTS][$];
    int          busy_next [HOSTS];
    int          busy_ahead = 64;          // posted and not fetched, per queue
    int          workload_host = 0;
    int          workload_step [HOSTS];
    int          workload_skipped = 0;

    // CONFIGURATION QUEUE
    // Sequences queue their accesses and go on. New doorbells wait while accesses are queued, unless a test
    // means to overlap the two.
    config_op_t config_ops [$];
    string      config_whats [$];
    bit         config_busy = 1'b0;
    bit         config_gate = 1'b1;

    // MODEL RESET
    function void model_core_reset();
      core_epoch++;
      for (int q = 0; q < QUEUES; q++) begin
        q_base[q] = '0;
        q_size[q] = '0;
        q_owner[q] = '0;
        q_profile[q] = '0;
        q_enable[q] = 1'b0;
        q_producer[q] = '0;
        q_fetch[q] = '0;
        q_completion[q] = '0;
        q_host_producer[q] = '0;
        q_completion_safe[q] = '0;
        q_completion_recent[q] = '0;
        q_completion_cycle[q] = 0;
        q_doorbell_cycle[q] = 0;
        q_released[q] = 0;
        q_rate_checked[q] = 1'b0;
        q_overrun_seen[q] = 1'b0;
        q_change_open[q] = 1'b0;
      end
      for (int p = 0; p < PROFILES; p++) begin
        profile_rate[p] = 0;
        profile_burst[p] = 0;
        profile_mode[p] = MODE_UNLIMITED;
      end
      tick_period = TICK_PERIOD_RESET;
      pending_descriptors = 0;
      doorbells_accepted = 0;
      requests_sent = 0;
      descriptors_sent = 0;
      for (int h = 0; h < HOSTS; h++) begin
        requests_of_host[h] = 0;
        db_jobs[h].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        expected_doorbells_dropped[b] = 0;
        expected_completions_dropped[b] = 0;
        expected_dma_errors[b] = 0;
      end
      traffic_on = 1'b0;
      saturate_on = 1'b0;
      workload_on = 1'b0;
      busy_on = 1'b0;
      traffic_queues.delete();
      saturate_queues.delete();
    endfunction

    // SCOREBOARD: DOORBELLS
    function void doorbell_accepted(int host, logic [31:0] word);
      int queue;
      logic [15:0] producer;
      logic [15:0] added;
      queue = int'(word[27:16]);
      producer = word[15:0];
      doorbells_accepted++;
      if (measuring)
        window_doorbells++;
      if (!q_enable[queue] || q_owner[queue] != 2'(host)) begin
        expected_doorbells_dropped[bank_of(queue)]++;
        return;
      end
      if (17'(16'(producer - q_completion[queue])) > 17'(ring_entries(q_size[queue]))
          || 16'(producer - q_fetch[queue]) > 16'(producer - q_completion[queue])) begin
        expected_doorbells_dropped[bank_of(queue)]++;
        q_overrun_seen[queue] = 1'b1;
        q_overrun_producer[queue] = producer;
        return;
      end
      added = producer - q_producer[queue];
      pending_descriptors += longint'($signed(added));
      q_producer[queue] = producer;
      q_doorbell_cycle[queue] = core_cycle;
    endfunction

    // SCOREBOARD: REQUESTS
    function void rate_reference(int queue, longint cycle, int tokens);
      q_rate_checked[queue] = 1'b1;
      q_rate_cycle[queue] = cycle;
      q_rate_released[queue] = q_released[queue];
      q_rate_tokens[queue] = tokens;
    endfunction

    function int effective_rate(int profile);
      if (profile_rate[profile] == 0)
        return 1;
      return profile_rate[profile];
    endfunction

    // SCOREBOARD: CONTROL WORD CHANGES
    function bit request_follows(int queue, logic [127:0] data, logic enable, logic [3:0] size, logic [1:0] owner,
                                 logic [7:0] profile);
      logic [15:0] index;
      int count;
      int entries;
      int most;
      index = data[95:80];
      count = int'(data[79:76]);
      entries = ring_entries(size);
      most = MAX_RELEASE;
      if (int'(16'(q_producer[queue] - index)) < most)
        most = int'(16'(q_producer[queue] - index));
      if (entries - (int'(index) & (entries - 1)) < most)
        most = entries - (int'(index) & (entries - 1));
      if (!enable || data[97:96] != owner)
        return 1'b0;
      if (data[63:0] != q_base[queue] + (64'(int'(index) & (entries - 1)) << 4))
        return 1'b0;
      if (profile_mode[profile] == MODE_UNLIMITED)
        return count == most;
      return count <= most;
    endfunction

    function string control_text(logic enable, logic [3:0] size, logic [1:0] owner, logic [7:0] profile);
      string mode;
      mode = "limited";
      if (profile_mode[profile] == MODE_UNLIMITED)
        mode = "unlimited";
      return $sformatf("size %0d, owner %0d, profile %0d %s, enable %0d", size, owner, profile, mode, enable);
    endfunction

    function void check_change(int queue, logic [127:0] data);
      bit old_fits;
      bit new_fits;
      string request;
      old_fits = request_follows(queue, data, q_old_enable[queue], q_old_size[queue], q_old_owner[queue],
                                 q_old_profile[queue]);
      new_fits = request_follows(queue, data, q_enable[queue], q_size[queue], q_owner[queue], q_profile[queue]);
      request = $sformatf("request for queue %0d (index %0h, count %0d, address %h, owner %0d)", queue, data[95:80],
                          data[79:76], data[63:0], data[97:96]);
      if (!old_fits && !new_fits)
        fail($sformatf("%s follows neither the control word before the write of +2 (%s) nor the one after it (%s): a decision in the bank at the write must be served wholly before or wholly after it",
                       request, control_text(q_old_enable[queue], q_old_size[queue], q_old_owner[queue], q_old_profile[queue]),
                       control_text(q_enable[queue], q_size[queue], q_owner[queue], q_profile[queue])));
      else if (!new_fits && q_change_new_seen[queue])
        fail($sformatf("%s follows the control word before the write of +2 after a request that followed the new one",
                       request));
      else if (!old_fits)
        q_change_new_seen[queue] = 1'b1;
    endfunction

    function void request_seen(logic [127:0] data);
      logic [63:0] address;
      int queue;
      int count;
      logic [15:0] index;
      logic [1:0] owner;
      int entries;
      int to_end;
      int posted;
      int profile;
      longint ticks;
      longint allowed;
      longint released;
      logic [63:0] expected_address;
      address = data[63:0];
      queue = int'(data[75:64]);
      count = int'(data[79:76]);
      index = data[95:80];
      owner = data[97:96];
      requests_sent++;
      if (data[127:98] != '0)
        fail($sformatf("request for queue %0d has reserved bits %h", queue, data[127:98]));
      if (!q_enable[queue] && !(q_change_open[queue] && q_old_enable[queue])) begin
        fail($sformatf("request for queue %0d, which is not enabled (index %0d count %0d)", queue, index, count));
        return;
      end
      if (count < 1 || count > MAX_RELEASE)
        fail($sformatf("request for queue %0d has count %0d", queue, count));
      if (index != q_fetch[queue])
        fail($sformatf("request for queue %0d starts at index %0d, expected %0d (lost or repeated descriptors)",
                       queue, index, q_fetch[queue]));
      entries = ring_entries(q_size[queue]);
      posted = int'(16'(q_producer[queue] - index));
      if (count > posted && q_overrun_seen[queue])
        fail($sformatf("request for queue %0d fetches %0d descriptors from index %h past its producer index %h: the doorbell with producer %h was taken, which doorbell rule 2 drops (p - completion above 2^size, or p behind the fetch index)",
                       queue, count, index, q_producer[queue], q_overrun_producer[queue]));
      else if (count > posted)
        fail($sformatf("request for queue %0d fetches %0d descriptors from index %0d, only %0d posted (producer %0d)",
                       queue, count, index, posted, q_producer[queue]));
      to_end = entries - (int'(index) & (entries - 1));
      if (q_change_open[queue]) begin
        check_change(queue, data);
      end else begin
        if (owner != q_owner[queue])
          fail($sformatf("request for queue %0d gives owner %0d, the queue's owner is %0d", queue, owner, q_owner[queue]));
        if (count > to_end)
          fail($sformatf("request for queue %0d runs past the ring end: index %0d count %0d, ring of %0d entries",
                         queue, index, count, entries));
        expected_address = q_base[queue] + (64'(int'(index) & (entries - 1)) << 4);
        if (address != expected_address)
          fail($sformatf("request for queue %0d index %0d has address %h, expected %h", queue, index, address,
                         expected_address));
      end

      // Rate bound, only while the DMA side takes every request at once.
      profile = int'(q_profile[queue]);
      if (profile_mode[profile] != MODE_UNLIMITED && rate_check_on && q_rate_checked[queue]) begin
        ticks = (core_cycle - q_rate_cycle[queue]) / tick_period + 2;
        allowed = longint'(q_rate_tokens[queue]) + longint'(effective_rate(profile)) * ticks;
        released = q_released[queue] + count - q_rate_released[queue];
        if (released > allowed)
          fail($sformatf("queue %0d (profile %0d: rate %0d burst %0d) fetched %0d descriptors in %0d cycles, at most %0d allowed",
                         queue, profile, profile_rate[profile], profile_burst[profile], released,
                         core_cycle - q_rate_cycle[queue], allowed));
      end

      q_released[queue] += count;
      if (profile_mode[profile] != MODE_UNLIMITED && rate_check_on
          && core_cycle - q_doorbell_cycle[queue] > 2 * (REQUEST_LATENCY + DOORBELL_SETTLE)
          && count < MAX_RELEASE && count < posted && count < to_end)
        rate_reference(queue, core_cycle - REQUEST_LATENCY, 0);

      q_fetch[queue] = index + 16'(count);
      pending_descriptors -= count;
      descriptors_sent += count;
      requests_of_host[host_of(queue)]++;
      if (measuring) begin
        window_requests++;
        window_descriptors += count;
      end
      schedule_completion(queue, count, index);
    endfunction

    // DMA SIDE: COMPLETIONS AND READY
    function int lane_of(int queue);
      return (queue ^ (queue >> 3) ^ (queue >> 7)) & (LANES - 1);
    endfunction

    function int completions_waiting();
      int waiting;
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++)
        waiting += cpl_lanes[lane].size();
      return waiting;
    endfunction

    // The DMA side may complete a request in two parts, while the completion port keeps up.
    function void schedule_completion(int queue, int count, logic [15:0] index);
      int first;
      if (count > 1 && completions_waiting() < 32 && chance(STREAM_DMA, split_percent)) begin
        first = 1 + draw_below(STREAM_DMA, count - 1);
        schedule_completion_part(queue, first, index);
        schedule_completion_part(queue, count - first, index + 16'(first));
      end else begin
        schedule_completion_part(queue, count, index);
      end
    endfunction

    function void schedule_completion_part(int queue, int count, logic [15:0] index);
      completion_job_t job;
      int lane;
      longint due;
      bit error;
      lane = lane_of(queue);
      due = core_cycle + lane_delay[lane] + draw_below(STREAM_DMA, lane_delay[lane] / 2 + 1);
      if (due < lane_due[lane])
        due = lane_due[lane];
      lane_due[lane] = due;
      error = chance(STREAM_DMA, dma_error_percent);
      job.due = 32'(due);
      job.epoch = 8'(core_epoch);
      job.kind = JOB_NORMAL;
      job.word = completion_word(queue, count, error, index);
      cpl_lanes[lane].push_back(job);
    endfunction

    function void schedule_bad_completion(logic [31:0] word);
      completion_job_t job;
      job.due = 32'(core_cycle);
      job.epoch = 8'(core_epoch);
      job.kind = JOB_DROPPED;
      job.word = word;
      cpl_lanes[0].push_back(job);
    endfunction

    function void completion_accepted(completion_job_t job);
      int queue;
      int count;
      queue = int'(job.word[11:0]);
      count = int'(job.word[14:12]) + 1;
      if (job.kind != JOB_NORMAL || job.epoch != 8'(core_epoch)) begin
        expected_completions_dropped[bank_of(queue)]++;
        return;
      end
      if (job.word[31:16] != q_completion[queue])
        fail($sformatf("bench fault: completion for queue %0d at index %0d, expected %0d", queue, job.word[31:16],
                       q_completion[queue]));
      q_completion[queue] = q_completion[queue] + 16'(count);
      if (core_cycle - q_completion_cycle[queue] > DOORBELL_SETTLE)
        q_completion_safe[queue] = q_completion_recent[queue];
      q_completion_recent[queue] = q_completion[queue];
      q_completion_cycle[queue] = core_cycle;
      if (job.word[15])
        expected_dma_errors[bank_of(queue)]++;
    endfunction

    function bit next_ready();
      case (ready_mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return chance(STREAM_DMA, ready_percent);
        READY_STALLS: begin
          if (stall_left == 0) begin
            stall_state = !stall_state;
            stall_left = 1 + draw_below(STREAM_DMA, stall_state ? stall_open : stall_closed);
          end
          stall_left--;
          return stall_state;
        end
        default: return 1'b0;
      endcase
    endfunction

    // HOSTS: POSTING DESCRIPTORS
    // Room counts only completions that the bank has surely applied, since the bank drops a doorbell
    // that would overwrite uncompleted descriptors.
    function int room(int queue);
      logic [15:0] completed;
      completed = core_cycle - q_completion_cycle[queue] > DOORBELL_SETTLE ? q_completion_recent[queue]
                                                                          : q_completion_safe[queue];
      return ring_entries(q_size[queue]) - int'(16'(q_host_producer[queue] - completed));
    endfunction

    function void post_from(int host, int queue, int count);
      q_host_producer[queue] = q_host_producer[queue] + 16'(count);
      db_jobs[host].push_back(doorbell_word(queue, q_host_producer[queue], 4'(queue) ^ q_host_producer[queue][3:0]));
    endfunction

    function bit post(int queue, int count);
      if (count > room(queue))
        return 1'b0;
      post_from(int'(q_owner[queue]), queue, count);
      return 1'b1;
    endfunction

    // A rate-limited queue gets no more work than two bursts ahead, so that drains stay short.
    function bit backlogged(int queue);
      int profile;
      int ahead;
      profile = int'(q_profile[queue]);
      if (profile_mode[profile] == MODE_UNLIMITED)
        return 1'b0;
      ahead = int'(16'(q_host_producer[queue] - q_fetch[queue]));
      return ahead > 2 * profile_burst[profile] + 8;
    endfunction

    // Cycles that the rate-limited queues need to fetch what they hold, at their rates.
    function longint limited_drain_cycles();
      longint longest;
      longint ticks;
      longest = 0;
      for (int q = 0; q < QUEUES; q++)
        if (q_enable[q] && profile_mode[q_profile[q]] != MODE_UNLIMITED) begin
          ticks = longint'(16'(q_producer[q] - q_fetch[q])) / effective_rate(int'(q_profile[q])) + 3;
          if (ticks * tick_period > longest)
            longest = ticks * tick_period;
        end
      return longest;
    endfunction

    function void traffic_step();
      int queue;
      int count;
      if (traffic_on && traffic_queues.size() != 0 && chance(STREAM_TRAFFIC, traffic_percent)) begin
        queue = traffic_queues[draw_below(STREAM_TRAFFIC, traffic_queues.size())];
        count = 1 + draw_below(STREAM_TRAFFIC, traffic_max_count);
        if (db_jobs[q_owner[queue]].size() < 12 && !backlogged(queue))
          void'(post(queue, count));
      end
      if (saturate_on && saturate_queues.size() != 0) begin
        saturate_next = saturate_next % saturate_queues.size();
        queue = saturate_queues[saturate_next];
        saturate_next++;
        count = room(queue);
        if (count > 64)
          count = 64;
        if (count > saturate_ahead)
          count = saturate_ahead;
        if (count >= 8 && db_jobs[q_owner[queue]].size() < 4
            && int'(16'(q_host_producer[queue] - q_fetch[queue])) < saturate_ahead)
          void'(post(queue, count - count % 8));
      end
      if (workload_on)
        workload_doorbell();
      if (busy_on)
        busy_doorbells();
    endfunction

    // Every host port offers a doorbell of eight descriptors in every cycle, in turn over the host's queues.
    function void busy_doorbells();
      int queue;
      for (int h = 0; h < HOSTS; h++)
        if (busy_queues[h].size() != 0 && db_jobs[h].size() < 2) begin
          busy_next[h] = busy_next[h] % busy_queues[h].size();
          queue = busy_queues[h][busy_next[h]];
          busy_next[h]++;
          if (room(queue) >= 8 && int'(16'(q_host_producer[queue] - q_fetch[queue])) < busy_ahead)
            post_from(h, queue, 8);
        end
    endfunction

    // Each host walks its 1,024 queues in an odd stride, so that consecutive doorbells meet new queues.
    function void workload_doorbell();
      int host;
      int queue;
      host = workload_host;
      workload_host = (workload_host + 1) % HOSTS;
      for (int attempt = 0; attempt < 4; attempt++) begin
        queue = queue_of_host(host, (workload_step[host] * 389 + host * 97) & 1023);
        workload_step[host]++;
        if (q_enable[queue] && room(queue) >= 8) begin
          post_from(host, queue, 8);
          return;
        end
        workload_skipped++;
      end
    endfunction

    // CONFIGURATION ACCESSES
    function void config_push(bit write, bit check, logic [23:0] address, logic [31:0] data,
                                        logic [31:0] mask, string what);
      config_op_t op;
      op.write = write;
      op.check = check;
      op.address = address;
      op.data = data;
      op.mask = mask;
      config_ops.push_back(op);
      config_whats.push_back(what);
    endfunction

    function void config_write(logic [23:0] address, logic [31:0] data);
      config_push(1'b1, 1'b0, address, data, '0, "");
    endfunction

    function void config_expect(logic [23:0] address, logic [31:0] expected, string what);
      config_push(1'b0, 1'b1, address, expected, 32'hffff_ffff, what);
    endfunction

    function void check_register(logic [23:0] address, logic [31:0] written, logic [31:0] readable,
                                           string what);
      config_write(address, written);
      config_push(1'b0, 1'b1, address, written & readable, 32'hffff_ffff, what);
    endfunction

    function bit config_idle();
      return config_ops.size() == 0 && !config_busy;
    endfunction

    // QUEUE AND PROFILE SET-UP
    function logic [31:0] control_word(int size, int owner, int profile, bit enable);
      return {enable, 1'b0, 6'b0, 8'(profile), 6'b0, 2'(owner), 4'b0, 4'(size)};
    endfunction

    function logic [63:0] random_base();
      return {draw(STREAM_TEST), draw(STREAM_TEST) & 32'hffff_f000};
    endfunction

    // A queue is set up while disabled, and enabled by a last write of its control word.
    function void setup_queue_owned(int queue, logic [63:0] base, int size, int profile, bit enable, int owner,
                                     bit set_index, logic [15:0] index);
      if (q_enable[queue]) begin
        config_write(context_address(queue, CONTEXT_CONTROL),
                     control_word(q_size[queue], q_owner[queue], q_profile[queue], 1'b0));
        q_enable[queue] = 1'b0;
      end
      if (base[63:12] != q_base[queue][63:12]) begin
        config_write(context_address(queue, CONTEXT_BASE_LOW), {base[31:12], 12'h000});
        config_write(context_address(queue, CONTEXT_BASE_HIGH), base[63:32]);
      end
      if (set_index) begin
        config_write(context_address(queue, CONTEXT_CONTROL), control_word(size, owner, profile, 1'b0));
        config_write(context_address(queue, CONTEXT_INDICES), {index, index});
        config_write(context_address(queue, CONTEXT_COMPLETION), {16'h0000, index});
        q_producer[queue] = index;
        q_fetch[queue] = index;
        q_completion[queue] = index;
        q_completion_safe[queue] = index;
        q_completion_recent[queue] = index;
        q_host_producer[queue] = index;
        q_overrun_seen[queue] = 1'b0;
      end
      config_write(context_address(queue, CONTEXT_CONTROL), control_word(size, owner, profile, enable));
      q_base[queue] = {base[63:12], 12'h000};
      q_size[queue] = 4'(size);
      q_owner[queue] = 2'(owner);
      q_profile[queue] = 8'(profile);
      q_enable[queue] = enable;
      q_released[queue] = 0;
      if (profile_mode[profile] != MODE_UNLIMITED)
        rate_reference(queue, core_cycle, profile_burst[profile]);
      else
        q_rate_checked[queue] = 1'b0;
    endfunction

    function void setup_queue(int queue, logic [63:0] base, int size, int profile, bit enable);
      setup_queue_owned(queue, base, size, profile, enable, host_of(queue), 1'b0, '0);
    endfunction

    function void setup_queue_at(int queue, logic [63:0] base, int size, int profile, logic [15:0] index);
      setup_queue_owned(queue, base, size, profile, 1'b1, host_of(queue), 1'b1, index);
    endfunction

    function void resize_queue(int queue, int size);
      setup_queue_owned(queue, q_base[queue], size, q_profile[queue], 1'b1, q_owner[queue], 1'b0, '0);
    endfunction

    function void disable_queue(int queue);
      setup_queue_owned(queue, q_base[queue], q_size[queue], q_profile[queue], 1'b0, q_owner[queue], 1'b0, '0);
    endfunction

    // A write of +2 that may meet decisions in flight, with the old word kept until the test closes the change
    function void change_control(int queue, int size, int owner, int profile, bit enable);
      q_old_size[queue] = q_size[queue];
      q_old_owner[queue] = q_owner[queue];
      q_old_profile[queue] = q_profile[queue];
      q_old_enable[queue] = q_enable[queue];
      q_change_open[queue] = 1'b1;
      q_change_new_seen[queue] = 1'b0;
      config_write(context_address(queue, CONTEXT_CONTROL), control_word(size, owner, profile, enable));
      q_size[queue] = 4'(size);
      q_owner[queue] = 2'(owner);
      q_profile[queue] = 8'(profile);
      q_enable[queue] = enable;
    endfunction

    // Completions not yet handed to the block are dropped from the DMA side, for a queue whose indices are set anew.
    function void forget_completions(int queue);
      for (int lane = 0; lane < LANES; lane++)
        for (int i = cpl_lanes[lane].size() - 1; i >= 0; i--)
          if (int'(cpl_lanes[lane][i].word[11:0]) == queue)
            cpl_lanes[lane].delete(i);
    endfunction

    // One broadcast write sets the control word of local index li in all four banks, which hold nothing else
    // after the reset walk.
    function void setup_local_all_banks(int local_index, int size, int profile, bit enable);
      config_write(config_address(TARGET_ALL_BANKS, local_index * 8 + CONTEXT_CONTROL),
                   control_word(size, local_index >> 8, profile, enable));
      for (int b = 0; b < BANKS; b++) begin
        int queue;
        queue = queue_of(b, local_index);
        q_size[queue] = 4'(size);
        q_owner[queue] = 2'(local_index >> 8);
        q_profile[queue] = 8'(profile);
        q_enable[queue] = enable;
        q_released[queue] = 0;
        if (profile_mode[profile] != MODE_UNLIMITED)
          rate_reference(queue, core_cycle, profile_burst[profile]);
      end
    endfunction

    // Local index li in all four banks through the broadcast target, with a base and a starting index.
    function void setup_local_all_banks_at(int local_index, logic [63:0] base, int size, logic [15:0] index);
      int field;
      field = local_index * 8;
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_CONTROL), control_word(size, local_index >> 8, 0, 1'b0));
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_BASE_LOW), {base[31:12], 12'h000});
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_BASE_HIGH), base[63:32]);
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_INDICES), {index, index});
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_COMPLETION), {16'h0000, index});
      config_write(config_address(TARGET_ALL_BANKS, field + CONTEXT_CONTROL), control_word(size, local_index >> 8, 0, 1'b1));
      for (int b = 0; b < BANKS; b++) begin
        int queue;
        queue = queue_of(b, local_index);
        q_base[queue] = {base[63:12], 12'h000};
        q_size[queue] = 4'(size);
        q_owner[queue] = 2'(local_index >> 8);
        q_profile[queue] = '0;
        q_enable[queue] = 1'b1;
        q_producer[queue] = index;
        q_fetch[queue] = index;
        q_completion[queue] = index;
        q_completion_safe[queue] = index;
        q_completion_recent[queue] = index;
        q_host_producer[queue] = index;
        q_released[queue] = 0;
        q_rate_checked[queue] = 1'b0;
      end
    endfunction

    function void setup_profile(int profile, int rate, int burst, int mode);
      config_write(profile_address(TARGET_ALL_BANKS, profile, 1), 32'(mode));
      config_write(profile_address(TARGET_ALL_BANKS, profile, 0), {16'(burst), 16'(rate)});
      profile_rate[profile] = rate;
      profile_burst[profile] = burst;
      profile_mode[profile] = mode;
    endfunction

    // Rate checks restart from a full bucket, since ticks under the old period are no longer counted.
    function void set_tick_period(int period);
      config_write(config_address(TARGET_SCHEDULER, int'(TICK_PERIOD)), 32'(period));
      tick_period = period < 1 ? 1 : period;
      for (int q = 0; q < QUEUES; q++)
        if (q_rate_checked[q])
          rate_reference(q, core_cycle - REQUEST_LATENCY, profile_burst[q_profile[q]]);
    endfunction

    function void set_weight(int host, int weight);
      config_write(config_address(TARGET_SCHEDULER, int'(HOST_WEIGHT) + host), 32'(weight));
    endfunction

    // CHECKS AND REPORTS
    function void report_stuck_queues();
      int shown;
      shown = 0;
      for (int q = 0; q < QUEUES && shown < 8; q++)
        if (q_enable[q] && q_producer[q] != q_fetch[q]) begin
          fail($sformatf("queue %0d holds %0d posted descriptors (producer %0d, fetched to %0d, profile %0d)", q,
                         16'(q_producer[q] - q_fetch[q]), q_producer[q], q_fetch[q], q_profile[q]));
          shown++;
        end
    endfunction

    function void clear_counters();
      for (int b = 0; b < BANKS; b++)
        for (int c = 0; c < 4; c++)
          config_write(config_address(4'(b), int'(COUNT_DOORBELLS_DROPPED) + c), '0);
      config_write(config_address(TARGET_TOP, int'(COUNT_DOORBELLS_ACCEPTED)), '0);
      config_write(config_address(TARGET_TOP, int'(COUNT_REQUESTS_SENT)), '0);
      config_write(config_address(TARGET_SCHEDULER, int'(COUNT_DECISIONS)), '0);
      doorbells_accepted = 0;
      requests_sent = 0;
      for (int b = 0; b < BANKS; b++) begin
        expected_doorbells_dropped[b] = 0;
        expected_completions_dropped[b] = 0;
        expected_dma_errors[b] = 0;
      end
    endfunction

    // After a drain every queue given reads back idle, with the fields and indices the bench expects.
    function void check_queue_state(int queue, string what);
      config_expect(context_address(queue, CONTEXT_CONTROL),
                    {q_enable[queue], 1'b0, 6'b0, q_profile[queue], 6'b0, q_owner[queue], 4'b0, q_size[queue]},
                    $sformatf("%s: queue %0d control word (bit 30 is active)", what, queue));
      config_expect(context_address(queue, CONTEXT_INDICES), {q_fetch[queue], q_producer[queue]},
                    $sformatf("%s: queue %0d fetch and producer", what, queue));
      config_expect(context_address(queue, CONTEXT_COMPLETION), {16'h0, q_completion[queue]},
                    $sformatf("%s: queue %0d completion", what, queue));
    endfunction

    function void check_queues(int queues [$], string what);
      foreach (queues[i])
        check_queue_state(queues[i], what);
    endfunction

  endclass

endpackage
