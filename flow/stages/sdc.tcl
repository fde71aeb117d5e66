if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
} else {
  source $::env(FLOW_DIR)/stages/load.tcl
}
set mode $::env(SIGNOFF_MODE)

# The port budgets refer to the register nearest the mean clock arrival, so the constraints are
# read on the routed level with its extracted wires, and the written file names that register.
load_stage 9_final {ss ff}
read_spef $results/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $results/sdc
write_sdc -no_timestamp -digits 3 $results/sdc/${level}_$mode.sdc.tmp

# The timer names the driving cell's library, which is the slow corner's. The written file names
# the cell alone, so that it reads at every corner.
set stream [open $results/sdc/${level}_$mode.sdc.tmp]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set stream [open $results/sdc/${level}_$mode.sdc w]
puts -nonewline $stream $text
close $stream
file delete $results/sdc/${level}_$mode.sdc.tmp
