source $::env(FLOW_DIR)/stages/load.tcl
load_stage 1_floorplan {ss}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]

# SCAN PORTS
# Pins sit on the vertical pin layer's tracks, wholly inside the die.
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX]
set track_offset [expr {[lindex $track 0] / double($unit)}]
set track_pitch [expr {([lindex $track 1] - [lindex $track 0]) / double($unit)}]
proc on_track {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}
set pin_y [expr {$die_height - 0.25}]

# Chain i is stitched in the i-th strip from the west, so its two ports stand above that strip.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [on_track [expr {$die_width * ($chain + 0.5) / $scan_chains}]]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.384}] $pin_y] -pin_size {0.024 0.5}
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.384}] $pin_y] -pin_size {0.024 0.5}
}
set x [on_track [expr {$die_width / 2.0 + $die_width / $scan_chains / 2.0}]]
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$x - 0.192}] $pin_y] -pin_size {0.024 0.5}
place_pin -pin_name test_mode -layer $pin_layer_vertical -location [list [expr {$x + 0.192}] $pin_y] -pin_size {0.024 0.5}

# PARTITION PORTS
source $::env(FLOW_DIR)/$level/pins.tcl

write_db $results/2_pins.odb
