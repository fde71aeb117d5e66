// Doorbell pipeline, which also carries the configuration accesses of the bank.
module txq_bank_doorbell
  import txq_bank_pkg::*;
#(
  parameter int ENTRY_BITS = 5,
  parameter int PAYLOAD = 55
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      walking,

  // Boundary registers
  input  logic                      db_valid,
  input  logic [1:0]                db_host,
  input  logic [9:0]                db_queue,
  input  logic [15:0]               db_producer,
  output logic                      db_credit_pulse,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [15:0]               cfg_address,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_response,
  output logic [31:0]               cfg_response_data,

  // Stage 0 to the lookup
  output logic                      lookup_valid,
  output logic                      lookup_needed,
  output logic [9:0]                lookup_queue,
  output logic [9:0]                lookup_match_queue,   // copy for the tag comparators
  output logic [PAYLOAD-1:0]        lookup_payload,
  input  logic                      advance,
  input  logic [1:0]                action,
  input  logic [ENTRY_BITS-1:0]     entry,
  input  logic                      evict,
  input  logic [1:0]                evict_slot,
  input  logic [1:0]                source_slot,
  input  logic                      activation_room,

  // Replay from the miss queue
  input  logic                      replay,
  input  logic [9:0]                replay_queue,
  input  logic [ENTRY_BITS-1:0]     replay_entry,
  input  logic [PAYLOAD-1:0]        replay_payload,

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
  input  logic                      completion_write,
  input  logic [ENTRY_BITS-1:0]     completion_write_entry,
  input  logic [15:0]               completion_write_value,
  input  logic                      release_write,
  input  logic [ENTRY_BITS-1:0]     release_write_entry,
  input  logic                      release_write_scrub,
  input  context_t                  release_write_data,

  // Stage 2: the write
  output logic                      write,
  output logic [ENTRY_BITS-1:0]     write_entry,
  output logic [GROUPS-1:0]         write_groups,
  output context_t                  write_data,
  output logic                      write_bypass,       // a doorbell, which a same-cycle dequeue sees
  output logic [15:0]               write_producer,     // producer of a write of that group, registered apart
  output logic                      write_tokens,       // a configuration write of tokens and stamp
  output logic [23:0]               write_tokens_value,
  output logic [15:0]               next_producer,      // of the operation at stage 1
  output logic                      next_setup,         // the operation at stage 1 writes +2
  output logic [ENTRY_BITS-1:0]     next_setup_entry,
  output logic                      activation,
  output logic                      activation_if_accepted,
  output logic [9:0]                activation_queue,

  // Counters kept in this slot
  input  logic                      completion_dropped,
  input  logic                      completion_error,
  input  logic                      retry_outcome,

  // Profile accesses go to the profile SRAM when it is free
  output logic                      profile_request,
  output logic                      profile_write,
  output logic [7:0]                profile_row,
  output logic [33:0]               profile_wdata,
  input  logic                      profile_done,
  input  logic [33:0]               profile_rdata
);

  // Payload of an operation in this slot
  typedef struct packed {
    logic        config_access;
    logic [1:0]  host;
    logic [15:0] producer;
    logic        write;
    logic [2:0]  word;
    logic [31:0] wdata;
  } operation_t;

  // Configuration address classes
  localparam logic [1:0] CLASS_CONTEXT = 2'd0;
  localparam logic [1:0] CLASS_PROFILE = 2'd1;
  localparam logic [1:0] CLASS_COUNTER = 2'd2;
  localparam logic [1:0] CLASS_UNMAPPED = 2'd3;

  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_VICTIM = 2'd1;

  // INPUT FIFO AND CREDITS
  logic        fifo_pop;
  logic [27:0] fifo_head;
  logic        fifo_not_empty;
  logic [3:0]  credits_owed;
  logic        walk_seen;

  txq_bank_fifo #(
    .WIDTH      (28),
    .DEPTH      (8),
    .COUNT_BITS (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (db_valid),
    .push_data  ({db_host, db_queue, db_producer}),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .not_empty  (fifo_not_empty),
    .count      ()
  );

  // Eight credits once the walk ends, then one for each slot freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      walk_seen <= 1'b0;
      db_credit_pulse <= 1'b0;
    end else begin
      walk_seen <= walk_seen || !walking;
      db_credit_pulse <= (credits_owed != 4'd0);
      credits_owed <= credits_owed + ((!walking && !walk_seen) ? 4'd8 : 4'd0)
                      + 4'(fifo_pop) - 4'(credits_owed != 4'd0);
    end
  end

  // CONFIGURATION ACCESS HOLD
  logic        cfg_held;
  logic        cfg_started;
  logic        cfg_hold_write;
  logic [15:0] cfg_hold_address;
  logic [31:0] cfg_hold_wdata;
  logic [1:0]  cfg_class;

  always_comb begin
    if (!cfg_hold_address[15] && !cfg_hold_address[14] && !cfg_hold_address[13]) begin
      cfg_class = (cfg_hold_address[2:1] == 2'b11) ? CLASS_UNMAPPED : CLASS_CONTEXT;
    end else if (cfg_hold_address[15:9] == 7'b0010000) begin
      cfg_class = CLASS_PROFILE;
    end else if (cfg_hold_address[15:2] == 14'h0900) begin
      cfg_class = CLASS_COUNTER;
    end else begin
      cfg_class = CLASS_UNMAPPED;
    end
  end

  // STAGE 0
  logic           stage0_valid;
  logic           stage0_needed;
  logic [9:0]     stage0_queue;
  logic [9:0]     stage0_match_queue;
  operation_t     stage0_op;
  logic [1:0]     stage0_class;
  logic           stage0_free;
  logic           load_config;

  assign stage0_free = !stage0_valid || advance;
  assign load_config = stage0_free && cfg_held && !cfg_started && !walking;
  assign fifo_pop = stage0_free && !load_config && fifo_not_empty && !walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else if (stage0_free) begin
      stage0_valid <= load_config || fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_config) begin
      stage0_queue <= cfg_hold_address[12:3];
      stage0_match_queue <= cfg_hold_address[12:3];
      stage0_needed <= (cfg_class == CLASS_CONTEXT);
      stage0_class <= cfg_class;
      stage0_op.config_access <= 1'b1;
      stage0_op.host <= 2'd0;
      stage0_op.producer <= 16'd0;
      stage0_op.write <= cfg_hold_write;
      stage0_op.word <= cfg_hold_address[2:0];
      stage0_op.wdata <= cfg_hold_wdata;
    end else if (fifo_pop) begin
      stage0_queue <= fifo_head[25:16];
      stage0_match_queue <= fifo_head[25:16];
      stage0_needed <= 1'b1;
      stage0_class <= CLASS_CONTEXT;
      stage0_op.config_access <= 1'b0;
      stage0_op.host <= fifo_head[27:26];
      stage0_op.producer <= fifo_head[15:0];
      stage0_op.write <= 1'b0;
      stage0_op.word <= 3'd0;
      stage0_op.wdata <= 32'd0;
    end
  end

  // A doorbell enters only while the activation buffer has room for it
  assign lookup_valid = stage0_valid && (stage0_op.config_access || activation_room);
  assign lookup_needed = stage0_needed;
  assign lookup_queue = stage0_queue;
  assign lookup_match_queue = stage0_match_queue;
  assign lookup_payload = stage0_op;

  // STAGE 1
  logic                   stage1_valid;
  logic [1:0]             stage1_action;
  logic [9:0]             stage1_queue;
  operation_t             stage1_op;
  logic [1:0]             stage1_class;
  logic                   stage1_evict;
  logic [1:0]             stage1_evict_slot;
  logic [1:0]             stage1_source;
  logic [ENTRY_BITS-1:0]  stage1_entry_q;
  logic [ENTRY_BITS-1:0]  stage1_lock_entry;   // copy for the lock, apart from the read port's load
  logic [ENTRY_BITS-1:0]  stage1_setup_entry;  // copy for the dequeue's comparators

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
      stage1_queue <= replay_queue;
      stage1_op <= replay_payload;
      stage1_class <= CLASS_CONTEXT;
      stage1_entry_q <= replay_entry;
      stage1_lock_entry <= replay_entry;
      stage1_setup_entry <= replay_entry;
    end else begin
      stage1_action <= action;
      stage1_queue <= stage0_queue;
      stage1_op <= stage0_op;
      stage1_class <= stage0_class;
      stage1_entry_q <= entry;
      stage1_lock_entry <= entry;
      stage1_setup_entry <= entry;
    end
    stage1_evict_slot <= evict_slot;
    stage1_source <= source_slot;
  end

  assign read_entry = stage1_entry_q;
  assign stage1_busy = (stage1_valid && (stage1_class == CLASS_CONTEXT)) || stage1_evict;
  assign stage1_entry = stage1_lock_entry;

  assign victim_write = stage1_evict;
  assign victim_write_slot = stage1_evict_slot;
  assign victim_write_data = read_data;
  assign victim_fill = stage1_valid && (stage1_action == ACTION_VICTIM);
  assign victim_fill_entry = stage1_entry_q;
  assign victim_fill_data = victim_data[stage1_source];
  assign victim_fill_slot = stage1_source;

  // Stage 2 always follows, so a +2 write is known a cycle before it reaches the entry
  assign next_setup = stage1_valid && (stage1_class == CLASS_CONTEXT) && stage1_op.config_access && stage1_op.write
                      && (stage1_op.word == 3'd2);
  assign next_setup_entry = stage1_setup_entry;

  // STAGE 2
  logic                   stage2_valid;
  logic [9:0]             stage2_queue;
  operation_t             stage2_op;
  logic [15:0]            stage2_producer;
  logic [1:0]             stage2_class;
  logic [ENTRY_BITS-1:0]  stage2_entry_q;
  context_t               stage2_data;
  context_t               stage1_view;

  always_comb begin
    if (stage1_action == ACTION_VICTIM) begin
      stage1_view = victim_data[stage1_source];
    end else begin
      stage1_view = overlay(read_data, write && (write_entry == stage1_entry_q), write_groups, write_data,
                            completion_write && (completion_write_entry == stage1_entry_q), completion_write_value,
                            release_write && (release_write_entry == stage1_entry_q), release_write_scrub,
                            release_write_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_queue <= stage1_queue;
    stage2_op <= stage1_op;
    stage2_producer <= stage1_op.config_access ? stage1_op.wdata[15:0] : stage1_op.producer;
    stage2_class <= stage1_class;
    stage2_entry_q <= stage1_entry_q;
    stage2_data <= stage1_view;
  end

  assign stage2_busy = stage2_valid && (stage2_class == CLASS_CONTEXT);
  assign stage2_entry = stage2_entry_q;

  // DOORBELL RULES
  logic [15:0] posted_new;
  logic [15:0] in_ring;
  logic [16:0] ring_entries;
  logic        doorbell_ok;
  logic        doorbell_activates;

  // The ring holds what is posted and not yet completed, and the producer index may not fall behind fetch
  assign posted_new = stage2_op.producer - stage2_data.fetch;
  assign in_ring = stage2_op.producer - stage2_data.completion;
  assign ring_entries = 17'd1 << stage2_data.size;
  assign doorbell_ok = stage2_data.enable && (stage2_data.owner == stage2_op.host)
                       && ({1'b0, in_ring} <= ring_entries) && (posted_new <= in_ring);
  assign activation_if_accepted = !stage2_data.active && (stage2_op.producer != stage2_data.fetch);
  assign doorbell_activates = doorbell_ok && activation_if_accepted;

  // CONFIGURATION WRITES OF A CONTEXT
  context_t          config_data;
  logic [GROUPS-1:0] config_groups;

  always_comb begin
    config_data = stage2_data;
    config_groups = '0;
    case (stage2_op.word)
      3'd0: begin
        config_data.base[19:0] = stage2_op.wdata[31:12];
        config_groups[GROUP_BASE] = 1'b1;
      end
      3'd1: begin
        config_data.base[51:20] = stage2_op.wdata;
        config_groups[GROUP_BASE] = 1'b1;
      end
      3'd2: begin
        config_data.size = stage2_op.wdata[3:0];
        config_data.owner = stage2_op.wdata[9:8];
        config_data.profile = stage2_op.wdata[23:16];
        config_data.enable = stage2_op.wdata[31];
        config_groups[GROUP_SETUP] = 1'b1;
        // clearing enable clears active
        if (!stage2_op.wdata[31]) begin
          config_data.active = 1'b0;
          config_groups[GROUP_ACTIVE] = 1'b1;
        end
      end
      3'd3: begin
        config_data.producer = stage2_op.wdata[15:0];
        config_data.fetch = stage2_op.wdata[31:16];
        config_groups[GROUP_PRODUCER] = 1'b1;
        config_groups[GROUP_FETCH] = 1'b1;
      end
      3'd4: begin
        config_data.completion = stage2_op.wdata[15:0];
        config_groups[GROUP_COMPLETION] = 1'b1;
      end
      3'd5: begin
        config_data.tokens = stage2_op.wdata[15:0];
        config_data.stamp = stage2_op.wdata[23:16];
        config_groups[GROUP_TOKENS] = 1'b1;
      end
      default: config_groups = '0;
    endcase
  end

  // Groups and data are set as if the doorbell were accepted, and only the write enable waits
  // for the owner and ring checks. Every reader qualifies them with the write.
  always_comb begin
    write = 1'b0;
    activation = 1'b0;
    if (stage2_op.config_access) begin
      write_groups = config_groups;
      write_data = config_data;
    end else begin
      write_groups = '0;
      write_groups[GROUP_PRODUCER] = 1'b1;
      write_groups[GROUP_ACTIVE] = activation_if_accepted;
      write_data = stage2_data;
      write_data.producer = stage2_op.producer;
      write_data.active = stage2_data.active || activation_if_accepted;
    end
    if (stage2_valid && (stage2_class == CLASS_CONTEXT)) begin
      if (stage2_op.config_access) begin
        write = stage2_op.write && (config_groups != '0);
      end else if (doorbell_ok) begin
        write = 1'b1;
        activation = doorbell_activates;
      end
    end
  end

  assign write_entry = stage2_entry_q;
  assign write_producer = stage2_producer;
  assign write_tokens = stage2_valid && (stage2_class == CLASS_CONTEXT) && stage2_op.config_access && stage2_op.write
                        && (stage2_op.word == 3'd5);
  assign write_tokens_value = stage2_op.wdata[23:0];
  assign write_bypass = write && !stage2_op.config_access;
  assign next_producer = stage1_op.producer;
  assign activation_queue = stage2_queue;

  // COUNTERS
  logic [3:0][31:0] counter;
  logic [3:0]       counter_event;
  logic             counter_clear;

  assign counter_event[0] = stage2_valid && !stage2_op.config_access && !doorbell_ok;
  assign counter_event[1] = completion_dropped;
  assign counter_event[2] = completion_error;
  assign counter_event[3] = retry_outcome;
  assign counter_clear = stage2_valid && stage2_op.config_access && stage2_op.write && (stage2_class == CLASS_COUNTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (counter_clear && (stage2_op.word[1:0] == 2'(i))) begin
          counter[i] <= 32'd0;
        end else if (counter_event[i] && (counter[i] != 32'hFFFF_FFFF)) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // PROFILE ACCESSES AND THE STAGED MODE
  logic [1:0] staged_mode;
  logic       profile_start;

  assign profile_start = stage2_valid && stage2_op.config_access && (stage2_class == CLASS_PROFILE)
                         && !(stage2_op.word[0] && stage2_op.write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_mode <= 2'd0;
      profile_request <= 1'b0;
    end else begin
      if (stage2_valid && stage2_op.config_access && (stage2_class == CLASS_PROFILE)
          && stage2_op.word[0] && stage2_op.write) begin
        staged_mode <= stage2_op.wdata[1:0];
      end
      if (profile_start) begin
        profile_request <= 1'b1;
      end else if (profile_done) begin
        profile_request <= 1'b0;
      end
    end
  end

  logic profile_mode_read;

  always_ff @(posedge clk) begin
    if (profile_start) begin
      profile_write <= stage2_op.write;
      profile_row <= cfg_hold_address[8:1];
      profile_wdata <= {staged_mode, stage2_op.wdata};
      profile_mode_read <= stage2_op.word[0];
    end
  end

  // RESPONSES
  logic [31:0] context_word;

  always_comb begin
    case (stage2_op.word)
      3'd0: context_word = {stage2_data.base[19:0], 12'd0};
      3'd1: context_word = stage2_data.base[51:20];
      3'd2: context_word = {stage2_data.enable, stage2_data.active, 6'd0, stage2_data.profile, 6'd0,
                            stage2_data.owner, 4'd0, stage2_data.size};
      3'd3: context_word = {stage2_data.fetch, stage2_data.producer};
      3'd4: context_word = {16'd0, stage2_data.completion};
      3'd5: context_word = {8'd0, stage2_data.stamp, stage2_data.tokens};
      default: context_word = 32'd0;
    endcase
  end

  always_comb begin
    cfg_response = 1'b0;
    cfg_response_data = 32'd0;
    if (stage2_valid && stage2_op.config_access && !profile_start) begin
      cfg_response = 1'b1;
      if (!stage2_op.write) begin
        case (stage2_class)
          CLASS_CONTEXT: cfg_response_data = context_word;
          CLASS_COUNTER: cfg_response_data = counter[stage2_op.word[1:0]];
          CLASS_PROFILE: cfg_response_data = {30'd0, staged_mode};
          default: cfg_response_data = 32'd0;
        endcase
      end else begin
        cfg_response_data = 32'd0;
      end
    end else if (profile_done) begin
      cfg_response = 1'b1;
      if (profile_write) begin
        cfg_response_data = 32'd0;
      end else if (profile_mode_read) begin
        cfg_response_data = {30'd0, profile_rdata[33:32]};
      end else begin
        cfg_response_data = profile_rdata[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_held <= 1'b0;
      cfg_started <= 1'b0;
    end else begin
      if (cfg_response) begin
        cfg_held <= 1'b0;
        cfg_started <= 1'b0;
      end else if (load_config) begin
        cfg_started <= 1'b1;
      end
      if (cfg_valid && !cfg_held) begin
        cfg_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !cfg_held) begin
      cfg_hold_write <= cfg_write;
      cfg_hold_address <= cfg_address;
      cfg_hold_wdata <= cfg_wdata;
    end
  end

endmodule
