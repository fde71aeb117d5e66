# FLOORPLAN
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x34}
set utilization 0.62
set core_margin 1.08
set core_height 229.5               ;# 850 rows, so the die is 231.66 um high
set min_core_width 81.5             ;# two 16.72 um columns, the 43.65 um north row, halos
set macro_halo 1.0
set macro_gap 0.96
set pin_channel 6.0
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set rail_layers {M1 M2}
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4

# SCAN
set scan_chains 10
set scan_chain_limit 1000
set sync_first_stage *first_stage*

# PLACEMENT
# Cells and taps fill 64% of the free rows after the scan swap. They are spread evenly just
# above that, since the wiring gathers over the cache entries in the middle of the logic region.
set place_density 0.66
# The first whole layout at 62% dropped 1.59% of VDD (limit 1%) on the rail under the west
# column's halo, where the activation FIFO's flops stood, and nowhere else more than 0.3%.
set rows_free_under_macros 2

# CLOCK TREE AND REPAIR
set clock_port core_clk
set hold_margin 10                  ;# ps, for the step from estimated to extracted wires

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set overflow_limit 0.5                ;# overrun edges per um2: the bank routed at 0.24 and not at 0.60
