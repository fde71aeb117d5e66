# FLOORPLAN
set macro_masters {fakeregfile_64x64}
set utilization 0.64
set core_margin 0.54
set core_height 42.12               ;# 156 rows: the register files and a third more for the horizontal buses
set min_core_width 40.0             ;# both register files, halos and the ports between them
set macro_halo 1.0
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set rail_layers {M1 M2}
set m5_strap_pitch 2.7
# The top's drop analysis loads a partition at one node of each of its M6 supply pin straps. At 5.4 um
# the scheduler, which draws 3.5 W/mm2 against the bank's 2.6, put 3.7 mA on each node, so its supply
# pins run at half the bank's pitch.
set m6_strap_pitch 2.7

# SCAN
set scan_chains 4
set scan_chain_limit 1000
set sync_first_stage *first_stage*

# PLACEMENT
set place_density 0.70

# CLOCK TREE AND REPAIR
set clock_port core_clk
set hold_margin 10                  ;# ps, for the step from estimated to extracted wires

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set overflow_limit 0.5                ;# overrun edges per um2: the bank closed at 0.40 and did not at 0.9
