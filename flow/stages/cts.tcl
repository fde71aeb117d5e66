source $::env(FLOW_DIR)/stages/load.tcl
load_stage 5_place {ss ff}
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the
# registers that read them. Their clock pins come off the net here and go onto the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# Each macro gets a buffer of its own, a twin of the nearest leaf buffer of the ungated
# tree and fed from the same net, so that it is clocked with the registers beside it. The
# leaf nets themselves would slow down under the macros' clock pins.
set leaves {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver {}
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}

set macro_pins [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macro_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $driver
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_[incr macro_count]"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock: [join [lmap iterm $pins {[$iterm getMTerm] getName}] { }] of $name on [$buffer getName], a twin of [$best getName]"
}
global_connect
detailed_placement

# TIMING WITH THE TREE
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/6_cts.skew.txt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew >> $reports/6_cts.skew.txt
report_stage 6_cts

write_db $results/6_cts.odb
