source $::env(FLOW_DIR)/stages/load.tcl
load_stage 2_pins {ss}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows, M5 and M6 straps, and the partition's supply pins on M6. Most of the
# drop is along the rails between M5 straps, hence the close M5 pitch. The rails are doubled
# on M2: that halves the drop, and the grid's V1 cuts need the M2 end-cap (rule V1.S.3).
define_pdn_grid -name core -voltage_domains CORE -pins M6
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
set below M5
foreach layer [lreverse $rail_layers] {
  add_pdn_connect -grid core -layers [list $layer $below]
  set below $layer
}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are horizontal M4 bars; M5 straps cross them over the whole macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
