source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 5_place {ss}
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# TOP POWER
# Default switching activity; the top's own cells set the power per cell for the partitions.
with_output_to_variable power_text {report_power -format json}
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([0-9.eE+-]+)} $power_text -> top_power]} {
  error "no total in the power report"
}
set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr top_cells
  }
}
set watts_per_cell [expr {$top_power / $top_cells}]

# STATIC DROP
# M8 and M9 have no resistance in the platform; they get the extraction rules' figure. Each rail's
# drop counts against the core supply, read from the VDD run.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

proc static_drop {stream case} {
  global results reports supply
  set worst 0.0
  foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $reports/ir_${case}_$net.csv}
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $text -> drop]} {
      error "no drop in the report of $net"
    }
    if {$net eq "VDD" && ![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)} $text -> supply]} {
      error "no supply in the report of VDD"
    }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts $stream [format "ir_drop %s %s %.2f mV %.2f %%" $case $net [expr {$drop * 1e3}] $percent]
  }
  return $worst
}

# The top's own cells first, then with each partition's estimated power added. The tool puts a
# partition's whole current on one point at its centre, not on its supply pins, so the second
# figure overstates the drop over the partitions.
set stream [open $reports/ir.txt w]
puts $stream [format "top_power_mw %.2f cells %d" [expr {$top_power * 1e3}] $top_cells]
foreach inst [partition_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
set top_worst [static_drop $stream top_cells]
set total $top_power
foreach inst [partition_insts] {
  set master [[$inst getMaster] getName]
  set power [expr {[dict get $sram_power_mw $master] * 1e-3 + $watts_per_cell * [dict get $planned_cells $master]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  puts $stream [format "partition_power_mw %s %.2f" [$inst getName] [expr {$power * 1e3}]]
  set total [expr {$total + $power}]
}
puts $stream [format "total_power_mw %.2f" [expr {$total * 1e3}]]
set point_worst [static_drop $stream partition_points]
puts $stream [format "ir_drop_worst_pct top_cells %.2f budget %.1f %s" $top_worst $ir_budget_pct \
  [expr {$top_worst <= $ir_budget_pct ? "within" : "OVER"}]]
puts $stream [format "ir_drop_worst_pct partition_points %.2f budget %.1f %s" $point_worst $ir_budget_pct \
  [expr {$point_worst <= $ir_budget_pct ? "within" : "OVER"}]]
close $stream
puts [exec cat $reports/ir.txt]
