source $::env(FLOW_DIR)/stages/load.tcl
read_libraries {ss}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# OUTLINE
# Flops count at the size of their scan twin, since the scan stage swaps them all.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx$drive$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
if {$core_width < $min_core_width} {
  puts "WARNING: the cell area asks for a core $core_width um wide, below the $min_core_width um that the macros need"
  set core_width [expr {ceil($min_core_width / $site_width) * $site_width}]
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_urx $die_ury]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
source $::env(FLOW_DIR)/$level/macros.tcl

# KEEP-OUTS AND TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/1_floorplan.odb
set stream [open $reports/1_floorplan.txt w]
puts $stream [format "cell_area_scan_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $cell_area $macro_area $core_width $core_height $die_urx $die_ury]
close $stream
