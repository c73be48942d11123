# Floorplan

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_TOP)
read_constraints

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
set db [ord::get_db]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]
      && [[$inst findITerm CLK] getNet] ne [[[block] findBTerm test_clk] getNet]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set flop_growth [expr {$flop_growth + $twin_area - $area}]
  }
}

# Size the core
# The outline is frozen at RTL freeze: 330.480 x 220.320 um, the size that
# 62% utilization gave on the first full pass at LANES 16. The size that
# the netlist would ask for now is still computed and reported.
set utilization 0.62
set aspect 1.5
set core_area [expr {(($cell_area + $flop_growth) * $growth + $macro_area) / $utilization}]
set row_step 2.16
set column_step 0.432
set asked_height [expr {ceil(sqrt($core_area / $aspect) / $row_step) * $row_step}]
set asked_width [expr {round($asked_height * $aspect / $column_step) * $column_step}]
if {[llength $core_frozen]} {
  lassign $core_frozen core_width core_height
} else {
  set core_width $asked_width
  set core_height $asked_height
}
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Swap every flop for its scan twin
# The twin has SE and SI besides CLK, D and QN, so the instance is made anew
# under its own name. SE and SI stay open until the chains are stitched
# after the first placement. The test clock divider's flops make the shift
# clocks and stay as they are.
set swapped 0
set test_clock [[[block] findBTerm test_clk] getNet]
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $test_clock} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $term] connect $net
    }
  }
  incr swapped
}

# Report the outline
set report [open [report_file floorplan floorplan.txt] w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "scan growth      %10.1f um2 (%d flops)" $flop_growth $swapped]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "growth allowed   %10.2f" $growth]
puts $report [format "core             %10.3f x %.3f um (%s)" $core_width $core_height [expr {[llength $core_frozen] ? "frozen" : "from utilization"}]]
puts $report [format "core asked for   %10.3f x %.3f um" $asked_width $asked_height]
puts $report [format "utilization now  %10.1f %%" [expr {100 * ($cell_area + $flop_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat [report_file floorplan floorplan.txt]]

save_stage floorplan
