name,figure,value
liffey_txq,bench_core_reset_assert_cycles,4
liffey_txq,bench_core_reset_release_ready_cycles,278
liffey_txq,bench_cycles,94297
liffey_txq,bench_decisions_per_kcycle,998.8
liffey_txq,bench_descriptors_per_kcycle,7990
liffey_txq,bench_doorbells_per_kcycle,1000
liffey_txq,bench_power_from_ns,53655.1
liffey_txq,bench_power_to_ns,59472.7
liffey_txq,bench_ring_reset_assert_cycles,4
liffey_txq,bench_single_slice_16_queues_decisions_per_kcycle,666.7
liffey_txq,bench_single_slice_decisions_per_kcycle,830
liffey_txq,bench_single_slice_descriptors_per_kcycle,6640
liffey_txq,bench_single_slice_retries,1015
liffey_txq,cell_area_um2,3922.66
liffey_txq,core_area_um2,145107
liffey_txq,die_area_um2,146804
liffey_txq,excepted_endpoints,388
liffey_txq,exceptions,10
liffey_txq,hold_slack_ns,0.014706
liffey_txq,max_delays_ns,15.909
liffey_txq,period_ns,0.909
liffey_txq,power_mw,279.056
liffey_txq,setup_slack_ns,0.082087
liffey_txq,synth_cells,12029
liffey_txq,timed_endpoints,26736
liffey_txq,wire_length_um,259092
txq_bank,bench_core_reset_assert_cycles,4
txq_bank,bench_core_reset_release_ready_cycles,278
txq_bank,bench_cycles,94297
txq_bank,bench_decisions_per_kcycle,998.8
txq_bank,bench_descriptors_per_kcycle,7990
txq_bank,bench_doorbells_per_kcycle,1000
txq_bank,bench_power_from_ns,53655.1
txq_bank,bench_power_to_ns,59472.7
txq_bank,bench_ring_reset_assert_cycles,4
txq_bank,bench_single_slice_16_queues_decisions_per_kcycle,666.7
txq_bank,bench_single_slice_decisions_per_kcycle,830
txq_bank,bench_single_slice_descriptors_per_kcycle,6640
txq_bank,bench_single_slice_retries,1015
txq_bank,cell_area_um2,11072.9
txq_bank,core_area_um2,23459.9
txq_bank,die_area_um2,24181.1
txq_bank,excepted_endpoints,0
txq_bank,exceptions,2
txq_bank,hold_slack_ns,0.008195
txq_bank,period_ns,0.909
txq_bank,power_mw,62.384
txq_bank,setup_slack_ns,0.016404
txq_bank,synth_cells,64753
txq_bank,timed_endpoints,40990
txq_bank,wire_length_um,845529
txq_sched,bench_core_reset_assert_cycles,4
txq_sched,bench_core_reset_release_ready_cycles,278
txq_sched,bench_cycles,94297
txq_sched,bench_decisions_per_kcycle,998.8
txq_sched,bench_descriptors_per_kcycle,7990
txq_sched,bench_doorbells_per_kcycle,1000
txq_sched,bench_power_from_ns,53655.1
txq_sched,bench_power_to_ns,59472.7
txq_sched,bench_ring_reset_assert_cycles,4
txq_sched,bench_single_slice_16_queues_decisions_per_kcycle,666.7
txq_sched,bench_single_slice_decisions_per_kcycle,830
txq_sched,bench_single_slice_descriptors_per_kcycle,6640
txq_sched,bench_single_slice_retries,1015
txq_sched,cell_area_um2,3584.06
txq_sched,core_area_um2,5695.3
txq_sched,die_area_um2,5887.99
txq_sched,excepted_endpoints,0
txq_sched,exceptions,2
txq_sched,hold_slack_ns,0.012104
txq_sched,period_ns,0.909
txq_sched,power_mw,20.7197
txq_sched,setup_slack_ns,0.01299
txq_sched,synth_cells,22621
txq_sched,timed_endpoints,13910
txq_sched,wire_length_um,173045
