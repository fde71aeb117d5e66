source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 8_route {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Fillers only: decaps added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_power.v

# PARASITICS
# The top's own wires only: each partition keeps its extraction, and the flat run joins them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_final.spef
read_spef $results/9_final.spef
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -include_internal_latency > $reports/9_final.skew.txt
report_stage 9_final [integrity_figures]
