# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "txq_sched.sdc: unknown mode $mode"
}

# CORE CLOCK
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 909
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Scan enable and test mode are static in each mode: low in functional operation, high in scan shift.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# Test mode is held at the level of scan enable.
set_case_analysis $test_level [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so their arcs carry 10% each way.
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT DRIVE AND LOAD
# Timing views are written without drivers, because the view writer counts an input's driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the partition and again in the top's station, so the top keeps 55% of the period on each side.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set top_share [expr {round(0.55 * $core_period)}]

# Reset
set_input_delay {*}$core_reference -max $top_share [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]

# Decision
set decision_outputs [get_ports {dq_valid* dq_queue* dq_tick*}]
set_output_delay {*}$core_reference -max $top_share $decision_outputs
set_output_delay {*}$core_reference -min 0 $decision_outputs

# Outcome
set outcome_inputs [get_ports {oc_valid* oc_queue* oc_code* oc_released*}]
set_input_delay {*}$core_reference -max $top_share $outcome_inputs
set_input_delay {*}$core_reference -min 0 $outcome_inputs

# Activation
set activation_inputs [get_ports {act_valid* act_queue*}]
set_input_delay {*}$core_reference -max $top_share $activation_inputs
set_input_delay {*}$core_reference -min 0 $activation_inputs
set_output_delay {*}$core_reference -max $top_share [get_ports act_credit*]
set_output_delay {*}$core_reference -min 0 [get_ports act_credit*]

# Request credit and profile hold
set_input_delay {*}$core_reference -max $top_share [get_ports {credit_return profile_hold}]
set_input_delay {*}$core_reference -min 0 [get_ports {credit_return profile_hold}]

# Configuration
set configuration_inputs [get_ports {cfg_valid cfg_write cfg_address* cfg_wdata*}]
set configuration_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_input_delay {*}$core_reference -max $top_share $configuration_inputs
set_input_delay {*}$core_reference -min 0 $configuration_inputs
set_output_delay {*}$core_reference -max $top_share $configuration_outputs
set_output_delay {*}$core_reference -min 0 $configuration_outputs

# Scan
# The top's scan ports are on its north edge, about 250 um of wire from the scheduler's pins in the
# strip, so the top keeps 70% of the period on scan_in and scan_out; a chain's first and last flops
# stand at the scheduler's pins.
set scan_top_share [expr {round(0.70 * $core_period)}]
set_input_delay {*}$core_reference -max $top_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $scan_top_share [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_top_share [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
