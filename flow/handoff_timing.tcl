# Block timing of one mode at one corner

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_TIMING_DIR)
file mkdir $out_dir
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the committed constraints as sign-off does
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out_dir/effective.sdc

# Report the worst hold path into each scan group
if {$mode eq "shift"} {
  set report $out_dir/group_hold.rpt
  file delete $report
  foreach group {0 1 2 3} {
    set lines [open $report a]
    puts $lines [format "group %d worst hold slack %.3f ps" $group \
      [get_property [lindex [find_timing_paths -to [get_clocks shift_clk$group] -path_delay min] 0] slack]]
    close $lines
    report_checks -to [get_clocks shift_clk$group] -path_delay min -format full -digits 3 >> $report
  }
}

# Measure the clock arrival at the registers
set ::env(CLOCK_REPORT) $out_dir/clock_arrival.rpt
set ::env(CLOCK_PINS) $out_dir/clock_pins.txt
source [file join [file dirname [info script]] .. scripts clock_arrival.tcl]
