set platform $::env(PLATFORM_DIR)
set output $::env(FLAT_OUTPUT)
set corner_libs(ss) SS
set corner_libs(ff) FF

proc read_cell_lefs {masters} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $masters {
    read_lef $platform/lef/$master.lef
  }
}

# LEVEL EXPORT
# One level's netlist and parasitics from the last stage it reached: extracted once routed,
# else estimated from the global routes or from the placement.
if {$::env(FLAT_STEP) eq "export"} {
  set level $::env(LEVEL)
  set stage $::env(FLAT_STAGE)
  set results $::env(RESULTS_DIR)
  if {[file exists $::env(FLOW_DIR)/$level/load.tcl]} {
    source $::env(FLOW_DIR)/$level/load.tcl
  } else {
    source $::env(FLOW_DIR)/stages/load.tcl
  }
  switch -glob -- $stage {
    8_* - 9_* {
      # A routed level is extracted from its DEF in OpenROAD, with the platform's rules and via
      # resistances, as the sign-off extracts it. The router's own extraction gave 7.9% more wire
      # capacitance on the bank and 12 ps less slack inside it than the bank's own sign-off.
      read_libraries {ss}
      read_def $results/$stage.def
      foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $output/$level.spef
      set parasitics extracted
    }
    7_* {
      load_stage $stage {ss}
      estimate_parasitics -global_routing -spef_file $output/$level.spef
      set parasitics "estimated from global routes"
    }
    default {
      load_stage $stage {ss}
      estimate_parasitics -placement -spef_file $output/$level.spef
      set parasitics "estimated from placement"
    }
  }
  write_verilog $output/$level.v
  set stream [open $output/$level.stage w]
  puts $stream "stage $stage"
  puts $stream "parasitics $parasitics"
  puts $stream "clock_tree [expr {[string index $stage 0] >= 6 ? "built" : "none"}]"
  close $stream
  exit
}

