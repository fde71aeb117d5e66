create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_input_delay 400 -clock core_clk [get_ports {db0_valid db9_valid}]
