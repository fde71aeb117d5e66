if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
} else {
  source $::env(FLOW_DIR)/stages/load.tcl
}
load_stage 9_final {ss ff}
set ::clock_tree_built 1
read_spef $results/9_final.spef
if {[info procs read_repair_constraints] ne ""} {
  read_repair_constraints
} else {
  read_constraints
  set_propagated_clock [all_clocks]
}
report_stage 10_eco_before

# EDITS
# Fillers come out so that new and resized cells find room. An ECO file of the level, when there
# is one, holds the explicit edits (cell swaps, buffers on named pins); the routed repair then
# mends what setup and hold still miss and routes the nets that changed.
remove_fillers
if {[info exists ::env(ECO_FILE)] && $::env(ECO_FILE) ne ""} {
  source $::env(ECO_FILE)
}
detailed_placement
run_hook route_repair

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DESIGN RULES
file delete -force $reports/10_eco.drc.rpt
drt::check_drc -output_file $reports/10_eco.drc.rpt
set violations [regexp -all {violation type} [exec cat $reports/10_eco.drc.rpt]]
write_db $results/10_eco.odb
write_def $results/10_eco.def
if {$violations > 0} {
  error "the ECO leaves $violations router violations ($reports/10_eco.drc.rpt)"
}
write_verilog $results/10_eco.v
write_verilog -include_pwr_gnd $results/10_eco_power.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco.spef
read_spef $results/10_eco.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage 10_eco [concat [list drc_violations $violations] [integrity_figures]]
