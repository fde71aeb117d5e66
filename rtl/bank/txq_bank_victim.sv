// Victim buffer of four dirty contexts on their way to the SRAM slices.
module txq_bank_victim
  import txq_bank_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  output logic [3:0][1:0]     state,
  output logic [3:0][9:0]     tag,
  output context_t [3:0]      data,

  // Reservation at the victim's allocation, data one cycle later
  input  logic [1:0]          reserve_valid,
  input  logic [1:0][1:0]     reserve_slot,
  input  logic [1:0][9:0]     reserve_tag,
  input  logic [1:0]          write_valid,
  input  logic [1:0][1:0]     write_slot,
  input  context_t [1:0]      write_data,

  // Drained to the SRAM or moved back into the cache
  input  logic [3:0]          release_slot
);

  for (genvar v = 0; v < 4; v++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[v] <= VICTIM_FREE;
      end else begin
        if (release_slot[v]) begin
          state[v] <= VICTIM_FREE;
        end
        for (int i = 0; i < 2; i++) begin
          if (write_valid[i] && (write_slot[i] == 2'(v))) begin
            state[v] <= VICTIM_FULL;
          end
          if (reserve_valid[i] && (reserve_slot[i] == 2'(v))) begin
            state[v] <= VICTIM_WAIT;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        if (reserve_valid[i] && (reserve_slot[i] == 2'(v))) begin
          tag[v] <= reserve_tag[i];
        end
        if (write_valid[i] && (write_slot[i] == 2'(v))) begin
          data[v] <= write_data[i];
        end
      end
    end
  end

endmodule
