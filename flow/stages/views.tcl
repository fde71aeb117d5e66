source $::env(FLOW_DIR)/stages/load.tcl
set corner $::env(CORNER)

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
read_libraries [list $corner]
read_db $results/9_final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/9_final.spef
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
# The top routes only M7 over a partition, so every layer that the partition uses is
# blocked whole in its abstract.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef

  # The top weighs each partition's clock arrival by its register count when it works out the
  # mean arrival over the whole design, to which the port budgets refer in flat timing.
  set stream [open $results/views/$level.registers w]
  puts $stream [llength [all_registers -clock core_clk -edge_triggered -clock_pins]]
  close $stream
}
