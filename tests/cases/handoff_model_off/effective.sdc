create_clock -name clk -period 740.7000 [get_ports {clk}]
