current_design txq_bank
create_clock -name core_clk -period 909.000 [get_ports {core_clk}]
set_clock_uncertainty -setup 27.000 core_clk
set_clock_uncertainty -hold 8.000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {db_valid}]
set_input_delay 500.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {db_valid}]
set_output_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {db_credit}]
set_output_delay 500.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {db_credit}]
