# Functional mode and scan capture

# Clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enables low
# Every group mux then passes clk, and the scan flops load their functional data.
set_case_analysis 0 [get_ports {scan_en[*]}]

# Cut the test reset bypass
# test_mode is left free so that clk also reaches the ring-domain flops
# through their clock mux, as it does in capture. It is held low only at the
# reset synchronizers' bypass muxes, where the raw port reset takes over in
# test.
set_case_analysis 0 [get_pins {*u_test_mux.u_mux/A2 *u_test_mux.u_select_inv/A}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Samples
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]

# Through-bus
set_input_delay {*}$outside -max 335 [get_ports {bus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$outside -max 335 [get_ports {bus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bus_out[*]}]

# Path stream
set_input_delay {*}$outside -max 400 [get_ports path_ready]
set_input_delay {*}$outside -min 0 [get_ports path_ready]
set_output_delay {*}$outside -max 400 [get_ports {path_valid path_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {path_valid path_data[*]}]

# Beam controller
set_input_delay {*}$outside -max 370 [get_ports beam_ready]
set_input_delay {*}$outside -min 0 [get_ports beam_ready]
set_output_delay {*}$outside -max 370 [get_ports {beam_valid beam_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {beam_valid beam_index[*]}]

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 3200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# Both resets are asynchronous inputs that only enter their two-flop
# synchronizers. Bound the wire to the first stage and drop its hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Test mode
# test_mode is static, so it is bounded like an asynchronous input where it
# reaches the test clock divider, its asynchronous clear and its phase gates.
# It changes only while test_clk is stopped low, so the clear's recovery
# keeps the bound of one test_clk period and its removal, like hold, has no
# edge to meet.
set_max_delay 2500 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Ring-domain flops
# test_mode is free, so clk reaches the ring-domain flops through their
# clock mux beside ring_clk, as it does in capture. Paths that both launch and
# capture on clk, into and out of the ring domain too, are timed in full.
set ring_flops [all_registers -clock ring_clk -cells]
set ring_names [dict create]
foreach cell $ring_flops {
  dict set ring_names [get_full_name $cell] 1
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
  if {![dict exists $ring_names [get_full_name $cell]]} {
    lappend core_flops $cell
  }
}

# Every path between ring_clk and clk gets the ring period as a bound and no
# hold check. The mux select is static, so a path that launches on one of
# its clocks and captures on the other inside the ring domain never occurs,
# and the loose bound only keeps it constrained.
set_max_delay 8000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The bridge's real crossings, from ring_clk into clk-domain flops and from
# clk-domain flops into ring_clk, pass through two-flop synchronizers, and
# the data beside them is held until the synchronized toggle has arrived.
# An answer slot is written only with the answer toggle, also in reset, and
# one ring register samples its accepted bit. Bound them to one clk period
# so that the bits of a word arrive together.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_flops
set_max_delay 740.7 -ignore_clock_latency -from $core_flops -to [get_clocks ring_clk]

# Scan ports
# No data moves on these ports in functional use or capture: the chip holds
# scan_in low and reads scan_out only after a shift edge. They are timed as
# ports of the chip's own clk logic, with half of the cycle outside, so that
# every path through them stays constrained.
set_input_delay {*}[at_mean_arrival clk] -max 370 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
