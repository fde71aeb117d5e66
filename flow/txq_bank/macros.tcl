set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Macros of one master, in the order of their names (slice 0 first).
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set context [macros_of fakeram_256x128]
set tokens [macros_of fakeram7_256x32]
set profile [macros_of fakeram7_256x34]
if {[llength $context] != 4 || [llength $tokens] != 4 || [llength $profile] != 1} {
  error "expected 4 fakeram_256x128, 4 fakeram7_256x32 and 1 fakeram7_256x34, found [llength $context], [llength $tokens], [llength $profile]"
}

# EDGE COLUMNS
# Columns stand against the north edge and leave their gap at the south, next to the ports.
# Stacked macros keep apart, since their full M4 obstructions need wide-metal spacing.
# fakeram pins are on the west edge, so the west column is mirrored to face the logic.
# Each column's 256x32 stands at its north end, in line with the north row. At the south
# end its pins and registers joined the ports, lookup and pipelines in the busiest part of
# the logic region, and global route overflowed on more edges.
foreach {column x orientation} [list \
    [list [lindex $tokens 0] [lindex $context 1] [lindex $context 0]] $core_llx MY \
    [list [lindex $tokens 2] [lindex $context 3] [lindex $context 2]] [expr {$core_urx - 16.72}] R0] {
  set top $core_ury
  foreach name $column {
    set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($unit)}]
    place_macro_inside $name $x [expr {$top - $height}] $orientation
    set top [expr {[[[$block findInst $name] getBBox] yMin] / double($unit) - $macro_gap}]
  }
}

# NORTH ROW
# The token SRAMs of slices 1 and 3 and the profile SRAM, centred between the columns,
# each with a pin channel on its west side.
set row [list [lindex $tokens 1] 8.36 [lindex $profile 0] 8.93 [lindex $tokens 3] 8.36]
set row_width [expr {3 * $pin_channel + 8.36 + 8.93 + 8.36}]
set x [expr {($core_llx + $core_urx - $row_width) / 2.0}]
set x [expr {round($x / 0.054) * 0.054}]
set y [expr {$core_ury - 42.0}]
foreach {name width} $row {
  set x [expr {$x + $pin_channel}]
  place_macro_inside $name $x $y R0
  set channel [odb::dbBlockage_create $block [expr {round(($x - $pin_channel + $macro_halo) * $unit)}] \
    [expr {round(($y - $macro_halo) * $unit)}] [expr {round(($x - $macro_halo) * $unit)}] [expr {round($core_ury * $unit)}]]
  $channel setSoft
  set x [expr {$x + $width}]
}
