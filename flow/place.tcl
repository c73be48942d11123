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

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose -report_file_name [report_file place check.rpt]

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file place setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file place hold.rpt]
report_tns -digits 1 > [report_file place summary.rpt]
report_wns -digits 1 >> [report_file place summary.rpt]
report_worst_slack -min -digits 1 >> [report_file place summary.rpt]
report_design_area >> [report_file place summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file place summary.rpt]

# Map the cell density
# Each bin is 20 um square, its figure the share of its free rows that
# standard cells fill.
set bin 20.0
set core [[block] getCoreArea]
set columns [expr {int(ceil([um [expr {[$core xMax] - [$core xMin]}]] / $bin))}]
set lines [expr {int(ceil([um [expr {[$core yMax] - [$core yMin]}]] / $bin))}]
array set used {}
array set free {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y [expr {int(([um [$box yMin]] - [um [$core yMin]]) / $bin)}]
  for {set x [um [$box xMin]]} {$x < [um [$box xMax]]} {set x [expr {$x + $bin / 4}]} {
    set column [expr {int(($x - [um [$core xMin]]) / $bin)}]
    set width [expr {min($bin / 4, [um [$box xMax]] - $x)}]
    set key $column,$y
    set free($key) [expr {[info exists free($key)] ? $free($key) + $width * 0.27 : $width * 0.27}]
  }
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int(([um [$box xMin]] - [um [$core xMin]]) / $bin)}],[expr {int(([um [$box yMin]] - [um [$core yMin]]) / $bin)}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set map [open [report_file place density.txt] w]
for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
  set line ""
  for {set x 0} {$x < $columns} {incr x} {
    set key $x,$y
    if {![info exists free($key)] || $free($key) < 1.0} {
      append line "   ."
    } else {
      set share [expr {[info exists used($key)] ? $used($key) / $free($key) : 0.0}]
      append line [format " %3.0f" [expr {100 * $share}]]
    }
  }
  puts $map $line
}
close $map
puts [exec cat [report_file place summary.rpt]]
puts [exec cat [report_file place density.txt]]

save_stage place
