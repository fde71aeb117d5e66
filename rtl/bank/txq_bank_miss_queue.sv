// Miss queue of doorbell-slot and completion operations waiting for a fill.
module txq_bank_miss_queue #(
  parameter int ENTRY_BITS = 5,
  parameter int PAYLOAD = 55
) (
  input  logic                          clk,
  input  logic                          rst_n,

  output logic [2:0]                    count,
  output logic [3:0]                    valid,
  output logic [3:0]                    pipe,      // 1 for the completion pipeline
  output logic [3:0][9:0]               queue,
  output logic [3:0][ENTRY_BITS-1:0]    entry,
  output logic [3:0][PAYLOAD-1:0]       payload,

  // Doorbell slot first, then completion, behind every waiting operation
  input  logic [1:0]                    push_valid,
  input  logic [1:0][9:0]               push_queue,
  input  logic [1:0][ENTRY_BITS-1:0]    push_entry,
  input  logic [1:0][PAYLOAD-1:0]       push_payload,

  // The head leaves for its replay
  input  logic                          pop
);

  logic [2:0] kept;
  logic [2:0] slot_first;
  logic [2:0] slot_second;

  assign kept = count - {2'd0, pop};
  assign slot_first = kept;
  assign slot_second = kept + {2'd0, push_valid[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      valid <= 4'd0;
    end else begin
      count <= kept + {2'd0, push_valid[0]} + {2'd0, push_valid[1]};
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < kept) begin
          valid[i] <= 1'b1;
        end else if (push_valid[0] && (3'(i) == slot_first)) begin
          valid[i] <= 1'b1;
        end else if (push_valid[1] && (3'(i) == slot_second)) begin
          valid[i] <= 1'b1;
        end else begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && (i < 3)) begin
        pipe[i] <= pipe[(i + 1) % 4];
        queue[i] <= queue[(i + 1) % 4];
        entry[i] <= entry[(i + 1) % 4];
        payload[i] <= payload[(i + 1) % 4];
      end
      if (push_valid[0] && (3'(i) == slot_first)) begin
        pipe[i] <= 1'b0;
        queue[i] <= push_queue[0];
        entry[i] <= push_entry[0];
        payload[i] <= push_payload[0];
      end
      if (push_valid[1] && (3'(i) == slot_second)) begin
        pipe[i] <= 1'b1;
        queue[i] <= push_queue[1];
        entry[i] <= push_entry[1];
        payload[i] <= push_payload[1];
      end
    end
  end

endmodule
