source $::env(FLOW_DIR)/stages/load.tcl

# PARTITION VIEWS
# The partitions are hardened blocks: their abstract LEF goes in with the cells, and each corner
# takes that corner's timing view.
rename read_libraries read_cell_libraries

proc partition_view {master suffix} {
  set file $::env(VIEWS_$master)/$master$suffix
  if {![file exists $file]} {
    error "partition view $file is missing"
  }
  return $file
}

proc read_libraries {corners} {
  global partition_masters
  read_cell_libraries $corners
  foreach master $partition_masters {
    read_lef [partition_view $master .lef]
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? "-corner $corner" : ""}]
    foreach master $partition_masters {
      read_liberty {*}$option [partition_view $master _$corner.lib]
    }
  }
}

# Partition instances, found by their master.
proc partition_insts {} {
  global partition_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK ARRIVALS
# Rising core-clock arrival at a pin in one corner, early and late, in ps.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# Rising clock tree path of a partition's view, interpolated at the slew on its clock pin.
proc internal_latency {master corner kind slew} {
  set text [exec cat [partition_view $master _$corner.lib]]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
  if {![regexp $pattern $text -> template values]} {
    error "no ${kind}_clock_tree_path in the $corner view of $master"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in the $corner view of $master"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# FLAT HOLD REFERENCE
# The port budgets refer to the mean clock arrival at the registers. Here the partitions are
# hardened blocks, so the mean is over the top's own registers, but in flat timing it is over
# the registers of every level, most of them in the banks. Where the whole design's mean comes
# earlier than the top's own, a path from an input port has that much less hold in flat timing
# (and a path to an output port has more), and the reverse where it comes later. Once the tree
# is built, the ports' early arrivals are moved by the worse difference over the corners, so that
# hold repair serves both readings. The stage reports after the tree include this move.
# In flat timing the outputs' hold refers to a single register, in a bank, whose late arrival and
# common clock path with the port registers differ from the estimated mean; in run 044's first
# layout that left the req_data outputs 10 ps short of the repair's margin at the fast corner, so
# the outputs' move carries a margin of its own.
proc clock_means {} {
  global clock_port
  set partition_names [lmap inst [partition_insts] {$inst getName}]
  set top_pins {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
      lappend top_pins $pin
    }
  }
  set means {}
  foreach corner {ss ff} {
    set top_sum 0.0
    foreach pin $top_pins {
      lassign [rise_arrival $pin $corner] early late
      set top_sum [expr {$top_sum + ($early + $late) / 2.0}]
    }
    set sum $top_sum
    set count [llength $top_pins]
    foreach inst [partition_insts] {
      set master [[$inst getMaster] getName]
      set stream [open [partition_view $master .registers]]
      set registers [string trim [read $stream]]
      close $stream
      set pin [get_pins [$inst getName]/$clock_port]
      lassign [rise_arrival $pin $corner] early late
      set slew [get_property $pin slew_max_rise]
      set tree [expr {([internal_latency $master $corner min $slew] + [internal_latency $master $corner max $slew]) / 2.0}]
      set sum [expr {$sum + $registers * (($early + $late) / 2.0 + $tree)}]
      incr count $registers
    }
    dict set means $corner [list [expr {$top_sum / [llength $top_pins]}] [expr {$sum / $count}]]
  }
  return $means
}

proc apply_flat_hold_reference {} {
  global reports flat_hold_inputs flat_hold_outputs flat_hold_output_margin
  set input_shift 0.0
  set output_shift 0.0
  set stream [open $reports/flat_reference.txt w]
  dict for {corner pair} [clock_means] {
    lassign $pair top whole
    puts $stream [format "%s top_mean_ps %.1f design_mean_ps %.1f" $corner $top $whole]
    set input_shift [expr {max($input_shift, $top - $whole)}]
    set output_shift [expr {max($output_shift, $whole - $top)}]
  }
  set output_shift [expr {$output_shift + $flat_hold_output_margin}]
  puts $stream [format "input_min_shift_ps %.1f" $input_shift]
  puts $stream [format "output_min_shift_ps %.1f" $output_shift]
  close $stream
  puts [exec cat $reports/flat_reference.txt]
  set reference [at_mean_arrival core_clk]
  if {$input_shift > 0} {
    set_input_delay {*}$reference -min [expr {-$input_shift}] [get_ports $flat_hold_inputs]
  }
  if {$output_shift > 0} {
    set_output_delay {*}$reference -min [expr {-$output_shift}] [get_ports $flat_hold_outputs]
  }
}

# Repairs after the tree read the constraints again once the wires are estimated or extracted,
# since the port budgets refer to the register nearest the mean arrival, which the constraints
# pick as they are read.
proc read_repair_constraints {} {
  read_constraints
  set_propagated_clock [all_clocks]
  apply_flat_hold_reference
}
