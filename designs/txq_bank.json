{
 "top": "txq_bank",
 "files": [
  "rtl/common/txq_clock_gate.sv",
  "rtl/common/txq_sram_256x128.sv",
  "rtl/common/txq_sram_256x32.sv",
  "rtl/common/txq_sram_256x34.sv",
  "rtl/common/txq_sync.sv",
  "rtl/bank/txq_bank_pkg.sv",
  "rtl/bank/txq_bank.sv",
  "rtl/bank/txq_bank_activation.sv",
  "rtl/bank/txq_bank_cache.sv",
  "rtl/bank/txq_bank_completion.sv",
  "rtl/bank/txq_bank_dequeue.sv",
  "rtl/bank/txq_bank_doorbell.sv",
  "rtl/bank/txq_bank_fifo.sv",
  "rtl/bank/txq_bank_lookup.sv",
  "rtl/bank/txq_bank_miss_queue.sv",
  "rtl/bank/txq_bank_store.sv",
  "rtl/bank/txq_bank_victim.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "liffey_txq_tb",
  "files": [
   "rtl/common/txq_rf_64x64.sv",
   "rtl/sched/txq_sched.sv",
   "rtl/sched/txq_sched_act_buffer.sv",
   "rtl/sched/txq_sched_arbiter.sv",
   "rtl/sched/txq_sched_first.sv",
   "rtl/sched/txq_sched_pending.sv",
   "rtl/sched/txq_sched_host.sv",
   "rtl/sched/txq_sched_pool.sv",
   "rtl/sched/txq_sched_regs.sv",
   "rtl/sched/txq_sched_sweep.sv",
   "rtl/sched/txq_sched_word.sv",
   "rtl/top/liffey_txq.sv",
   "rtl/top/txq_cfg_master.sv",
   "rtl/top/txq_completion_router.sv",
   "rtl/top/txq_doorbell_crossbar.sv",
   "rtl/top/txq_event_counter.sv",
   "rtl/top/txq_ingress_fifo.sv",
   "rtl/top/txq_request_fifo.sv",
   "rtl/top/txq_request_merge.sv",
   "rtl/top/txq_reset_sync.sv",
   "rtl/top/txq_ring_node.sv",
   "rtl/top/txq_station.sv",
   "rtl/top/txq_top_registers.sv",
   "tb/liffey_txq_tb_pkg.sv",
   "tb/liffey_txq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=directed",
   "+test=dma_stall",
   "+test=rate_limit",
   "+test=single_slice",
   "+test=ring_config",
   "+test=errors",
   "+test=control_writes"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/txq_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/txq_bank.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}