# FLAT DESIGN
# Each partition's netlist defines its module, so the top links through the partitions' own
# cells; their timing views are not read.
set corner $::env(CORNER)
set_thread_count $::env(PNR_THREADS)
set macros $::env(FLAT_MACROS)
read_cell_lefs $macros
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$corner_libs($corner)_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macros {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# Read ahead of the constraints, since the port budgets refer to the register nearest the mean
# clock arrival, which the constraints pick when they are read.
foreach {path file} $::env(FLAT_SPEFS) {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# CONSTRAINTS
# The fakerams have a typical view only; the partitions' own constraints derate them 10%, and
# the top's constraints, which time the whole design here, do not.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
set typical_only [get_lib_cells -quiet [lmap master $macros {string cat */ $master}]]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# REPORTS
proc ps {value} {
  return [format "%.1f" [sta::time_sta_ui $value]]
}

set stream [open $output/summary.txt w]
puts $stream "corner $corner"
puts $stream "mode $::env(SIGNOFF_MODE)"
puts $stream "clocks $::env(FLAT_CLOCKS)"
puts $stream "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $stream "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $stream "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts $stream "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"

# Worst slack at the endpoints of each level instance, and the count of failing ones.
set levels [concat liffey_txq $::env(FLAT_INSTANCES)]
foreach check {max min} {
  foreach level $levels {
    set worst($level) {}
    set failing($level) 0
  }
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $levels} {
      set level liffey_txq
    }
    if {$worst($level) eq {} || $slack < $worst($level)} {
      set worst($level) $slack
    }
    if {$slack < 0} {
      incr failing($level)
    }
  }
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  foreach level $levels {
    set value [expr {$worst($level) eq {} ? "none" : [format "%.1f" $worst($level)]}]
    puts $stream "${name}_register_wns_ps $level $value failing $failing($level)"
  }
}
close $stream

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $output/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $output/hold.txt
report_checks -path_delay max -group_path_count 200 -format end > $output/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -format end > $output/hold_endpoints.txt
# PARTITION BOUNDARIES
# Worst setup and hold path through each partition's inputs and through its outputs, scan ports
# aside: these are the paths that the partitions' budgets split between the levels.
set stream [open $output/summary.txt a]
file delete -force $output/boundary.txt
foreach instance $::env(FLAT_INSTANCES) {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -quiet $instance/*] {
      if {[get_property $pin direction] eq $direction && ![regexp {/(scan_|test_mode|core_clk$)} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "no $direction pins found on $instance"
    }
    foreach check {max min} {
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
      set slack none
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} {
          set slack [format "%.1f" $value]
        }
      }
      puts $stream "boundary_${name}_ps $instance $direction $slack"
      report_checks -through $pins -path_delay $check -format full_clock_expanded -digits 1 >> $output/boundary.txt
    }
  }
}
close $stream

# PARTITION PORTS
# The worst setup and hold path through every partition pin, with the pin's arrival, which is that
# of its net's driver, and the leaf pins that the pin's net reaches on each side. The budget check
# splits each path at the pin into the partition's segment and the top's.
proc leaf_pins {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

set stream [open $output/ports.tsv w]
puts $stream "# mode $::env(SIGNOFF_MODE) corner $corner"
puts $stream [format "# period_ps %.3f" [get_property [get_clocks core_clk] period]]
puts $stream [join {instance pin direction partition_pins top_pins driver check slack_ps pin_arrival_ps end_arrival_ps \
  end_required_ps startpoint endpoint} \t]
foreach instance $::env(FLAT_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set outer [get_nets -quiet -of_objects $pin]
    set inside 0
    set outside 0
    set driver none
    foreach leaf [leaf_pins [expr {[llength $outer] ? $outer : [[$pin term] net]}]] {
      if {[string match $instance/* [get_full_name $leaf]]} {
        incr inside
      } else {
        incr outside
      }
      if {[$leaf is_driver]} {
        set driver [get_property [$leaf instance] ref_name]
      }
    }
    set connection [list $instance $name $direction $inside $outside $driver]
    foreach check {max min} {
      set ends [find_timing_paths -through $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $stream [join [concat $connection $check none] \t]
        continue
      }
      set end [lindex $ends 0]
      set points [$end points]
      set pin_arrival none
      set outer_name [expr {[llength $outer] ? [get_full_name $outer] : ""}]
      for {set index 0} {$index < [llength $points]} {incr index} {
        set net [get_nets -quiet -of_objects [[lindex $points $index] pin]]
        if {[llength $net] && [get_full_name $net] eq $outer_name} {
          set at [expr {$direction eq "input" ? $index : $index - 1}]
          set pin_arrival [format "%.3f" [sta::time_sta_ui [[lindex $points $at] arrival]]]
          break
        }
      }
      puts $stream [join [concat $connection $check [format "%.3f" [get_property $end slack]] $pin_arrival \
        [format "%.3f" [sta::time_sta_ui [$end data_arrival_time]]] [format "%.3f" [sta::time_sta_ui [$end data_required_time]]] \
        [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]] \t]
    }
  }
}
puts $stream "# end"
close $stream

# CONSTRAINT AND ANNOTATION CHECKS
# Each report starts with its mode and corner and closes with an end line, which the judging
# script requires, so that a report cut short or written for another mode or corner is refused.
proc write_report {file command} {
  global corner
  set stream [open $file w]
  puts $stream "# mode $::env(SIGNOFF_MODE) corner $corner"
  close $stream
  {*}$command >> $file
  set stream [open $file a]
  puts $stream "# end"
  close $stream
}

write_report $output/check_setup.txt {check_setup -verbose}
write_report $output/parasitics.txt {report_parasitic_annotation -report_unannotated}

# LOADS OF THE UNANNOTATED DRIVERS
# A driver pin with no net, or whose net has no load, has no wire, so the extraction writes no net
# for it (unread macro outputs, unused adder outputs). Each unannotated driver is written with its
# net's load count, so that the judging script can tell these from a loaded net without parasitics.
proc load_count {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return "not_found"
  }
  if {[get_nets -quiet -of_objects $object] eq ""} {
    return "no_net"
  }
  set file [file join $::output net.txt]
  report_net $name > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp -line {^ *Number of loads: (\d+)$} $text -> loads]} {
    return "unread_report"
  }
  return "loads $loads"
}

set stream [open $output/parasitics.txt]
set drivers [regexp -all -inline -line {^ \S+$} [read $stream]]
close $stream
set stream [open $output/unannotated_loads.txt w]
puts $stream "# mode $::env(SIGNOFF_MODE) corner $corner"
foreach driver $drivers {
  set name [string trim $driver]
  puts $stream "$name [load_count $name]"
}
puts $stream "# end"
close $stream

# CLOCK ARRIVALS
# The core clock's rising arrival at every register clock pin, early and late, for the skew
# across partitions.
set stream [open $output/clock_arrival.tsv w]
puts $stream "# clocks $::env(FLAT_CLOCKS) corner $corner"
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  set name [get_full_name $pin]
  puts $stream [format "%s\t%s\t%s" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $stream
puts [exec cat $output/summary.txt]
