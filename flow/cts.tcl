# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
load_stage place

# Build the trees
# Each group mux drives its own tree, and the gates and the ring mux below
# it are balanced as branches of that tree. Gates are not copied, so every
# group keeps exactly one mux at its root.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 30 -no_gate_clones

# Time the trees as built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair slew and load on the tree's timing
repair_design -slew_margin 20 -cap_margin 10

# Repair setup, then hold in both modes at both corners
# Setup repair strings new buffers on long wires, so slew and load are
# repaired again before hold. Hold in shift covers every group boundary,
# where one phase launches and the next captures.
repair_timing -setup -setup_margin 5
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose -report_file_name [report_file cts check.rpt]

# Report each scene
estimate_parasitics -placement
set summary [open [report_file cts summary.rpt] w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $summary [format "%-12s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
close $summary
foreach scene {func_slow shift_fast} {
  report_checks -scene $scene -path_delay [expr {$scene eq "func_slow" ? "max" : "min"}] \
    -group_path_count 10 -digits 1 > [report_file cts $scene.rpt]
}
report_clock_skew > [report_file cts skew.rpt]
puts [exec cat [report_file cts summary.rpt]]

save_stage cts
