source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 5_place {ss ff}
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CLOCK TREE
# Each partition's timing view gives the delay of its own tree from its clock pin to its
# registers (min and max clock tree path), and the tree builder counts it: a partition's pin is
# reached that much earlier than the top's registers, so that the registers of all levels are
# clocked together.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
global_connect
detailed_placement

# REGISTER ARRIVAL
# A partition's registers are clocked at its pin's late arrival at the slow corner plus the middle
# of its own tree, which its timing view gives for the pin's slew.
proc registers_at {name} {
  global block clock_port
  set pin [get_pins $name/$clock_port]
  set master [[[$block findInst $name] getMaster] getName]
  set slew [get_property $pin slew_max_rise]
  set tree [expr {([internal_latency $master ss min $slew] + [internal_latency $master ss max $slew]) / 2.0}]
  return [expr {[lindex [rise_arrival $pin ss] 1] + $tree}]
}

# BANK CLOCK PINS
# The tree leaves the banks' clock pins up to 60 ps apart. Each pin gets a buffer of its own, and
# the sizes of these four buffers are chosen together for the least spread of the banks' register
# arrivals, which counts the slew that a buffer gives its pin as well as its delay. Where sizing
# alone leaves a bank early by more than a delay buffer's delay, it gets one in front and the
# sizes are chosen again.
proc bank_pin_late {name} {
  global clock_port
  return [lindex [rise_arrival [get_pins $name/$clock_port] ss] 1]
}

proc bank_pin_buffer {name} {
  global block clock_port bank_pin_reach
  set iterm [[$block findInst $name] findITerm $clock_port]
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set box [$iterm getBBox]
  # A leaf buffer that the tree builder left on the pin's net serves only where it stands at the pin.
  if {$driver ne {}} {
    set place [$driver getBBox]
    set distance [expr {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yMin])}]
    if {[microns $distance] > $bank_pin_reach} {
      set driver {}
    }
  }
  if {$driver eq {} || [llength [$net getITerms]] > 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    set driver [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/$clock_port] \
      -location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] - 2.0}]] \
      -buffer_name clkbuf_bank_pin -net_name clknet_bank_pin]
    set driver [$block findInst [get_full_name $driver]]
  }
  return $driver
}

set pin_cells [lmap size {2 3 4 5 6f 8 10 12} {string cat BUFx $size _ASAP7_75t_R}]
set_propagated_clock [all_clocks]
set delay_buffers 0
for {set round 0} {$round < 3} {incr round} {
  # Late arrival of each pin with each size of its buffer.
  set choices [dict create]
  foreach name $banks {
    set driver [bank_pin_buffer $name]
    set original [[$driver getMaster] getName]
    foreach cell $pin_cells {
      replace_cell [get_cells [$driver getName]] $cell
      estimate_parasitics -placement
      dict set choices $name $cell [registers_at $name]
    }
    replace_cell [get_cells [$driver getName]] $original
  }

  # The target that the sizes meet with the least spread.
  set best {}
  foreach target [concat {*}[lmap name $banks {dict values [dict get $choices $name]}]] {
    set picks {}
    set lates {}
    foreach name $banks {
      set pick {}
      dict for {cell late} [dict get $choices $name] {
        if {$pick eq {} || abs($late - $target) < abs([lindex $pick 1] - $target)} {
          set pick [list $cell $late]
        }
      }
      lappend picks [lindex $pick 0]
      lappend lates [lindex $pick 1]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    if {$best eq {} || $spread < [lindex $best 0]} {
      set best [list $spread $picks $lates]
    }
  }
  lassign $best spread picks lates
  foreach name $banks cell $picks {
    replace_cell [get_cells [[bank_pin_buffer $name] getName]] $cell
  }
  puts [format "bank clock pins, round %d: %s, registers at ss %s, spread %.1f ps" $round [join $picks { }] \
    [join [lmap late $lates {format %.1f $late}] { }] $spread]
  if {$spread <= $bank_pin_tolerance} {
    break
  }

  # A delay buffer in front of each pin that is still early by more than a buffer's delay.
  set latest [tcl::mathfunc::max {*}$lates]
  set added 0
  foreach name $banks late $lates {
    if {$round < 2 && $latest - $late > $bank_pin_delay_step} {
      set driver [bank_pin_buffer $name]
      set box [[[$block findInst $name] findITerm $clock_port] getBBox]
      set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[[$driver findITerm A] getNet] getName]] \
        -load_pins [get_pins [$driver getName]/A] -location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] - 3.0}]] \
        -buffer_name clkbuf_bank_delay -net_name clknet_bank_delay]
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr delay_buffers $added
}
foreach name $banks {
  set_dont_touch [get_cells [[bank_pin_buffer $name] getName]]
}
detailed_placement
estimate_parasitics -placement
puts "bank clock pins: $delay_buffers delay buffers, late at ss [join [lmap name $banks {format %.1f [bank_pin_late $name]}] { }]"

