source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 6_cts {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global route with its congestion markers, counted afresh: the report would otherwise
# carry the markers of an earlier route.
proc route_and_count {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $report
  global_route -congestion_report_file $report -allow_congestion -congestion_iterations 100
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all {violation type} [exec cat $report]]
}

# GLOBAL ROUTE
# Over the partitions only M7 is free, so every horizontal run stays in the strip and the
# channels, and M8 and M9 are left to the grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
route_and_count $reports/7_grt.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_repair_constraints
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# OVERFLOW
# As in the partitions: overflow against the reserve on the saved route, hard overflow from a
# second route of the same placement with no reserve, which is not kept.
set overflow [route_and_count $reports/7_grt.congestion.rpt]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set overflow_density [format "%.3f" [expr {$overflow / $core_area}]]
estimate_parasitics -global_routing
report_clock_skew -include_internal_latency > $reports/7_grt.skew.txt
report_stage 7_grt [list overflow $overflow overflow_per_um2 $overflow_density]
write_db $results/7_grt.odb

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
set hard_overflow [route_and_count $reports/7_grt.hard_overflow.rpt]
set stream [open $reports/7_grt.txt a]
puts $stream "hard_overflow $hard_overflow"
close $stream
puts "hard_overflow $hard_overflow"
