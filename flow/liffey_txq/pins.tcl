source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 1_floorplan {ss}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# SOUTH EDGE
# The pin file is written for one die width; a stale file would shift the DMA neighbor's pins.
source $::env(FLOW_DIR)/$level/$south_pin_file
if {abs($south_pin_die_width - $die_width) > 0.001} {
  error [format "%s is for a die %.3f um wide, the floorplan is %.3f um: run make south-pins" \
    $south_pin_file $south_pin_die_width $die_width]
}

# WEST EDGE
# Ring ports, clocks and resets stand in the strip's height, next to the ring node at its west end.
set west_bits {}
foreach name $west_pins {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  lappend west_bits {*}[lsort -dictionary $bits]
}
set y 2.0
foreach bit $west_bits {
  set y [on_track $y 0.012 0.048]
  place_pin -pin_name $bit -layer $pin_layer_horizontal -location [list 0.25 $y] -pin_size {0.5 0.024}
  set y [expr {$y + 0.288}]
}
if {$y > $die_height / 2.0} {
  error "west pins reach $y um, beyond the southern half"
}

# NORTH EDGE
# A scan port that feeds one bank stands straight above that bank's pin. The rest (the
# scheduler's and the top's own chains, scan_en and test_mode) stand above the channels and
# margins beside the banks, where their wires reach the strip without crossing a bank.
set bank_boxes {}
foreach name $banks {
  lappend bank_boxes [[$block findInst $name] getBBox]
}
set slots [list [expr {[[lindex $bank_boxes 0] xMin] / 2}]]
for {set index 1} {$index < [llength $bank_boxes]} {incr index} {
  lappend slots [expr {([[lindex $bank_boxes [expr {$index - 1}]] xMax] + [[lindex $bank_boxes $index] xMin]) / 2}]
}
lappend slots [expr {([[lindex $bank_boxes end] xMax] + [$die xMax]) / 2}]
set slot_pins [dict create]

proc nearest_slot {x} {
  global slots
  set best 0
  for {set index 1} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index] - $x) < abs([lindex $slots $best] - $x)} {
      set best $index
    }
  }
  return $best
}

set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out|scan_en|test_mode)} [$bterm getName]]} {
    lappend scan_ports [$bterm getName]
  }
}
set top_chain_ports {}
foreach name [lsort -dictionary $scan_ports] {
  set bterm [$block findBTerm $name]
  set partition_pins {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
      }
    }
  }
  if {[llength $partition_pins] == 1 && [[lindex $partition_pins 0] getInst] in [lmap b $banks {$block findInst $b}]} {
    set x [microns [[[lindex $partition_pins 0] getBBox] xCenter]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [on_track $x 0.012 0.048] [expr {$die_height - 0.25}]] \
      -pin_size {0.024 0.5}
  } elseif {[llength $partition_pins] == 1} {
    dict lappend slot_pins [nearest_slot [[[lindex $partition_pins 0] getBBox] xCenter]] $name
  } elseif {[llength $partition_pins] > 1} {
    dict lappend slot_pins [expr {[llength $slots] / 2}] $name
  } else {
    lappend top_chain_ports $name
  }
}

# The top's own chain i is stitched in the i-th strip of flops from the west.
foreach name $top_chain_ports {
  regexp {\[(\d+)\]} $name -> bit
  set chain [expr {$bit - $first_scan_chain}]
  if {$chain < 0 || $chain >= $scan_chains} {
    error "scan port $name feeds no partition and is not one of the top's chains"
  }
  dict lappend slot_pins [nearest_slot [expr {[$die dx] * ($chain + 0.5) / $scan_chains}]] $name
}
dict for {slot names} $slot_pins {
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set x [microns [expr {[lindex $slots $slot]}]]
    set x [expr {$x + ($index - ($count - 1) / 2.0) * 0.384}]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer_vertical \
      -location [list [on_track $x 0.012 0.048] [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}
  }
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, such as [lrange $unplaced 0 5]"
}

write_db $results/2_pins.odb
