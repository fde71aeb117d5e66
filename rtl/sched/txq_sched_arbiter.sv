// Weighted round robin across the four hosts, in rounds of weight decisions per host.
module txq_sched_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [3:0] candidate,
  input  logic [3:0] busy,               // host has a word marked in its summary
  input  logic [7:0] weight [4],
  input  logic       decision,           // the granted host had a bit
  output logic [3:0] grant,
  output logic [3:0] ahead [4]           // ahead[h][o]: host h has at least as many decisions left as host o
);

  logic [1:0] current;
  logic [7:0] left [4];
  logic [3:0] owed;

  // REQUESTS
  // A round ends when no ready host has decisions left. A host that is between scan words
  // keeps what it has left, so its share does not fall to the speed of its word changes.
  logic [3:0] weighted;
  logic [3:0] open;
  logic [3:0] fresh;
  logic       unweighted_turn;
  logic       reload;
  logic [3:0] request;

  for (genvar h = 0; h < 4; h++) begin : g_request
    assign weighted[h] = weight[h] != 8'd0;
    assign owed[h] = left[h] != 8'd0;
  end

  assign open = candidate & owed;
  assign fresh = candidate & weighted & ~(busy & owed);
  assign unweighted_turn = ~|(busy & weighted);

  always_comb begin
    reload = 1'b0;
    if (|open) begin
      request = open;
    end else if (|fresh) begin
      request = fresh;
      reload = 1'b1;
    end else if (unweighted_turn) begin
      request = candidate;
    end else begin
      request = 4'd0;
    end
  end

  // Hosts in the order current+1, current+2, current+3, current
  function automatic logic [3:0] pick_after(input logic [3:0] hosts, input logic [1:0] start);
    logic [3:0] result;
    logic [1:0] host;
    result = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      host = start + 2'(step) + 2'd1;
      if (hosts[host]) begin
        result = 4'd0;
        result[host] = 1'b1;
      end
    end
    return result;
  endfunction

  // Among the ready hosts the one with the most decisions left goes first
  logic [3:0] most;
  logic [3:0] choice;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      most[h] = request[h];
      for (int other = 0; other < 4; other++) begin
        if (request[other] && !reload && left[other] > left[h]) begin
          most[h] = 1'b0;
        end
      end
    end
  end

  assign choice = pick_after(most, current);

  assign grant = enable ? choice : 4'd0;

  // GRANT STATE
  logic [1:0] grant_host;

  always_comb begin
    grant_host = 2'd0;
    for (int h = 0; h < 4; h++) begin
      if (choice[h]) begin
        grant_host = 2'(h);
      end
    end
  end

  // COUNTS
  // The counts are also compared as they are written, so that the change of scan word
  // reads the order from flops.
  logic [7:0] left_next [4];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      left_next[h] = left[h];
      if (decision & reload & ~(busy[h] & owed[h])) begin
        left_next[h] = weight[h] - 8'(choice[h] & weighted[h]);
      end else if (decision & choice[h] & owed[h]) begin
        left_next[h] = left[h] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 2'd0;
      for (int h = 0; h < 4; h++) begin
        left[h] <= 8'd0;
        ahead[h] <= 4'hF;
      end
    end else begin
      if (decision) begin
        current <= grant_host;
      end
      for (int h = 0; h < 4; h++) begin
        left[h] <= left_next[h];
        for (int other = 0; other < 4; other++) begin
          ahead[h][other] <= left_next[h] >= left_next[other];
        end
      end
    end
  end

endmodule
