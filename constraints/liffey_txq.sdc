# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "liffey_txq.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 909
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# TEST CONTROLS
# Scan enable and test mode are static in each mode: low in functional operation, high in scan shift.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# Test mode bypasses the reset synchronizers and is held at the level of scan enable.
set_case_analysis $test_level [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
# Timing views are written without drivers, because the view writer counts an input's driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Doorbells
set doorbell_inputs [get_ports {db*_valid db*_data*}]
set_input_delay {*}$core_reference -max 400 $doorbell_inputs
set_input_delay {*}$core_reference -min 0 $doorbell_inputs
set_output_delay {*}$core_reference -max 400 [get_ports db*_ready]
set_output_delay {*}$core_reference -min 0 [get_ports db*_ready]

# Completions
set completion_inputs [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core_reference -max 450 $completion_inputs
set_input_delay {*}$core_reference -min 0 $completion_inputs
set_output_delay {*}$core_reference -max 450 [get_ports cpl_ready]
set_output_delay {*}$core_reference -min 0 [get_ports cpl_ready]

# Fetch requests
set request_outputs [get_ports {req_valid req_data*}]
set_output_delay {*}$core_reference -max 360 $request_outputs
set_output_delay {*}$core_reference -min 0 $request_outputs
set_input_delay {*}$core_reference -max 360 [get_ports req_ready]
set_input_delay {*}$core_reference -min 0 [get_ports req_ready]

# Scan
# Chain 44 holds only the ring clock's flops, so its two ports are timed on the ring clock below.
set ring_scan_chain 44
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name in [list "scan_in\[$ring_scan_chain\]" "scan_out\[$ring_scan_chain\]"]} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend core_scan_inputs $name
  } else {
    lappend core_scan_outputs $name
  }
}
set scan_delay [expr {0.2 * $core_period}]
set_input_delay {*}$core_reference -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]

# Core reset
# The core reset pin is asynchronous to the clock and reaches only its synchronizer, so it is bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports core_rst_n]

# RING CLOCK PORTS
set ring_reference [at_mean_arrival ring_clk]

# Ring slots
set_input_delay {*}$ring_reference -max 2000 [get_ports ring_in_slot*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_slot*]
set_output_delay {*}$ring_reference -max 2000 [get_ports ring_out_slot*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_slot*]

# Ring scan chain
set ring_scan_delay [expr {0.2 * $ring_period}]
set_input_delay {*}$ring_reference -max $ring_scan_delay [get_ports "scan_in\[$ring_scan_chain\]"]
set_input_delay {*}$ring_reference -min 0 [get_ports "scan_in\[$ring_scan_chain\]"]
set_output_delay {*}$ring_reference -max $ring_scan_delay [get_ports "scan_out\[$ring_scan_chain\]"]
set_output_delay {*}$ring_reference -min 0 [get_ports "scan_out\[$ring_scan_chain\]"]

# Ring reset
# The ring reset pin is asynchronous to the clock and reaches only its synchronizer, so it is bounded to one ring period with no hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring reset.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Ring requests reach the core through synchronizers with the slot held, so data and request are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold check applies from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core answers return through synchronizers with the data held, so they carry the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold check applies from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
