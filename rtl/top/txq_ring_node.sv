// Register ring node in the ring clock domain, with its half of the four-phase handshake to the core.
module txq_ring_node #(
  parameter logic [4:0] NODE = 5'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] ring_in_slot,
  output logic [63:0] ring_out_slot,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        answer,
  input  logic [31:0] answer_data,
  output logic        request,
  output logic        request_write,
  output logic [23:0] request_address,
  output logic [31:0] request_data
);

  logic        core_reset_seen;
  logic        core_busy_seen;
  logic        answer_seen;
  logic        responding;
  logic        idle;
  logic        take;
  logic        answered;
  logic        send;
  logic [31:0] held_data;
  logic [63:0] response_slot;

  // CORE STATUS
  txq_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (ring_clk),
    .data_in  ({core_in_reset, core_busy, answer}),
    .data_out ({core_reset_seen, core_busy_seen, answer_seen})
  );

  // SLOT DECODE
  // The node waits for its core side to be idle as well, since a core access held up by the walk can outlast a ring reset.
  assign idle = ~request & ~responding & ~core_busy_seen & ~answer_seen & ~core_reset_seen;
  assign take = ring_rst_n & idle & ring_in_slot[63] & ~ring_in_slot[62] & (ring_in_slot[60:56] == NODE);
  assign answered = request & answer_seen & ~core_reset_seen;
  assign send = ring_rst_n & responding & ~ring_in_slot[63];

  // HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      responding <= 1'b0;
    end else begin
      request <= take | (request & ~answer_seen & ~core_reset_seen);
      responding <= answered | (responding & ~send);
    end
  end

  // HELD REQUEST
  // These registers keep their value through a ring reset, so the core never samples a half-cleared request.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= ring_in_slot[61];
      request_address <= ring_in_slot[55:32];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_data <= ring_in_slot[31:0];
    end else if (answered & ~request_write) begin
      held_data <= answer_data;
    end
  end

  assign request_data = held_data;

  // SLOT REGISTER
  assign response_slot = {1'b1, 1'b1, request_write, NODE, request_address, held_data};

  always_ff @(posedge ring_clk) begin
    if (take) begin
      ring_out_slot <= '0;
    end else if (send) begin
      ring_out_slot <= response_slot;
    end else begin
      ring_out_slot <= ring_in_slot;
    end
  end

endmodule
