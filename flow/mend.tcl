# Routed mend of gate copies

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
load_stage $::env(LAYOUT_PREVIOUS)

# Find the region box nearest to a cell's box, with the distance
proc region_distance {region box} {
  set best ""
  set distance 1e18
  foreach shape [$region getBoundaries] {
    set dx [expr {max(0, [$shape xMin] - [$box xMin], [$box xMax] - [$shape xMax])}]
    set dy [expr {max(0, [$shape yMin] - [$box yMin], [$box yMax] - [$shape yMax])}]
    if {$dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
      set best $shape
    }
  }
  return [list $best $distance]
}

# Find the copies outside their original's region
# The scan stage makes a gate's copies after the regions exist, so a copy
# joins none, and the legalizer may leave it outside its original's region.
set copies 0
set moves {}
foreach inst [[block] getInsts] {
  if {![regexp {^(.*)_group[0-3]$} [$inst getName] -> original_name]} {
    continue
  }
  set original [[block] findInst $original_name]
  if {$original eq "NULL" || ![string match ICG* [[$original getMaster] getName]]} {
    continue
  }
  incr copies
  set group [$original getGroup]
  if {$group eq "NULL" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lassign [region_distance [$group getRegion] $box] shape distance
  if {$distance == 0} {
    continue
  }
  # Aim at the nearest place inside the box; the legalizer finds the site
  set x [expr {min(max([$box xMin], [$shape xMin]), [$shape xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$shape yMin]), [$shape yMax] - [$box getDY])}]
  lappend moves [list $inst $group $x $y [$box xMin] [$box yMin]]
  puts [format "mend: %s at (%.3f, %.3f) um, %.3f um outside region %s" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [um $distance] [$group getName]]
}
puts "mend: $copies gate copies, [llength $moves] outside their original's region"
if {![llength $moves]} {
  save_stage mend
  exit
}

# Legalize the copies inside their regions
# Every other cell is locked, and the fill is taken out and placed again
# after the move, as in the routed repair.
set touched_nets {}
foreach move $moves {
  lassign $move inst group x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
set fill_removed 0
foreach inst [[block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
global_route -start_incremental
set status [dict create]
foreach inst [[block] getInsts] {
  dict set status $inst [$inst getPlacementStatus]
}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach move $moves {
  lassign $move inst group x y
  $group addInst $inst
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement
dict for {inst placement} $status {
  if {$placement eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Report each move and check it
set report [open [report_file mend moves.rpt] w]
foreach move $moves {
  lassign $move inst group - - old_x old_y
  lassign [$inst getLocation] new_x new_y
  lassign [region_distance [$group getRegion] [$inst getBBox]] - distance
  puts $report [format "%s %s: (%.3f, %.3f) -> (%.3f, %.3f) um, region %s, %.3f um outside" \
    [$inst getName] [[$inst getMaster] getName] [um $old_x] [um $old_y] [um $new_x] [um $new_y] \
    [$group getName] [um $distance]]
  if {$distance > 0} {
    close $report
    error "mend: [$inst getName] still stands outside region [$group getName]"
  }
}
puts $report "moved [llength $moves], fill cells taken out $fill_removed"
close $report
puts [exec cat [report_file mend moves.rpt]]

# Route the touched nets again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "mend: [llength $touched_nets] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [report_file mend drc.rpt]
if {[file size [report_file mend drc.rpt]] > 0} {
  error "mend: the router left violations, see [report_file mend drc.rpt]"
}
filler_placement $fillers
global_connect

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open [report_file mend after.rpt] w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $summary [format "%-12s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
puts $summary "slew misses [sta::max_slew_violation_count], load misses [sta::max_capacitance_violation_count]"
close $summary
puts [exec cat [report_file mend after.rpt]]

save_stage mend
