# Scan shift mode

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Shift phases
# Each phase gate passes one test_clk pulse in every four, so phase g rises on
# test_clk edge 2g + 1 and repeats every 10 ns.
set phase_gates [lsort [lmap cell [get_cells -hierarchical {*u_clock_ctrl.*} -filter "ref_name =~ ICG*"] {get_full_name $cell}]]
foreach group {0 1 2 3} {
  set rise [expr {2 * $group + 1}]
  set gate_output [get_pins "[lindex $phase_gates $group]/GCLK"]
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] $gate_output
}
set_clock_uncertainty -setup 250 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold test mode high
set_case_analysis 1 [get_ports test_mode]

# Stop where a query of the flat netlist finds nothing
proc required {what objects} {
  if {![llength $objects]} {
    error "shift.sdc: no $what found in the netlist"
  }
  return $objects
}

# Find the group mux selects and the scan flops' enables
set mux_selects [required "group mux select" \
  [get_pins -hierarchical {*u_clock_ctrl.u_group_mux*.u_mux/A2 *u_clock_ctrl.u_group_mux*.u_select_inv/A}]]
if {[llength $mux_selects] != 8} {
  error "shift.sdc: found [llength $mux_selects] group mux select pins, expected 8"
}
set scan_flops [required "scan flop" [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]]
set flop_enables [required "scan flop SE pin" [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]]

# Hold the scan enables high at the group muxes and the scan flops only
# The timer passes no rising edge through a clock gate whose SE is held at 1,
# so a constant at the ports would leave every gated flop and memory untimed.
set_case_analysis 1 [concat $mux_selects $flop_enables]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Scan ports of each group
# Group g owns scan_en[g] and a quarter of the chains, numbered upwards, and
# its ports are timed against its own phase. Paths between groups keep their
# real phase relation.
set chains [llength [get_ports {scan_in[*]}]]
set group_chains [expr {$chains / 4}]
foreach group {0 1 2 3} {
  set scan_inputs [get_ports "scan_en\[$group\]"]
  set scan_outputs {}
  for {set chain [expr {$group * $group_chains}]} {$chain < ($group + 1) * $group_chains} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set outside [at_mean_arrival shift_clk$group]
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# Functional ports
# Functional data is ignored while every scan enable is high. The ports are
# still timed against test_clk, with 1.0 ns outside, so that every path
# through them stays constrained.
set functional_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|ring_clk|test_clk|test_mode|scan_en\[.*|scan_in\[.*)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match {scan_out\[*} [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 1000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 1000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
