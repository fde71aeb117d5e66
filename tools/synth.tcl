set top $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# CLOCK GATES
# Gates that are always enabled are kept as well. Every gate is the wrapper's u_icg.
set gates [get_cells -quiet -hier *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $output/stages

# REPORTS
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 -format end > $output/endpoints.txt
report_checks -path_count 5 > $output/paths.txt

# THRESHOLD MIX
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total [llength [get_cells *]]
set threshold_report [open $output/thresholds.txt w]
puts $threshold_report [format "cells  %8d planned %d" $total $env(SYNTH_ESTIMATE)]
dict for {flavour count} $counts {
  puts $threshold_report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $threshold_report

write_netlist $output/synth.v
