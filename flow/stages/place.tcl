source $::env(FLOW_DIR)/stages/load.tcl
load_stage 4_scan {ss}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ROWS UNDER THE MACROS
# The M5 straps stop at a macro's halo. Under a macro that stands against the core's west or
# east edge, the VDD rail shared by the two rows just under its south edge is therefore strapped
# at one end only, beyond the macro's inner side, and cells there draw over the whole stub.
# Where the settings ask for it, those rows are kept free of cells under such macros, and the
# taps and end caps that stood there go.
if {[info exists rows_free_under_macros]} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $unit)}]
    if {[$box xMin] - $halo > [$core xMin] && [$box xMax] + $halo < [$core xMax]} {
      continue
    }
    set edge [expr {[$box yMin] - round($macro_halo * $unit)}]
    set bottom [expr {$edge - $rows_free_under_macros * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set west [expr {max([$box xMin] - round($macro_halo * $unit), [$core xMin])}]
    set east [expr {min([$box xMax] + round($macro_halo * $unit), [$core xMax])}]
    lappend free [odb::dbBlockage_create $block $west $bottom $east $edge]
  }
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach blockage $free {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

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
