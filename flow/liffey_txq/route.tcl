source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 7_grt {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The router only starts on a global route without hard overflow and with its reserve
# overrun on few edges.
set figures [exec cat $reports/7_grt.txt]
if {![regexp {\nhard_overflow (\d+)} $figures -> hard_overflow] || $hard_overflow > 0} {
  error "global route has hard overflow; detailed routing is not started"
}
if {![regexp {\noverflow_per_um2 ([\d.]+)} $figures -> density] || $density > $overflow_limit} {
  error "global route overruns the routing reserve on $density edges per um2, over $overflow_limit; detailed routing is not started"
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/8_route.router.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
read_spef $results/8_route.spef
read_repair_constraints
run_hook route_repair

# DESIGN RULES
# As in the partitions, the wiring is checked afresh once the router is done, since its own
# report tells only its last call.
file delete -force $reports/8_route.drc.rpt
drt::check_drc -output_file $reports/8_route.drc.rpt
set violations [regexp -all {violation type} [exec cat $reports/8_route.drc.rpt]]
puts "drc_violations $violations"

# The database and DEF are written before extraction, which drops the router's patches.
# Extraction refuses wires that short, so a route that did not close stops here.
write_db $results/8_route.odb
write_def $results/8_route.def
if {$violations > 0} {
  error "detailed route leaves $violations violations ($reports/8_route.drc.rpt); no parasitics are extracted"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
read_spef $results/8_route.spef
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -include_internal_latency > $reports/8_route.skew.txt
report_stage 8_route [list drc_violations $violations]
