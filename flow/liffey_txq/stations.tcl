set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $unit)}]
set row [expr {round(0.27 * $unit)}]
set halo [expr {round($partition_halo * $unit)}]
set core [$block getCoreArea]

# Flop of a station on a net, directly or behind one inverter or buffer.
proc is_station {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && [string match u_st_* [$inst getName]]}]
}

proc station_on {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_station $inst] && $pin in {D QN}} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
    set next [[$inst findITerm $other] getNet]
    if {$next eq "NULL"} {
      continue
    }
    foreach far [$next getITerms] {
      if {[is_station [$far getInst]] && [[$far getMTerm] getName] in {D QN}} {
        return [$far getInst]
      }
    }
  }
  return {}
}

# STATIONS BY PARTITION PIN
# Each partition pin's station goes next to it: below a pin on the south edge, beside one on the
# west or east edge. Pins on the north edge are scan ports and have no station.
set stations {}
set placed [dict create]
foreach partition [partition_insts] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set flop [station_on $net]
    if {$flop eq {} || [dict exists $placed [$flop getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [$box yMin] + $halo} {
      set side south
    } elseif {[$pin xMin] <= [$box xMin] + $halo} {
      set side west
    } elseif {[$pin xMax] >= [$box xMax] - $halo} {
      set side east
    } else {
      continue
    }
    dict set placed [$flop getName] 1
    lappend stations [list $flop $side [$pin xCenter] [$pin yCenter] $box]
  }
}

# GREEDY PACKING
# Along the south edge each row under the partition keeps a cursor moving east; on the west and
# east edges each row keeps one moving away from the partition. A flop takes the row and place
# nearest its pin.
set cursors [dict create]
foreach station [lsort -command {apply {{a b} {
    expr {[lindex $a 1] eq "south" ? [lindex $a 2] - [lindex $b 2] : [lindex $a 3] - [lindex $b 3]}}}} $stations] {
  lassign $station flop side pin_x pin_y box
  set width [[$flop getMaster] getWidth]
  set best {}
  if {$side eq "south"} {
    set top_row [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row - 1) * $row}]
    for {set index 0} {$index < $station_rows} {incr index} {
      set y [expr {$top_row - $index * $row}]
      set key "[$box xMin] south $y"
      set cursor [expr {[dict exists $cursors $key] ? [dict get $cursors $key] : 0}]
      set x [expr {max($pin_x - $width / 2, $cursor)}]
      set cost [expr {abs($x + $width / 2 - $pin_x) + 4 * $index * $row}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $key]
      }
    }
  } else {
    set pin_row [expr {[$core yMin] + int(($pin_y - [$core yMin]) / $row) * $row}]
    foreach offset {0 1 -1 2 -2} {
      set y [expr {$pin_row + $offset * $row}]
      set key "[$box xMin] $side $y"
      if {$side eq "west"} {
        set edge [expr {[dict exists $cursors $key] ? [dict get $cursors $key] : [$box xMin] - $halo}]
        set x [expr {$edge - $width}]
      } else {
        set x [expr {[dict exists $cursors $key] ? [dict get $cursors $key] : [$box xMax] + $halo}]
      }
      set cost [expr {abs($y - $pin_y) + abs(($side eq "west" ? [$box xMin] - $x - $width : $x - [$box xMax]))}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $key]
      }
    }
  }
  lassign $best cost x y key
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site / 2) / $site) * $site}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict set cursors $key [expr {$side eq "west" ? $x : $x + $width}]
}
puts "stations: [llength $stations] flops placed at their partition pins"
