// Activation lane: held until every dequeue in flight has given its outcome, then sent on credit.
module txq_bank_activation #(
  parameter int CREDITS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [9:0] push_queue,
  input  logic       act_credit,
  output logic       room,
  output logic       act_valid,
  output logic [9:0] act_queue
);

  // A doorbell's activation leaves eight cycles after its write at the earliest, when the
  // outcome of a decision that entered the bank in the same cycle is out.
  localparam int DELAY = 7;

  logic [DELAY-1:0]        delay_valid;
  logic [DELAY-1:0][9:0]   delay_queue;
  logic [2:0]              delay_count;
  logic                    fifo_pop;
  logic [9:0]              fifo_head;
  logic                    fifo_not_empty;
  logic [4:0]              fifo_count;
  logic [2:0]              credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], push};
    end
  end

  always_ff @(posedge clk) begin
    delay_queue <= {delay_queue[DELAY-2:0], push_queue};
  end

  always_comb begin
    delay_count = 3'd0;
    for (int i = 0; i < DELAY; i++) begin
      delay_count = delay_count + 3'(delay_valid[i]);
    end
  end

  txq_bank_fifo #(
    .WIDTH      (10),
    .DEPTH      (16),
    .COUNT_BITS (5)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (delay_valid[DELAY-1]),
    .push_data  (delay_queue[DELAY-1]),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .not_empty  (fifo_not_empty),
    .count      (fifo_count)
  );

  // Room for the doorbells already past stage 0 (at most six) and one more
  assign room = ({2'd0, delay_count} + fifo_count) <= 5'd9;

  assign fifo_pop = fifo_not_empty && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      act_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(fifo_pop) + 3'(act_credit);
      act_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    act_queue <= fifo_head;
  end

endmodule
