name,figure,value
liffey_txq,bench_cycles,94875
liffey_txq,bench_decisions_per_kcycle,996.6
liffey_txq,bench_descriptors_per_kcycle,7972.5
liffey_txq,bench_doorbells_per_kcycle,1000
liffey_txq,bench_power_from_ns,53655.1
liffey_txq,bench_power_to_ns,59472.7
liffey_txq,bench_single_slice_16_queues_decisions_per_kcycle,666.7
liffey_txq,bench_single_slice_decisions_per_kcycle,784.7
liffey_txq,bench_single_slice_descriptors_per_kcycle,6277.3
liffey_txq,bench_single_slice_retries,1094
liffey_txq,cell_area_um2,3911
liffey_txq,core_area_um2,145107
liffey_txq,die_area_um2,146804
liffey_txq,excepted_endpoints,420
liffey_txq,exceptions,10
liffey_txq,hold_slack_ns,0.014895
liffey_txq,max_delays_ns,15.909
liffey_txq,period_ns,0.909
liffey_txq,power_mw,279.462
liffey_txq,setup_slack_ns,0.08937
liffey_txq,synth_cells,12003
liffey_txq,timed_endpoints,26734
liffey_txq,wire_length_um,255261
txq_bank,bench_cycles,94875
txq_bank,bench_decisions_per_kcycle,996.6
txq_bank,bench_descriptors_per_kcycle,7972.5
txq_bank,bench_doorbells_per_kcycle,1000
txq_bank,bench_power_from_ns,53655.1
txq_bank,bench_power_to_ns,59472.7
txq_bank,bench_single_slice_16_queues_decisions_per_kcycle,666.7
txq_bank,bench_single_slice_decisions_per_kcycle,784.7
txq_bank,bench_single_slice_descriptors_per_kcycle,6277.3
txq_bank,bench_single_slice_retries,1094
txq_bank,cell_area_um2,10564.7
txq_bank,core_area_um2,22567.7
txq_bank,die_area_um2,23280.4
txq_bank,excepted_endpoints,0
txq_bank,exceptions,2
txq_bank,hold_slack_ns,0.00848
txq_bank,period_ns,0.909
txq_bank,power_mw,62.5024
txq_bank,setup_slack_ns,0.013163
txq_bank,synth_cells,60805
txq_bank,timed_endpoints,39766
txq_bank,wire_length_um,767976
txq_sched,bench_cycles,94875
txq_sched,bench_decisions_per_kcycle,996.6
txq_sched,bench_descriptors_per_kcycle,7972.5
txq_sched,bench_doorbells_per_kcycle,1000
txq_sched,bench_power_from_ns,53655.1
txq_sched,bench_power_to_ns,59472.7
txq_sched,bench_single_slice_16_queues_decisions_per_kcycle,666.7
txq_sched,bench_single_slice_decisions_per_kcycle,784.7
txq_sched,bench_single_slice_descriptors_per_kcycle,6277.3
txq_sched,bench_single_slice_retries,1094
txq_sched,cell_area_um2,3578.97
txq_sched,core_area_um2,5695.3
txq_sched,die_area_um2,5887.99
txq_sched,excepted_endpoints,0
txq_sched,exceptions,2
txq_sched,hold_slack_ns,0.010434
txq_sched,period_ns,0.909
txq_sched,power_mw,20.7867
txq_sched,setup_slack_ns,0.013714
txq_sched,synth_cells,22621
txq_sched,timed_endpoints,13910
txq_sched,wire_length_um,177808
