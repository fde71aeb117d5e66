# Every other port faces the strip on the south edge, one group for each interface.
set groups {}
foreach interface {db cpl dq act oc rq cfg} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match ${interface}_* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  lappend groups [lsort -dictionary $ports]
}
set south {core_clk core_rst_n}
foreach ports $groups {
  lappend south {*}$ports
}
set_io_pin_constraint -pin_names $south -region bottom:*
set options {}
foreach ports $groups {
  lappend options -group_pins $ports
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 0.192 {*}$options
