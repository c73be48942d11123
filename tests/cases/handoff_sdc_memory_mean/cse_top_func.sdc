# Case: a standalone SDC whose reference pin sits at the registers' mean
set reference_pin(clk) {r2/CLK}
set_input_delay 100 -clock [get_clocks {clk}] -reference_pin [get_pins {r2/CLK}] [get_ports {a}]
