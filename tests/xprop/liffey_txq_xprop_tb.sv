module liffey_txq_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION FIGURES
  localparam real RESET_NS = 64.0;         // minimum assertion of each reset
  localparam int RESET_GRACE = 4;          // cycles of its own clock before a reset holds the ports
  localparam int IDLE_CYCLES = 1000;       // core cycles after release, past reset-to-ready

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always begin
    #0.455 core_clk = 1'b1;
    #0.454 core_clk = 1'b0;
  end

  // The ring clock starts out of phase with the core clock, as an asynchronous clock may.
  initial begin
    #1.372;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // IDLE INPUTS
  logic [63:0]  ring_out_slot;
  logic [51:0]  scan_out;
  logic [127:0] req_data;
  logic [3:0]   db_ready;
  logic         cpl_ready;
  logic         req_valid;

  liffey_txq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .db0_valid     (1'b0),
    .db0_ready     (db_ready[0]),
    .db0_data      (32'd0),
    .db1_valid     (1'b0),
    .db1_ready     (db_ready[1]),
    .db1_data      (32'd0),
    .db2_valid     (1'b0),
    .db2_ready     (db_ready[2]),
    .db2_data      (32'd0),
    .db3_valid     (1'b0),
    .db3_ready     (db_ready[3]),
    .db3_data      (32'd0),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_data      (32'd0),
    .req_valid     (req_valid),
    .req_ready     (1'b1),
    .req_data      (req_data),
    .ring_in_slot  (64'd0),
    .ring_out_slot (ring_out_slot),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (52'd0),
    .scan_out      (scan_out)
  );

  // RESET EDGES
  int core_edges = 0;
  int ring_edges = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int ready_cycle = -1;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end
  end

  // CONTROL OUTPUTS
  // Each output is sampled at the falling edge of its own clock, from the edge at which the
  // reset must hold the ports to the end of the run.
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"db0_ready", "db1_ready", "db2_ready", "db3_ready", "cpl_ready", "req_valid",
                             "ring_out_slot[63]"};
  int unknown [OUTPUTS] = '{default: 0};
  int samples [OUTPUTS] = '{default: 0};
  real first_unknown_ns [OUTPUTS] = '{default: -1.0};

  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= RESET_GRACE) begin
      for (int host = 0; host < 4; host++) begin
        sample(host, db_ready[host]);
      end
      sample(4, cpl_ready);
      sample(5, req_valid);
    end
    if (core_rst_n && ready_cycle < 0 && db_ready[0] === 1'b1) begin
      ready_cycle = core_edges;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_GRACE) begin
      sample(6, ring_out_slot[63]);
    end
  end

  // RUN
  int release_edge;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_edge = core_edges;
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    $display("XPROP reset core_cycles %0d ring_cycles %0d", core_reset_edges, ring_reset_edges);
    $display("XPROP ready_after %0d", ready_cycle < 0 ? -1 : ready_cycle - release_edge);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %s samples %0d unknown %0d first_unknown_ns %0.3f", names[index], samples[index],
               unknown[index], first_unknown_ns[index]);
    end
    $display("XPROP END");
    $finish;
  end

endmodule
