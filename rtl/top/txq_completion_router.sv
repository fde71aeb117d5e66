// Completion router: the queue's bank bits pick the bank, one completion a cycle, against per-bank credits.
module txq_completion_router #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [31:2] head_data,
  input  logic [1:0]  head_route,
  output logic        pop,
  input  logic [3:0]  credit_return,
  output logic [3:0]  credits_full,
  output logic [3:0]  cpl_valid,
  output logic [9:0]  cpl_queue,
  output logic [2:0]  cpl_count,
  output logic        cpl_error,
  output logic [15:0] cpl_index
);

  logic [1:0]      bank;
  logic [3:0]      bank_select;
  logic [3:0]      credit_available;
  logic [3:0][3:0] credit_count;
  logic [29:0]     data_register;

  assign bank = head_route;
  assign bank_select = 4'b0001 << bank;
  assign pop = head_valid & credit_available[bank];

  // CREDITS
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic       sent;
    logic [3:0] credit_kept;
    logic [3:0] credit_spent;

    assign sent = pop & bank_select[lane];
    assign credit_kept = credit_count[lane] + 4'(credit_return[lane]);
    assign credit_spent = credit_kept - 4'd1;
    assign credit_available[lane] = credit_count[lane] != '0;
    assign credits_full[lane] = credit_count[lane] == 4'(CREDITS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[lane] <= '0;
      end else begin
        credit_count[lane] <= sent ? credit_spent : credit_kept;
      end
    end
  end

  // OUTPUT REGISTER
  // One data register serves all four lanes, since at most one lane is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= '0;
    end else begin
      cpl_valid <= pop ? bank_select : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    data_register <= head_data[31:2];
  end

  assign cpl_queue = data_register[9:0];
  assign cpl_count = data_register[12:10];
  assign cpl_error = data_register[13];
  assign cpl_index = data_register[29:14];

endmodule
