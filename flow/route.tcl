# Routing

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
load_stage cts

# Keep signals on M2 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and judge the overflow
global_route -congestion_report_file [report_file route congestion.rpt]

# Repair slew, load and timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# Fill the rows before the detailed route
# Decap and filler cells placed after routing can break spacing to wires.
filler_placement $fillers
global_connect

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [report_file route drc.rpt]
check_antennas -report_file [report_file route antenna.rpt]

save_stage route
