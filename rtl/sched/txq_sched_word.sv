// One resident word of the active bitmap, a scan slot or a pool entry.
module txq_sched_word (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // UPDATES
  input  logic        outcome_valid,
  input  logic [5:0]  outcome_word,
  input  logic [63:0] outcome_clear,      // one-hot, zero unless the outcome clears A
  input  logic        activation_valid,
  input  logic [5:0]  activation_word,
  input  logic [63:0] activation_bits,
  input  logic        sweep_valid,
  input  logic [5:0]  sweep_word,
  input  logic [63:0] sweep_bits,
  input  logic        read_arrive,
  input  logic [63:0] read_bits,
  input  logic        decision,
  input  logic        decision_possible,  // registered superset of decision, for the clock gate

  // MOVES
  input  logic        load,
  input  logic        load_valid,
  input  logic [5:0]  load_word,
  input  logic [63:0] load_data,
  input  logic [4:0]  load_pending,
  input  logic        load_changed,
  input  logic        drop,

  // STATE
  output logic        valid,
  output logic [5:0]  word,
  output logic [63:0] data,
  output logic [4:0]  pending,
  output logic        changed,
  output logic        outcome_hit,
  output logic        activation_hit,
  output logic        sweep_hit,

  // STATE AFTER THIS CYCLE'S UPDATES
  output logic [63:0] next_data,
  output logic [4:0]  next_pending,
  output logic        next_changed
);

  logic enable;
  logic gated_clk;

  // HITS
  assign outcome_hit = valid & outcome_valid & (word == outcome_word);
  assign activation_hit = valid & activation_valid & (word == activation_word);
  assign sweep_hit = valid & sweep_valid & (word == sweep_word);

  // An outcome clears before a same-cycle activation sets
  assign next_data = (data & ~(outcome_hit ? outcome_clear : 64'd0))
                   | (activation_hit ? activation_bits : 64'd0)
                   | (sweep_hit ? sweep_bits : 64'd0)
                   | (read_arrive ? read_bits : 64'd0);
  assign next_pending = pending + {4'd0, decision} - {4'd0, outcome_hit};
  assign next_changed = changed | (outcome_hit & (|outcome_clear)) | activation_hit | sweep_hit;

  // CLOCK GATE
  assign enable = reset | load | drop | outcome_hit | activation_hit | sweep_hit | read_arrive | decision_possible;

  txq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= 1'b0;
      pending <= 5'd0;
      changed <= 1'b0;
    end else if (load) begin
      valid <= load_valid;
      word <= load_word;
      data <= load_data;
      pending <= load_pending;
      changed <= load_changed;
    end else begin
      valid <= valid & ~drop;
      data <= next_data;
      pending <= next_pending;
      changed <= next_changed;
    end
  end

endmodule
