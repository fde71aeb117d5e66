// Weighted round robin across the four hosts.
module txq_sched_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [3:0] candidate,
  input  logic [7:0] weight [4],
  input  logic       decision,           // the granted host had a bit
  output logic [3:0] grant
);

  logic       grant_valid;
  logic [1:0] current;
  logic [7:0] used;

  // ORDER AFTER THE CURRENT HOST
  logic [3:0] choice;
  logic [3:0] weighted;
  logic [3:0] weighted_next;
  logic [3:0] any_next;
  logic       stay;

  for (genvar h = 0; h < 4; h++) begin : g_weighted
    assign weighted[h] = candidate[h] & (weight[h] != 8'd0);
  end

  // Hosts in the order current+1, current+2, current+3, current
  function automatic logic [3:0] pick_after(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] result;
    logic [1:0] host;
    result = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      host = start + 2'(step) + 2'd1;
      if (request[host]) begin
        result = 4'd0;
        result[host] = 1'b1;
      end
    end
    return result;
  endfunction

  assign stay = weighted[current] & (used < weight[current]);
  assign weighted_next = pick_after(weighted, current);
  assign any_next = pick_after(candidate, current);

  always_comb begin
    if (stay) begin
      choice = 4'd0;
      choice[current] = 1'b1;
    end else if (|weighted) begin
      choice = weighted_next;
    end else begin
      choice = any_next;
    end
  end

  assign grant_valid = enable & (|candidate);
  assign grant = grant_valid ? choice : 4'd0;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 2'd0;
      used <= 8'd0;
    end else if (decision) begin
      current <= grant_host;
      used <= stay ? used + 8'd1 : 8'd1;
    end
  end

endmodule
