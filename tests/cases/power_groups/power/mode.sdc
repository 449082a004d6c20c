create_clock -name chip_clk -period 12.500000000 [get_ports {chip_clk}]
