# CLOCK BALANCE
# Core-clock arrival at the top's registers, and at each partition's registers as its clock pin's
# arrival plus the partition's own tree from its timing view, at the slow corner, in ps. The
# top's registers take their latest arrival over the corners, which is the slow corner's. The
# window from the earliest to the latest register includes the derates, so it is wider than the
# skew that the flat run measures.

set stream [open $reports/6_cts.balance.txt w]
puts $stream [format "%-10s %9s %9s %9s %9s %19s" level pin_early pin_late tree_min tree_max registers]
set partition_names [lmap inst [partition_insts] {$inst getName}]
set top_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_arrivals [lsort -real $top_arrivals]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
puts $stream [format "%-10s %9s %9s %9s %9s %8.1f to %8.1f  late, mean %.1f" liffey_txq - - - - \
  [lindex $top_arrivals 0] [lindex $top_arrivals end] $top_mean]
set first [lindex $top_arrivals 0]
set last [lindex $top_arrivals end]
foreach inst [partition_insts] {
  set master [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/$clock_port]
  lassign [rise_arrival $pin ss] early late
  set slew [get_property $pin slew_max_rise]
  set tree_min [internal_latency $master ss min $slew]
  set tree_max [internal_latency $master ss max $slew]
  puts $stream [format "%-10s %9.1f %9.1f %9.1f %9.1f %8.1f to %8.1f" [$inst getName] $early $late $tree_min $tree_max \
    [expr {$early + $tree_min}] [expr {$late + $tree_max}]]
  set first [expr {min($first, $early + $tree_min)}]
  set last [expr {max($last, $late + $tree_max)}]
}
puts $stream [format "register_window_ps %.1f" [expr {$last - $first}]]
puts $stream "bank_pin_delay_buffers $delay_buffers"
puts $stream "top_register_delay_buffers $top_delay_buffers"
puts $stream "scheduler_pin_delay_buffers $scheduler_delay_buffers"
close $stream
puts [exec cat $reports/6_cts.balance.txt]
