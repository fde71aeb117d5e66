// The bank's nine SRAMs: four context and four token slices and the profile copy.
module txq_bank_store
  import txq_bank_pkg::*;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          walking,
  input  logic [7:0]                    walk_row,

  // Slice schedule of this cycle
  input  logic [3:0][1:0]               slice_use,
  input  logic [3:0][7:0]               slice_row,
  input  logic [3:0][1:0]               slice_slot,
  input  logic [ENTRY_BITS-1:0]         fill_issue_entry,
  input  logic [1:0]                    fill_issue_slice,
  input  context_t [3:0]                victim_data,

  // Read data, registered at the macros
  output logic [3:0][127:0]             slice_context,
  output logic [3:0][31:0]              slice_tokens,

  // Fill of a miss queue entry, two cycles after its read
  output logic                          fill,
  output logic [ENTRY_BITS-1:0]         fill_entry,
  output context_t                      fill_data,

  // Profile copy
  input  logic                          dequeue_profile_read,
  input  logic [7:0]                    dequeue_profile_row,
  input  logic                          config_request,
  input  logic                          config_write,
  input  logic [7:0]                    config_row,
  input  logic [33:0]                   config_wdata,
  output logic                          config_done,
  output logic [33:0]                   profile_data
);

  localparam logic [1:0] USE_NONE = 2'd0;
  localparam logic [1:0] USE_FILL = 2'd2;
  localparam logic [1:0] USE_DRAIN = 2'd3;

  // CONTEXT AND TOKEN SLICES
  logic [3:0]        read_last;
  logic [3:0][127:0] context_out;
  logic [3:0][31:0]  tokens_out;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] context_in;
    logic [31:0]  tokens_in;

    assign enable = walking || (slice_use[s] != USE_NONE);
    assign write = walking || (slice_use[s] == USE_DRAIN);
    assign address = walking ? walk_row : slice_row[s];
    assign context_in = walking ? 128'd0 : context_row(victim_data[slice_slot[s]]);
    assign tokens_in = walking ? 32'd0 : token_row(victim_data[slice_slot[s]]);

    txq_sram_256x128 u_context (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (context_in),
      .read_data  (context_out[s])
    );

    txq_sram_256x32 u_tokens (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (tokens_in),
      .read_data  (tokens_out[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_last[s] <= 1'b0;
      end else begin
        read_last[s] <= enable && !write;
      end
    end

    always_ff @(posedge clk) begin
      if (read_last[s]) begin
        slice_context[s] <= context_out[s];
        slice_tokens[s] <= tokens_out[s];
      end
    end
  end

  // MISS QUEUE FILLS
  logic                  fill_read;
  logic                  fill_wait;
  logic [1:0]            fill_wait_slice;
  logic [ENTRY_BITS-1:0] fill_read_entry;

  always_comb begin
    fill_read = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (slice_use[s] == USE_FILL) begin
        fill_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait <= 1'b0;
      fill <= 1'b0;
    end else begin
      fill_wait <= fill_read && !walking;
      fill <= fill_wait;
    end
  end

  always_ff @(posedge clk) begin
    fill_read_entry <= fill_issue_entry;
    fill_wait_slice <= fill_issue_slice;
    fill_entry <= fill_read_entry;
  end

  logic [1:0] fill_slice;

  always_ff @(posedge clk) begin
    fill_slice <= fill_wait_slice;
  end

  assign fill_data = from_rows(slice_context[fill_slice], slice_tokens[fill_slice]);

  // PROFILE COPY
  // A configuration access takes the SRAM in a cycle without a dequeue profile read
  logic        profile_enable;
  logic        profile_write;
  logic [7:0]  profile_address;
  logic [33:0] profile_in;
  logic [33:0] profile_out;
  logic        profile_read_last;
  logic        config_busy;
  logic        config_start;
  logic        config_wait;

  assign config_start = config_request && !config_busy && !dequeue_profile_read && !walking;
  assign profile_enable = walking || dequeue_profile_read || config_start;
  assign profile_write = walking || (config_start && config_write);
  assign profile_address = walking ? walk_row : (dequeue_profile_read ? dequeue_profile_row : config_row);
  assign profile_in = walking ? 34'd0 : config_wdata;

  txq_sram_256x34 u_profile (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (profile_in),
    .read_data  (profile_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_read_last <= 1'b0;
      config_busy <= 1'b0;
      config_wait <= 1'b0;
      config_done <= 1'b0;
    end else begin
      profile_read_last <= profile_enable && !profile_write;
      config_wait <= config_start;
      config_done <= config_wait;
      if (config_start) begin
        config_busy <= 1'b1;
      end else if (config_done) begin
        config_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (profile_read_last) begin
      profile_data <= profile_out;
    end
  end

endmodule
