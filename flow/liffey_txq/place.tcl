source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 4_scan {ss}
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL PLACEMENT
# Stations stay at their partition pins through global placement, and are freed for legalization.
global_placement -timing_driven -routability_driven -density $place_density
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR
# Every port gets a buffer of its own, between the pin and the pin register or first gate.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_place

write_db $results/5_place.odb
write_def $results/5_place.def
