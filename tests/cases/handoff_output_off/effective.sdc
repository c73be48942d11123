create_clock -name clk -period 740.7000 [get_ports {clk}]
set_load -pin_load 5.0000 [get_ports {bus_out[0]}]
