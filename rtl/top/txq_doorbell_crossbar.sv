// Doorbell crossbar: each bank input takes one host FIFO head a cycle, round robin, against its credits.
module txq_doorbell_crossbar #(
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][27:0] head_data,
  input  logic [3:0][1:0]  head_route,
  output logic [3:0]       pop,
  input  logic [3:0]       credit_return,
  output logic [3:0]       credits_full,
  output logic [3:0]       db_valid,
  output logic [3:0][1:0]  db_host,
  output logic [3:0][9:0]  db_queue,
  output logic [3:0][15:0] db_producer
);

  logic [3:0][3:0] grant_by_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]  request;
    logic [3:0]  grant;
    logic        granted;
    logic [1:0]  first_host;
    logic [3:0]  credit_count;
    logic [3:0]  credit_kept;
    logic [3:0]  credit_spent;
    logic [1:0]  selected_host;
    logic [27:0] selected_data;
    logic        valid_register;
    logic [1:0]  host_register;
    logic [25:0] data_register;

    // REQUESTS
    for (genvar host = 0; host < 4; host++) begin : g_request
      assign request[host] = head_valid[host] & (head_route[host] == 2'(bank));
    end

    // ROUND ROBIN
    // A host is blocked by any requesting host that sits ahead of it in the order that starts at first_host.
    always_comb begin
      logic [1:0] other;
      logic       blocked;
      for (int host = 0; host < 4; host++) begin
        blocked = 1'b0;
        for (int distance = 1; distance < 4; distance++) begin
          other = 2'(host - distance);
          if (request[other] && (2'(other - first_host) < 2'(host - first_host))) begin
            blocked = 1'b1;
          end
        end
        grant[host] = request[host] & ~blocked & (credit_count != '0);
      end
    end

    assign granted = grant != '0;
    assign grant_by_bank[bank] = grant;

    always_comb begin
      selected_host = '0;
      selected_data = '0;
      for (int host = 0; host < 4; host++) begin
        if (grant[host]) begin
          selected_host = 2'(host);
        end
        selected_data = selected_data | ({28{grant[host]}} & head_data[host]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_host <= '0;
      end else if (granted) begin
        first_host <= selected_host + 2'd1;
      end
    end

    // CREDITS
    assign credit_kept = credit_count + 4'(credit_return[bank]);
    assign credit_spent = credit_kept - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count <= '0;
      end else begin
        credit_count <= granted ? credit_spent : credit_kept;
      end
    end

    assign credits_full[bank] = credit_count == 4'(CREDITS);

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_register <= 1'b0;
      end else begin
        valid_register <= granted;
      end
    end

    always_ff @(posedge clk) begin
      host_register <= selected_host;
      data_register <= {selected_data[27:18], selected_data[15:0]};
    end

    assign db_valid[bank] = valid_register;
    assign db_host[bank] = host_register;
    assign db_queue[bank] = data_register[25:16];
    assign db_producer[bank] = data_register[15:0];
  end

  // FIFO POPS
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      pop = pop | grant_by_bank[bank];
    end
  end

endmodule
