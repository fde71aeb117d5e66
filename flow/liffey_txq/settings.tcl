# FLOORPLAN
set macro_masters {}
set partition_masters {txq_bank txq_sched}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set scheduler u_sched
set core_margin 1.08
set aspect_target 1.6
set edge_margin_min 6.0             ;# die edge to the outer banks
set edge_margin_max 40.0            ;# the outer margins take the width that the aspect asks
set north_margin 4.0                ;# banks to the north edge, for the scan ports
set bank_gap 12.0
set pin_band 12.0                   ;# south pins to the scheduler
set scheduler_gap 12.0              ;# scheduler to the banks
set strip_min_height 40.0
set partition_halo 1.0
set tap_distance 25

# STATIONS
# Each flop that meets a partition pin directly stands under that pin, in at most this many rows.
set station_rows 10

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_file south_pins.tcl
set west_pins {ring_in_slot ring_out_slot ring_clk ring_rst_n core_clk core_rst_n}

# POWER GRID
set rail_layers {M1 M2}
set strap_pitch 2.7
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set mesh_pitch 25.0
# M8 at a quarter of the M9 pitch: the scheduler draws 21.5 mW in 110 by 28 um, and at 12.5 um
# the top's drop there was 2.12% on the workload, carried mostly along M8 to the nearest M9 strap.
set m8_pitch 6.25
set bump_pitch 50.0

# IR ESTIMATE
# Until the partitions' own power runs exist, each counts with its SRAMs at the specification's
# figures and its logic at the top's own power per cell, times the planned cell count.
set sram_power_mw {txq_bank 18.0 txq_sched 1.8}
set planned_cells {txq_bank 64000 txq_sched 15000}
set ir_budget_pct 2.0

# SCAN
set scan_chains 8
set first_scan_chain 44
set own_chain_clock ring_clk          ;# its flops fill the first chain alone
set scan_chain_limit 1000
set sync_first_stage *first_stage*

# PLACEMENT
set place_density 0.55
set min_routing_layer M2
set max_routing_layer M7            ;# M8 and M9 carry power only

# CLOCK TREE AND REPAIR
set clock_port core_clk
set bank_pin_tolerance 5.0          ;# ps, spread of the late arrivals at the slow corner
set bank_pin_delay_step 30.0        ;# ps, a BUFx4 delay buffer there
set bank_pin_reach 10.0             ;# um, from a bank's clock pin to its buffer
set hold_margin 10                  ;# ps, for the step from estimated to extracted wires
set flat_hold_inputs {db*_valid db*_data* cpl_valid cpl_data* req_ready scan_in*}
set flat_hold_outputs {db*_ready cpl_ready req_valid req_data* scan_out*}
set flat_hold_output_margin 10      ;# ps, flat reference register against the estimated mean

# GLOBAL AND DETAILED ROUTE
set routing_adjustment 0.25
set overflow_limit 0.5              ;# overrun edges per um2, as the partitions
