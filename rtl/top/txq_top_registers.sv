// Top counters and scratch register on the configuration bus.
module txq_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic [3:0]  doorbells_taken,
  input  logic        request_taken
);

  logic [31:0] doorbell_count;
  logic [31:0] request_count;
  logic [31:0] scratch;
  logic        select_doorbells;
  logic        select_requests;
  logic        select_scratch;
  logic [2:0]  doorbell_events;

  assign select_doorbells = address == 20'h00000;
  assign select_requests = address == 20'h00001;
  assign select_scratch = address == 20'h00002;

  // COUNTERS
  assign doorbell_events = 3'(doorbells_taken[0]) + 3'(doorbells_taken[1]) + 3'(doorbells_taken[2]) + 3'(doorbells_taken[3]);

  txq_event_counter #(
    .STEP_WIDTH (3)
  ) u_doorbell_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (access & write & select_doorbells),
    .step  (doorbell_events),
    .value (doorbell_count)
  );

  txq_event_counter #(
    .STEP_WIDTH (1)
  ) u_request_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (access & write & select_requests),
    .step  (request_taken),
    .value (request_count)
  );

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && write && select_scratch) begin
      scratch <= write_data;
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    if (select_doorbells) begin
      read_data = doorbell_count;
    end
    if (select_requests) begin
      read_data = request_count;
    end
    if (select_scratch) begin
      read_data = scratch;
    end
  end

endmodule
