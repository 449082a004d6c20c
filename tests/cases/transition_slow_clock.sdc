create_clock -name chip_clk -period 12.5 [get_ports chip_clk]
set_propagated_clock [all_clocks]

# a clock edge far slower than the clock limit
set_input_transition 1.0 [get_ports chip_clk]