# TOP REGISTERS
# The tree builder clocks the top's own registers about 50 ps ahead of the banks' registers,
# which with the banks' own spread took the skew across levels past its limit. Delay buffers go
# in front of the tree buffer whose fan-out holds every register of the top and no bank, until
# the top's mean late arrival is within half a buffer's delay of the banks' mean. The scheduler
# may hang under the same buffer, and its own step below follows.
proc clock_fanout {inst} {
  global banks scheduler
  set registers 0
  set partitions {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$load getName] in [concat $banks $scheduler]} {
        lappend partitions [$load getName]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr registers
      }
    }
  }
  return [list $registers $partitions]
}

proc top_registers_mean {} {
  global banks scheduler
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[lindex [split [get_full_name $pin] /] 0] ni [concat $banks $scheduler]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [list [expr {$sum / $count}] $count]
}

set inst {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
  }
}
set top_count [lindex [clock_fanout $inst] 0]
while {1} {
  set next {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} {
      continue
    }
    if {[lindex [clock_fanout $load] 0] == $top_count} {
      set next $load
    }
  }
  if {$next eq {}} {
    break
  }
  set inst $next
}
lassign [clock_fanout $inst] registers partitions
set top_delay_buffers 0
if {[llength [lmap name $partitions {expr {$name in $banks ? $name : [continue]}}]] > 0} {
  puts "top registers: [$inst getName] is the last buffer ahead of all of them and also clocks [join $partitions { }]; no delay"
} else {
  for {set round 0} {$round < 4} {incr round} {
    set bank_mean [expr {[tcl::mathop::+ {*}[lmap name $banks {registers_at $name}]] / [llength $banks]}]
    set top_mean [lindex [top_registers_mean] 0]
    set gap [expr {$bank_mean - $top_mean}]
    puts [format "top registers, round %d: mean %.1f ps, %.1f ps ahead of the banks', behind %s" $round $top_mean $gap [$inst getName]]
    if {$gap <= $bank_pin_delay_step / 2.0} {
      break
    }
    set box [$inst getBBox]
    set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[[$inst findITerm A] getNet] getName]] \
      -load_pins [get_pins [$inst getName]/A] -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clkbuf_top_delay -net_name clknet_top_delay]
    estimate_parasitics -placement
    incr top_delay_buffers
  }
}
detailed_placement
estimate_parasitics -placement

# SCHEDULER CLOCK PIN
# The scheduler's own tree is about 130 ps shorter than a bank's, and the tree builder does not
# always reach its pin that much later: on the placement with timing-driven spreading its
# registers were clocked 80 ps ahead of the banks'. Delay buffers go in front of its pin until
# its registers are clocked within half a buffer's delay of the mean of the banks', as the top's
# own registers are, both at the slow corner from the pins' late arrival and the middle of each
# partition's own tree. At a full buffer's delay the scheduler stayed 28.5 ps ahead, and the top's
# stations that capture its outputs missed the hold budget by up to 1.9 ps.

set scheduler_delay_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set bank_mean [expr {[tcl::mathop::+ {*}[lmap name $banks {registers_at $name}]] / [llength $banks]}]
  set gap [expr {$bank_mean - [registers_at $scheduler]}]
  puts [format "scheduler clock pin, round %d: registers %.1f ps ahead of the banks'" $round $gap]
  if {$gap <= $bank_pin_delay_step / 2.0} {
    break
  }
  set iterm [[$block findInst $scheduler] findITerm $clock_port]
  set box [$iterm getBBox]
  set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $scheduler/$clock_port] \
    -location [list [microns [$box xCenter]] [expr {[microns [$box yMin]] - 2.0}]] \
    -buffer_name clkbuf_scheduler_delay -net_name clknet_scheduler_delay]
  estimate_parasitics -placement
  incr scheduler_delay_buffers
}
detailed_placement
estimate_parasitics -placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_repair_constraints
report_clock_skew -include_internal_latency > $reports/6_cts.skew.txt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -include_internal_latency >> $reports/6_cts.skew.txt
source $::env(FLOW_DIR)/$level/balance.tcl
report_stage 6_cts

write_db $results/6_cts.odb
