# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Drop the channel blockages
# They kept other logic out of the pin channels during global placement.
# The legalizer would count them as full blockages, so they go before it.
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, load and fanout
# This also gives every group's scan enable its own buffer tree, because all
# of its loads now stand in the group's stripe.
estimate_parasitics -placement
repair_design

# Repair setup on the placement
# Repair rebuilds the ripple adders that synthesis left on the long paths
# and swaps threshold flavours, so the placed figure is judged after it.
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose -report_file_name [report_file place check.rpt]

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file place setup.rpt]
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [report_file place setup_clk.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file place hold.rpt]
report_wns -digits 1 > [report_file place summary.rpt]
report_tns -digits 1 >> [report_file place summary.rpt]
report_worst_slack -min -digits 1 >> [report_file place summary.rpt]
report_design_area >> [report_file place summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file place summary.rpt]

puts [exec cat [report_file place summary.rpt]]

save_stage place
