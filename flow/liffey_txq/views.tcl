source $::env(FLOW_DIR)/liffey_txq/load.tcl
set corner $::env(CORNER)

# One corner a session, with the partitions' views of that corner.
read_libraries [list $corner]
read_db $results/9_final.odb
set_wire_values
read_spef $results/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $results/views
write_timing_model -library_name liffey_txq_$corner $results/views/liffey_txq_$corner.lib

# The top routes M1 to M7 and carries power on M8 and M9, so its abstract blocks every layer it uses.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/views/liffey_txq.lef
}
