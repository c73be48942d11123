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

# Put each register bank's clock gate at the centre of its registers
# The global placement weighs a gate's enable logic as much as its bank, and
# the scan stage moves part of a bank to a copy of its gate, so a gate can
# stand well away from the registers it clocks. A memory's gate stays where
# the placer put it, because at the memory's clock pin it lengthened the
# tree by 8 ps.
set moved_gates {}
foreach inst [[block] getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]] || [string match {u_clock_ctrl.*} [core_name [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  if {!$count} {
    continue
  }
  set box [$inst getBBox]
  set target_x [expr {$x / $count - [$box getDX] / 2}]
  set target_y [expr {$y / $count - [$box getDY] / 2}]
  lassign [$inst getLocation] old_x old_y
  lappend moved_gates [um [expr {abs($target_x - $old_x) + abs($target_y - $old_y)}]]
  $inst setLocation $target_x $target_y
}
if {[llength $moved_gates]} {
  puts [format "clock gates: %d moved to the centre of their registers, %.1f um on average, %.1f um at most" \
    [llength $moved_gates] [expr {[tcl::mathop::+ {*}$moved_gates] / [llength $moved_gates]}] \
    [tcl::mathfunc::max {*}$moved_gates]]
} else {
  puts "clock gates: none in front of registers"
}

# Build the scan-enable trees
# A block that sets enable_tree_leaf gets each group's enable as a buffered
# tree over its own stripe (enable_tree.tcl), built here because the clock
# gates, whose SE pins it reaches too, have only now found their places.
if {[info exists enable_tree_leaf]} {
  source [file join [file dirname [info script]] join_regions.tcl]
  source [file join [file dirname [info script]] enable_tree.tcl]
  foreach port [get_ports {scan_en[*]}] {
    set name [get_full_name $port]
    set group [string trim [string range $name 7 end] {[]}]
    lassign [enable_tree_build [[[block] findBTerm $name] getNet] scan_enable_tree$group $enable_tree_leaf \
      $enable_tree_span $enable_tree_branch BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R] count sizes
    puts "scan-enable tree of group $group: $count buffers"
    foreach size $sizes {
      puts "  $size"
    }
  }
  global_connect
  detailed_placement
}

# Buffer every data and control port
# Each port then meets one buffer at its pin. The scan enables are held by
# case analysis in this mode, which the port buffering skips, so each gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port [get_ports {scan_en[*]}] {
  set name [get_full_name $port]
  set bterm [[block] findBTerm $name]
  set box [$bterm getBBox]
  set group [string trim [string range $name 7 end] {[]}]
  insert_buffer -net [$bterm getNet] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_enable_buffer$group -net_name scan_enable$group \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$box yMin]] - 1.0}]]
}
detailed_placement

# Repair slew, load and fanout
# A fifth of each slew limit and a tenth of each load limit are kept in
# hand for the routed wires. The scan enables are constant in both modes,
# so timing sees no transition on their trees and the repairs would skip or
# rework them. They are freed here, so that each group's enable gets a
# buffer tree over its own stripe, and held again after it.
unset_case_analysis [get_ports {scan_en[*]}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# Report the slowest SE pin of the enable trees
# Estimating the wires again here would change what the setup repair below
# sees, so a block without its own trees skips the report.
if {[info exists enable_tree_leaf]} {
  estimate_parasitics -placement
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -hierarchical */SE] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 250.0} {
      incr over
    }
  }
  puts [format "scan-enable slew: worst %.1f ps at SS (%s), %d SE pins over 250 ps" $worst $worst_pin $over]
}
set_case_analysis 0 [get_ports {scan_en[*]}]

# Keep the scan-enable trees as built
# Later repairs see them as constants and would restring them with weak
# inverters on long wires.
set kept 0
foreach port [get_ports {scan_en[*]}] {
  set nets [list [[[block] findBTerm [get_full_name $port]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "scan-enable trees: $kept buffers kept"

# Repair setup on the placement
# Repair rebuilds the ripple adders that synthesis left on the long paths
# and swaps threshold flavours, so the placed figure is judged after it.
repair_timing -setup -setup_margin 0
repair_design -slew_margin 20 -cap_margin 10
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
