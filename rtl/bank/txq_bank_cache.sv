// Context cache entries with their tags, states and three read ports.
module txq_bank_cache
  import txq_bank_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int ENTRY_BITS = 5,
  parameter int FILLS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Status for lookups and victim choice
  output logic [ENTRIES-1:0][9:0]       tag,
  output logic [ENTRIES-1:0][1:0]       state,
  output logic [ENTRIES-1:0]            dirty,
  output logic [ENTRIES-1:0]            active,

  // Read ports: dequeue, doorbell slot, completion
  input  logic [ENTRY_BITS-1:0]         dequeue_read_entry,
  output context_t                      dequeue_read_data,
  input  logic [ENTRY_BITS-1:0]         doorbell_read_entry,
  output context_t                      doorbell_read_data,
  input  logic [ENTRY_BITS-1:0]         completion_read_entry,
  output context_t                      completion_read_data,

  // Allocations: the entry takes a new tag in the given state
  input  logic [1:0]                    allocate_valid,
  input  logic [1:0][ENTRY_BITS-1:0]    allocate_entry,
  input  logic [1:0][9:0]               allocate_tag,
  input  logic [1:0][1:0]               allocate_state,

  // A pending fill whose SRAM read is issued
  input  logic [1:0]                    issue_valid,
  input  logic [1:0][ENTRY_BITS-1:0]    issue_entry,

  // Fills: the entry becomes valid with the data
  input  logic [FILLS-1:0]              fill_valid,
  input  logic [FILLS-1:0][ENTRY_BITS-1:0] fill_entry,
  input  context_t [FILLS-1:0]          fill_data,
  input  logic [FILLS-1:0]              fill_dirty,

  // Updates of one cycle
  input  logic                          doorbell_write,
  input  logic [ENTRY_BITS-1:0]         doorbell_entry,
  input  logic [GROUPS-1:0]             doorbell_groups,
  input  context_t                      doorbell_data,
  input  logic                          completion_write,
  input  logic [ENTRY_BITS-1:0]         completion_entry,
  input  logic [15:0]                   completion_value,
  input  logic                          release_write,
  input  logic [ENTRY_BITS-1:0]         release_entry,
  input  logic                          release_scrub,
  input  context_t                      release_data
);

  context_t [ENTRIES-1:0] data;

  // READ PORTS
  assign dequeue_read_data = data[dequeue_read_entry];
  assign doorbell_read_data = data[doorbell_read_entry];
  assign completion_read_data = data[completion_read_entry];

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        doorbell_hit;
    logic        completion_hit;
    logic        release_hit;
    logic        fill_hit;
    context_t    fill_value;
    logic        fill_dirty_value;
    logic        data_enable;
    logic        gated_clk;
    context_t    data_next;
    context_t    data_q;

    assign doorbell_hit = doorbell_write && (doorbell_entry == ENTRY_BITS'(e));
    assign completion_hit = completion_write && (completion_entry == ENTRY_BITS'(e));
    assign release_hit = release_write && (release_entry == ENTRY_BITS'(e));

    always_comb begin
      fill_hit = 1'b0;
      fill_value = fill_data[0];
      fill_dirty_value = 1'b0;
      for (int f = 0; f < FILLS; f++) begin
        if (fill_valid[f] && (fill_entry[f] == ENTRY_BITS'(e))) begin
          fill_hit = 1'b1;
          fill_value = fill_data[f];
          fill_dirty_value = fill_dirty[f];
        end
      end
    end

    assign data_enable = fill_hit || doorbell_hit || completion_hit || release_hit;

    always_comb begin
      if (fill_hit) begin
        data_next = fill_value;
      end else begin
        data_next = overlay(data[e], doorbell_hit, doorbell_groups, doorbell_data,
                            completion_hit, completion_value, release_hit, release_scrub, release_data);
      end
    end

    // Data flops run only in cycles that write the entry
    txq_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= data_next;
    end

    assign data[e] = data_q;
    assign active[e] = data_q.active;

    // STATE, TAG AND DIRTY
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= ENTRY_INVALID;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (issue_valid[i] && (issue_entry[i] == ENTRY_BITS'(e))) begin
            state[e] <= ENTRY_FILLING;
          end
        end
        if (fill_hit) begin
          state[e] <= ENTRY_VALID;
        end
        for (int i = 0; i < 2; i++) begin
          if (allocate_valid[i] && (allocate_entry[i] == ENTRY_BITS'(e))) begin
            state[e] <= allocate_state[i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        if (allocate_valid[i] && (allocate_entry[i] == ENTRY_BITS'(e))) begin
          tag[e] <= allocate_tag[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill_hit) begin
        dirty[e] <= fill_dirty_value;
      end else if (doorbell_hit || completion_hit || release_hit) begin
        dirty[e] <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (allocate_valid[i] && (allocate_entry[i] == ENTRY_BITS'(e))) begin
          dirty[e] <= 1'b0;
        end
      end
    end
  end

endmodule
