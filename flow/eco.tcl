# Routed repair

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
load_stage route

proc report_scenes {file} {
  set misses 0
  set report [open $file w]
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts $report [format "%-12s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $scene \
        $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
      if {$hold < 0} {
        incr misses
      }
    }
  }
  close $report
  puts [exec cat $file]
  return $misses
}

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [report_scenes [report_file eco before.rpt]]

# Repair the hold misses that extraction shows
# Setup misses come from the logic and are left to the RTL: a setup repair
# here resized tens of thousands of cells on estimated wires and broke hold
# on the extracted ones. The incremental route drops the extracted
# parasitics, so they are written out and read back for the repair, which
# otherwise sees global routes that read up to 70 ps kinder to hold.
if {$before > 0} {
  write_spef [report_file eco routed.spef]
  foreach inst [[block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  read_spef [report_file eco routed.spef]
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [report_file eco drc.rpt]
  filler_placement $fillers
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes [report_file eco after.rpt]
}

save_stage eco
