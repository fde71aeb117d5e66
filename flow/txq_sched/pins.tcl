# Lanes 0 and 1 face the two western banks and lanes 2 and 3 the eastern ones, so each lane's
# ports take the south edge on its side; the shared ports stand between them.
set lane_ports {dq_valid dq_queue dq_tick oc_valid oc_queue oc_code oc_released act_valid act_queue act_credit}
set lane_width {1 10 1 1 10 3 1 1 10 1}
set west {}
set east {}
foreach port $lane_ports width $lane_width {
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      if {$lane < 2} {
        lappend west "$port\[$bit\]"
      } else {
        lappend east "$port\[$bit\]"
      }
    }
  }
}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(core_clk|core_rst_n|credit_return|profile_hold|cfg_)} $name]} {
    lappend middle $name
  }
}

set die_third [expr {$die_width / 3.0}]
set_io_pin_constraint -pin_names $west -region bottom:0-[expr {$die_third + 4.0}]
set_io_pin_constraint -pin_names $middle -region bottom:[expr {$die_third - 4.0}]-[expr {2.0 * $die_third + 4.0}]
set_io_pin_constraint -pin_names $east -region bottom:[expr {2.0 * $die_third - 4.0}]-$die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1 -min_distance 0.144 \
  -group_pins [lsort -dictionary $middle]
