// Scheduler configuration registers, decision counter and refill tick.
module txq_sched_regs (
  input  logic        clk,
  input  logic        reset,

  // CONFIGURATION BUS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // SCHEDULER
  input  logic        decision,
  input  logic [4:0]  credits,
  output logic [7:0]  weight [4],
  output logic        tick,
  output logic        quiet
);

  localparam logic [15:0] PERIOD_RESET = 16'd6400;
  localparam int SCRUB_SLOTS = 8;

  logic [15:0] period;
  logic [15:0] tick_count;
  logic [31:0] decisions;
  logic [3:0]  quiet_count;

  // DECODE
  logic write_weight [4];
  logic write_period;
  logic write_decisions;

  for (genvar h = 0; h < 4; h++) begin : g_decode
    assign write_weight[h] = cfg_valid & cfg_write & (cfg_address == 16'(h));
  end

  assign write_period = cfg_valid & cfg_write & (cfg_address == 16'h0004);
  assign write_decisions = cfg_valid & cfg_write & (cfg_address == 16'h0010);

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (cfg_address)
      16'h0000: read_value = {24'd0, weight[0]};
      16'h0001: read_value = {24'd0, weight[1]};
      16'h0002: read_value = {24'd0, weight[2]};
      16'h0003: read_value = {24'd0, weight[3]};
      16'h0004: read_value = {16'd0, period};
      16'h0010: read_value = decisions;
      16'h0011: read_value = {27'd0, credits};
      default:  read_value = 32'd0;
    endcase
  end

  // REFILL TICK
  // A period of 0 acts as 1
  logic [15:0] last_count;

  assign last_count = (period == 16'd0) ? 16'd0 : period - 16'd1;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < 4; h++) begin
        weight[h] <= 8'd1;
      end
      period <= PERIOD_RESET;
      decisions <= 32'd0;
      tick_count <= 16'd0;
      tick <= 1'b0;
      quiet_count <= 4'd0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (write_weight[h]) begin
          weight[h] <= cfg_wdata[7:0];
        end
      end
      if (write_period) begin
        period <= cfg_wdata[15:0];
      end

      if (write_decisions) begin
        decisions <= 32'd0;
      end else if (decision & (decisions != 32'hFFFF_FFFF)) begin
        decisions <= decisions + 32'd1;
      end

      tick <= tick_count >= last_count;
      tick_count <= (tick_count >= last_count) ? 16'd0 : tick_count + 16'd1;

      // No decision in the slots after a tick, which the banks use to scrub tokens
      if (tick) begin
        quiet_count <= 4'(SCRUB_SLOTS);
      end else if (quiet_count != 4'd0) begin
        quiet_count <= quiet_count - 4'd1;
      end

      cfg_rvalid <= cfg_valid;
      cfg_rdata <= read_value;
    end
  end

  assign quiet = quiet_count != 4'd0;

endmodule
