// Types and write merging shared by the context bank's pipelines.
package txq_bank_pkg;

  // CONTEXT AS HELD IN THE CACHE
  typedef struct packed {
    logic [51:0] base;        // ring base bits 63:12
    logic [3:0]  size;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] completion;
    logic [1:0]  owner;
    logic [7:0]  profile;
    logic        enable;
    logic        active;
    logic [15:0] tokens;
    logic [7:0]  stamp;
  } context_t;

  // Field groups, each with one write enable
  localparam int GROUP_BASE = 0;      // base
  localparam int GROUP_SETUP = 1;     // size, owner, profile, enable
  localparam int GROUP_PRODUCER = 2;
  localparam int GROUP_FETCH = 3;
  localparam int GROUP_COMPLETION = 4;
  localparam int GROUP_ACTIVE = 5;
  localparam int GROUP_TOKENS = 6;    // tokens and stamp
  localparam int GROUPS = 7;

  // Cache entry states
  localparam logic [1:0] ENTRY_INVALID = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;    // fill waits for its SRAM slot
  localparam logic [1:0] ENTRY_FILLING = 2'd2;    // fill data on its way
  localparam logic [1:0] ENTRY_VALID = 2'd3;

  // Victim buffer entry states
  localparam logic [1:0] VICTIM_FREE = 2'd0;
  localparam logic [1:0] VICTIM_WAIT = 2'd1;      // data arrives at the next edge
  localparam logic [1:0] VICTIM_FULL = 2'd2;

  // Outcome codes
  localparam logic [2:0] OUTCOME_KEEP = 3'd0;
  localparam logic [2:0] OUTCOME_EMPTY = 3'd1;
  localparam logic [2:0] OUTCOME_DEFER = 3'd2;
  localparam logic [2:0] OUTCOME_NULL = 3'd3;
  localparam logic [2:0] OUTCOME_RETRY = 3'd4;

  // Dequeue pipeline operation kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DECISION = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // SRAM rows
  function automatic context_t from_rows(logic [127:0] row, logic [31:0] token_word);
    context_t c;
    c.base = row[51:0];
    c.size = row[55:52];
    c.producer = row[71:56];
    c.fetch = row[87:72];
    c.completion = row[103:88];
    c.owner = row[105:104];
    c.profile = row[113:106];
    c.enable = row[114];
    c.active = row[115];
    c.tokens = token_word[15:0];
    c.stamp = token_word[23:16];
    return c;
  endfunction

  function automatic logic [127:0] context_row(context_t c);
    return {12'd0, c.active, c.enable, c.profile, c.owner, c.completion, c.fetch, c.producer, c.size, c.base};
  endfunction

  function automatic logic [31:0] token_row(context_t c);
    return {8'd0, c.stamp, c.tokens};
  endfunction

  // One cycle's writes laid over a copy of an entry, in the order doorbell slot,
  // completion, dequeue. A scrub writes the tokens and the stamp alone.
  function automatic context_t overlay(
    context_t              copy,
    logic                  doorbell_hit,
    logic [GROUPS-1:0]     doorbell_groups,
    context_t              doorbell_data,
    logic                  completion_hit,
    logic [15:0]           completion_value,
    logic                  release_hit,
    logic                  release_scrub,
    context_t              release_data
  );
    context_t c;
    c = copy;
    if (doorbell_hit) begin
      if (doorbell_groups[GROUP_BASE]) begin
        c.base = doorbell_data.base;
      end
      if (doorbell_groups[GROUP_SETUP]) begin
        c.size = doorbell_data.size;
        c.owner = doorbell_data.owner;
        c.profile = doorbell_data.profile;
        c.enable = doorbell_data.enable;
      end
      if (doorbell_groups[GROUP_PRODUCER]) begin
        c.producer = doorbell_data.producer;
      end
      if (doorbell_groups[GROUP_FETCH]) begin
        c.fetch = doorbell_data.fetch;
      end
      if (doorbell_groups[GROUP_COMPLETION]) begin
        c.completion = doorbell_data.completion;
      end
      if (doorbell_groups[GROUP_ACTIVE]) begin
        c.active = doorbell_data.active;
      end
      if (doorbell_groups[GROUP_TOKENS]) begin
        c.tokens = doorbell_data.tokens;
        c.stamp = doorbell_data.stamp;
      end
    end
    if (completion_hit) begin
      c.completion = completion_value;
    end
    if (release_hit) begin
      if (!release_scrub) begin
        c.fetch = release_data.fetch;
        c.active = release_data.active;
      end
      c.tokens = release_data.tokens;
      c.stamp = release_data.stamp;
    end
    return c;
  endfunction

endpackage
