# Final views

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
load_stage $::env(LAYOUT_PREVIOUS)

# Report timing on extracted wires
# The database and the DEF are written first, because extraction drops the
# router's patches.
global_connect
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $layout_dir/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open [report_file finish summary.rpt] w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $summary [format "%-12s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
close $summary
puts [exec cat [report_file finish summary.rpt]]

# Merge the cell layouts into the GDS
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
  $layout_dir/final.def $layout_dir/final.gds {*}$lef_files >@ stdout 2>@ stderr

save_stage finish
