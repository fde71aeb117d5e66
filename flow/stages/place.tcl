source $::env(FLOW_DIR)/stages/load.tcl
load_stage 4_scan {ss}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
# Every port gets a buffer of its own, between the pin and the first register or gate.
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
