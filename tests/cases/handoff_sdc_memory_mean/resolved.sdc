# Case: the committed SDC as resolved, counting from r2, the registers' mean
set_input_delay 100.000 -clock [get_clocks {clk}] -reference_pin [get_pins {r2/CLK}] [get_ports {a}]
