// Original and mutated copies of the scheduler, driven by the same inputs.
module sched_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic [3:0]  oc_valid,
  input  logic [39:0] oc_queue,
  input  logic [11:0] oc_code,
  input  logic [3:0]  oc_released,
  input  logic [3:0]  act_valid,
  input  logic [39:0] act_queue,
  input  logic        credit_return,
  input  logic        profile_hold,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata
);

  // COPIES
  logic [3:0]  original_scan_out;
  logic [3:0]  original_dq_valid;
  logic [39:0] original_dq_queue;
  logic [3:0]  original_dq_tick;
  logic [3:0]  original_act_credit;
  logic        original_cfg_rvalid;
  logic [31:0] original_cfg_rdata;
  logic [3:0]  mutated_scan_out;
  logic [3:0]  mutated_dq_valid;
  logic [39:0] mutated_dq_queue;
  logic [3:0]  mutated_dq_tick;
  logic [3:0]  mutated_act_credit;
  logic        mutated_cfg_rvalid;
  logic [31:0] mutated_cfg_rdata;

  txq_sched original_sched (
    .*,
    .scan_out   (original_scan_out),
    .dq_valid   (original_dq_valid),
    .dq_queue   (original_dq_queue),
    .dq_tick    (original_dq_tick),
    .act_credit (original_act_credit),
    .cfg_rvalid (original_cfg_rvalid),
    .cfg_rdata  (original_cfg_rdata)
  );

  txq_sched_mutated mutated_sched (
    .*,
    .scan_out   (mutated_scan_out),
    .dq_valid   (mutated_dq_valid),
    .dq_queue   (mutated_dq_queue),
    .dq_tick    (mutated_dq_tick),
    .act_credit (mutated_act_credit),
    .cfg_rvalid (mutated_cfg_rvalid),
    .cfg_rdata  (mutated_cfg_rdata)
  );

  // START
  // The registers start equal, with the free values shared by the register sharing, and the first
  // cycle drives the reset.
  logic first;
  logic after_reset;      // the scheduler's own reset was high in the cycle before

  initial first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    after_reset <= original_sched.reset;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (!original_sched.u_pool.valid[6]);
      assume (!mutated_sched.u_pool.valid[6]);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (mutated_scan_out == original_scan_out);
    assert (mutated_dq_valid == original_dq_valid);
    assert (mutated_dq_queue == original_dq_queue);
    assert (mutated_dq_tick == original_dq_tick);
    assert (mutated_act_credit == original_act_credit);
    assert (mutated_cfg_rvalid == original_cfg_rvalid);
    assert (mutated_cfg_rdata == original_cfg_rdata);
  end

  // HELPER INVARIANTS
  // Entry 6 differs only after a reset, where the mutated copy holds it valid with nothing pending
  // and unchanged. In the first cycle after the reset nothing reaches the pool, so it leaves.
  always_comb begin
    if (!first && !after_reset) begin
      assert (mutated_sched.u_pool.valid[6] == original_sched.u_pool.valid[6]);
    end
    if (!first && after_reset) begin
      assert (!original_sched.u_pool.valid[6]);
      assert (mutated_sched.u_pool.valid[6]);
      assert (original_sched.u_pool.pending[6] == 5'd0);
      assert (!original_sched.u_pool.changed[6]);
    end
    if (!first && after_reset && !original_sched.reset) begin
      assert (!original_sched.u_pool.outcome_valid);
      assert (!original_sched.u_pool.activation_valid);
      assert (!original_sched.u_pool.sweep_valid);
      assert (!original_sched.u_pool.lookup_enable);
    end
  end

  // GATED REGISTERS HOLD WITHOUT THEIR ENABLE
  // A word's flops take valid, data, pending and changed from these values unless loaded or reset,
  // which the enable covers.
  for (genvar e = 0; e < 20; e++) begin : g_pool_hold
    always_comb begin
      if (!original_sched.u_pool.g_entry[e].u_word.enable) begin
        assert (!original_sched.u_pool.g_entry[e].u_word.drop);
        assert (original_sched.u_pool.g_entry[e].u_word.next_data == original_sched.u_pool.g_entry[e].u_word.data);
        assert (original_sched.u_pool.g_entry[e].u_word.next_pending == original_sched.u_pool.g_entry[e].u_word.pending);
        assert (original_sched.u_pool.g_entry[e].u_word.next_changed == original_sched.u_pool.g_entry[e].u_word.changed);
      end
      if (!mutated_sched.u_pool.g_entry[e].u_word.enable) begin
        assert (!mutated_sched.u_pool.g_entry[e].u_word.drop);
        assert (mutated_sched.u_pool.g_entry[e].u_word.next_data == mutated_sched.u_pool.g_entry[e].u_word.data);
        assert (mutated_sched.u_pool.g_entry[e].u_word.next_pending == mutated_sched.u_pool.g_entry[e].u_word.pending);
        assert (mutated_sched.u_pool.g_entry[e].u_word.next_changed == mutated_sched.u_pool.g_entry[e].u_word.changed);
      end
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_slot_hold
    always_comb begin
      if (!original_sched.g_host[h].u_host.u_slot.enable) begin
        assert (!original_sched.g_host[h].u_host.u_slot.drop);
        assert (original_sched.g_host[h].u_host.u_slot.next_data == original_sched.g_host[h].u_host.u_slot.data);
        assert (original_sched.g_host[h].u_host.u_slot.next_pending == original_sched.g_host[h].u_host.u_slot.pending);
        assert (original_sched.g_host[h].u_host.u_slot.next_changed == original_sched.g_host[h].u_host.u_slot.changed);
      end
      if (!mutated_sched.g_host[h].u_host.u_slot.enable) begin
        assert (!mutated_sched.g_host[h].u_host.u_slot.drop);
        assert (mutated_sched.g_host[h].u_host.u_slot.next_data == mutated_sched.g_host[h].u_host.u_slot.data);
        assert (mutated_sched.g_host[h].u_host.u_slot.next_pending == mutated_sched.g_host[h].u_host.u_slot.pending);
        assert (mutated_sched.g_host[h].u_host.u_slot.next_changed == mutated_sched.g_host[h].u_host.u_slot.changed);
      end
    end
  end

endmodule
