// Core side of the ring crossing and master of the configuration bus.
module txq_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        banks_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [23:0] request_address,
  input  logic [31:0] request_data,
  output logic        busy,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        command_write,
  output logic [19:0] command_address,
  output logic [31:0] command_data,
  output logic [3:0]  bank_valid,
  output logic        sched_valid,
  output logic        top_valid,
  output logic        profile_hold,
  input  logic [31:0] top_read_data,
  input  logic [4:0]  response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COLLECT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [3:0]  command_target;
  logic        partition_range;
  logic        profile_range;
  logic [3:0]  banks_addressed;
  logic        sched_addressed;
  logic        top_addressed;
  logic        issue;
  logic [4:0]  pending;
  logic [4:0]  pending_next;

  txq_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // COMMAND
  // The ring side holds the request while its request line is high, so the copy is taken once the line is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      command_write <= request_write;
      command_target <= request_address[23:20];
      command_address <= request_address[19:0];
      command_data <= request_data;
    end
  end

  // TARGET DECODE
  // Partitions decode 16 local address bits, so anything above is unmapped for them.
  assign partition_range = command_address[19:16] == 4'h0;
  assign profile_range = command_address[19:9] == 11'h010;

  always_comb begin
    banks_addressed = '0;
    if (partition_range) begin
      case (command_target)
        4'd0: banks_addressed = 4'b0001;
        4'd1: banks_addressed = 4'b0010;
        4'd2: banks_addressed = 4'b0100;
        4'd3: banks_addressed = 4'b1000;
        4'd6: banks_addressed = command_write ? 4'b1111 : 4'b0001;
        default: banks_addressed = 4'b0000;
      endcase
    end
  end

  assign sched_addressed = partition_range & (command_target == 4'd4);
  assign top_addressed = command_target == 4'd5;

  // ISSUE
  assign issue = (state == WAIT) & request_seen & banks_ready;
  assign bank_valid = issue ? banks_addressed : 4'b0000;
  assign sched_valid = issue & sched_addressed;
  assign top_valid = issue & top_addressed;

  assign pending_next = pending & ~response_valid;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      answer <= 1'b0;
      pending <= '0;
      profile_hold <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= WAIT;
            busy <= 1'b1;
          end
        end
        WAIT: begin
          // A request line that falls before the issue belongs to a ring reset, and the access is dropped.
          if (!request_seen) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (banks_ready) begin
            state <= COLLECT;
            pending <= {sched_addressed, banks_addressed};
            profile_hold <= profile_range & (banks_addressed != 4'b0000);
          end
        end
        COLLECT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            profile_hold <= 1'b0;
            if (request_seen) begin
              state <= ANSWER;
              answer <= 1'b1;
            end else begin
              state <= IDLE;
              busy <= 1'b0;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            busy <= 1'b0;
            answer <= 1'b0;
          end
        end
      endcase
    end
  end

  // ANSWER DATA
  // Unmapped reads answer 0, top reads answer at the issue and partition reads with their response.
  always_ff @(posedge clk) begin
    if (issue) begin
      answer_data <= top_addressed ? top_read_data : '0;
    end else if (response_valid != '0) begin
      answer_data <= response_data;
    end
  end

endmodule
