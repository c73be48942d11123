# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
load_stage place

# Move the group roots beside the clock port
# The group muxes sit where the placer put them, beside the phase gates
# under the north edge, so clk first crossed the whole core on repeaters
# (170 to 200 ps) from its pin on the south edge. A block that names a port
# in clock_roots_port has the muxes and their select inverters stand just
# inside that port, side by side; only the shift clocks, timed on the
# 100 MHz phases, then cross the core.
if {[info exists clock_roots_port]} {
  set pin_box [[lindex [[[block] findBTerm $clock_roots_port] getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set moved 0
  foreach inst [[block] getInsts] {
    if {![regexp {u_group_mux\\\[(\d)\\\]\.(u_mux|u_select_inv)$} [$inst getName] -> group cell]} {
      continue
    }
    set offset [expr {($group - 1.5) * 4.0 + ($cell eq "u_mux" ? 0.0 : 1.5)}]
    $inst setLocation [expr {$x + [dbu $offset]}] $y
    incr moved
  }
  puts "clock roots: $moved cells moved beside $clock_roots_port"

  # Repeat each group's select net down to its mux
  # The selects come from the scan_en ports on the far edge. Timing holds
  # them constant, so no repair buffers them, and the bare wire reached the
  # muxes with 454 ps of slew at SS against 320 in the first partial
  # sign-off run. A buffer every select_repeater_spacing um, on the line
  # from the net's driver to the mux, drives the mux and its inverter.
  if {[info exists select_repeater_spacing]} {
    set repeaters 0
    foreach group {0 1 2 3} {
      set prefix "${core_prefix}u_clock_ctrl.u_group_mux\\\[$group\\\]"
      set mux [[block] findInst "$prefix.u_mux"]
      set inverter [[block] findInst "$prefix.u_select_inv"]
      if {$mux eq "NULL" || $inverter eq "NULL"} {
        error "no group mux or select inverter of group $group"
      }
      set select [[$mux findITerm A2] getNet]
      if {$select ne [[$inverter findITerm A] getNet]} {
        error "group $group: the mux select and its inverter are on different nets"
      }
      set driver [$select getFirstOutput]
      if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
      } else {
        set box [[lindex [[lindex [$select getBTerms] 0] getBPins] 0] getBBox]
      }
      set from [list [um [$box xCenter]] [um [$box yCenter]]]
      set box [$mux getBBox]
      set to [list [um [$box xCenter]] [um [$box yCenter]]]
      set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      set count [expr {int(ceil($distance / $select_repeater_spacing))}]
      # From the mux back to the driver: each new buffer drives the last one.
      # The enable nets are kept from the repairs, and so are the repeaters.
      set kept [$select isDoNotTouch]
      set touched [list $select [$select isDoNotTouch] $mux [$mux isDoNotTouch] $inverter [$inverter isDoNotTouch]]
      foreach {object flag} $touched {
        $object setDoNotTouch 0
      }
      set loads [list [get_pins "[$mux getName]/A2"] [get_pins "[$inverter getName]/A"]]
      for {set step $count} {$step > 0} {incr step -1} {
        set fraction [expr {double($step - 1) / $count}]
        set location [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        set name select_repeater${group}_$step
        insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R -location $location \
          -buffer_name $name -net_name ${name}_net
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        set buffer [[$net getFirstOutput] getInst]
        lappend touched $net $kept $buffer $kept
        set loads [list [get_pins "[$buffer getName]/A"]]
        incr repeaters
      }
      foreach {object flag} $touched {
        $object setDoNotTouch $flag
      }
      puts "select of group $group: $count repeaters over [format %.0f $distance] um"
    }
  }
  detailed_placement
}

# Build the trees
# Each group mux drives its own tree, and the gates and the ring mux below
# it are balanced as branches of that tree. Gates are not copied, so every
# group keeps exactly one mux at its root.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew [expr {[info exists cts_max_skew] ? $cts_max_skew : 30}] -no_gate_clones

# Put the leaf buffers into the regions of their registers
# The tree builder makes them outside every placement region, so the
# legalizer would push a lane's leaf buffers out to the region's edge.
# Buffers higher in the tree stay where the tree builder put them.
if {[info exists join_regions] && $join_regions} {
  source [file join [file dirname [info script]] join_regions.tcl]
  set tree_buffers {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkinv* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_buffers $inst
        break
      }
    }
  }
  puts "clock tree: [join_load_regions $tree_buffers] of [llength $tree_buffers] leaf buffers joined their registers' regions"
  detailed_placement
}

# Time the trees as built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Size each clock gate to its branch
# The tree builder leaves a gate driving up to a whole sink cluster. A gate
# whose loads see more than 50 ps of slew at the slow corner moves up one
# size, up to ICGx5, so that the clock pins keep sign-off's 60 ps at the
# typical corner after routing.
set gate_slew_limit 50.0
set gate_sizes {1 2 3 4 5}
for {set round 0} {$round < [llength $gate_sizes]} {incr round} {
  set resized 0
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICGx*"] {
    if {![regexp {^ICGx(\d)_(ASAP7_75t_\w+)$} [get_property $cell ref_name] -> size flavour]
        || [string match {u_clock_ctrl.*} [core_name [get_full_name $cell]]]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set next [lsearch -exact $gate_sizes $size]
    if {$worst > $gate_slew_limit && $next >= 0 && $next + 1 < [llength $gate_sizes]} {
      replace_cell $cell ICGx[lindex $gate_sizes [expr {$next + 1}]]_$flavour
      incr resized
    }
  }
  puts "clock gates: $resized resized in round [expr {$round + 1}]"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

# Even out each group's tree
# A block that sets clock_balance_unit sizes up the leaves with slow edges
# at their registers and then evens out the branches of each group's tree
# and the four group roots by delay (clock_balance.tcl). The ring mux and
# the gates are branches of their group's tree.
if {[info exists clock_balance_unit]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  clock_leaf_slew $clock_leaf_slew {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} 3
  set roots {}
  foreach group {0 1 2 3} {
    set root [[block] findInst "${core_prefix}u_clock_ctrl.u_group_mux\\\[$group\\\].u_mux"]
    if {$root eq "NULL"} {
      error "no clock mux of group $group"
    }
    lappend roots $root
  }
  set pads [clock_balance $roots {0 1 2 3} clk func func_slow shift shift_slow shift_fast shift_clk* \
    $clock_balance_tolerance $clock_balance_unit 0.6 BUFx2_ASAP7_75t_L $clock_balance_rounds 10.0]
  puts "clock balance: $pads buffers in all"
  # A block that names clock_reference_clock brings that clock's own
  # registers to the mean of the groups' registers (clock_balance.tcl),
  # before the repairs, which would otherwise put hold buffers on the ports
  # against the early reference
  if {[info exists clock_reference_clock]} {
    set pads [clock_reference_delay $clock_reference_clock shift_clk* shift shift_slow BUFx2_ASAP7_75t_L \
      $clock_balance_unit 12]
    puts "clock reference: $pads buffers"
  }
  set_mode func
}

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

# Even out the trees again after the repairs
# Legalizing thousands of repair buffers among the lanes moved their leaf
# buffers and pads, and group 0 came out 79 ps wide against 30 before the
# repairs. The branches are evened out once more and hold repaired again.
if {[info exists clock_balance_unit]} {
  set pads [clock_balance $roots {0 1 2 3} clk func func_slow shift shift_slow shift_fast shift_clk* \
    $clock_balance_tolerance $clock_balance_unit 0.6 BUFx2_ASAP7_75t_L $clock_balance_rounds 10.0]
  puts "clock balance after the repairs: $pads buffers"
  # and the reference registers follow the groups' mean again
  if {[info exists clock_reference_clock]} {
    set pads [clock_reference_delay $clock_reference_clock shift_clk* shift shift_slow BUFx2_ASAP7_75t_L \
      $clock_balance_unit 12]
    puts "clock reference: $pads buffers"
  }
  set_mode func
  repair_timing -hold -hold_margin 5
  detailed_placement
}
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

# Report the shift clock spread and the port register skew
# Estimated wires only, so that the tree can be judged before routing. Each
# flop is traced up its tree to tell gated from free branches, and the depth
# of each gate counts the tree's cells above it.

# Read a pin's rising arrival in one scene, from the clock's own edge
proc rising_arrival {scene pin clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    return {}
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Trace a clock pin up to its group mux
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

proc branch_of {iterm} {
  set depth 0
  set gate ""
  while {[set driver [driver_of $iterm]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {*u_group_mux*} [$inst getName]]} {
      break
    } elseif {[string match ICG* $master]} {
      set gate [$inst getName]
      set depth 0
      set iterm [$inst findITerm CLK]
    } elseif {[string match {*u_ring_mux*} [$inst getName]]} {
      set iterm [$inst findITerm A1]
    } elseif {[set iterm [$inst findITerm A]] ne "NULL"} {
      incr depth
    } else {
      break
    }
  }
  return [list $gate $depth]
}

# Measure each group's shift clock at its flops
set spread_limit 60.0
set port_limit 30.0
set clock_report [open [report_file cts clock_spread.rpt] w]
puts $clock_report [format "%-11s %5s %6s %6s %5s %6s %9s %9s %9s %9s %9s" \
  scene group flops gated gates depth earliest latest spread free gated]
set_mode shift
set_propagated_clock [all_clocks]
foreach scene {shift_slow shift_fast} {
  foreach group {0 1 2 3} {
    set gates [dict create]
    set arrivals {}
    set free_sum 0.0
    set free_count 0
    set gated_sum 0.0
    set gated_count 0
    foreach pin [all_registers -clock shift_clk$group -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [rising_arrival $scene $pin shift_clk$group]
      if {$arrival eq ""} {
        continue
      }
      set late [lindex $arrival 1]
      lappend arrivals $late
      lassign [branch_of [$inst findITerm CLK]] gate
      if {$gate eq ""} {
        set free_sum [expr {$free_sum + $late}]
        incr free_count
      } else {
        if {![dict exists $gates $gate]} {
          set gate_inst [[block] findInst $gate]
          dict set gates $gate [lindex [branch_of [$gate_inst findITerm CLK]] 1]
        }
        set gated_sum [expr {$gated_sum + $late}]
        incr gated_count
      }
    }
    if {![llength $arrivals]} {
      puts $clock_report [format "%-11s %5d no flop reached by a rising edge of shift_clk%d" $scene $group $group]
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set depths [lsort -integer -unique [dict values $gates]]
    puts $clock_report [format "%-11s %5d %6d %6d %5d %6s %9.1f %9.1f %9.1f %9s %9s" $scene $group \
      [llength $arrivals] $gated_count [dict size $gates] \
      [expr {[llength $depths] ? "[lindex $depths 0]-[lindex $depths end]" : "-"}] \
      $earliest $latest [expr {$latest - $earliest}] \
      [expr {$free_count ? [format %.1f [expr {$free_sum / $free_count}]] : "-"}] \
      [expr {$gated_count ? [format %.1f [expr {$gated_sum / $gated_count}]] : "-"}]]
    if {$latest - $earliest > $spread_limit} {
      puts "MISS: $scene group $group shift clock spread [format %.1f [expr {$latest - $earliest}]] ps, over $spread_limit ps"
    }
  }
}

# Find the registers on the clk ports' paths
set_mode func
set_propagated_clock [all_clocks]
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|ring_.*|test_.*|rst_n|scan_en\[.*)$} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match ring_* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne "" && [regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}
# Measure their clk arrival against its mean
# Each arrival is midway between early and late, as the port budgets count it.
puts $clock_report ""
puts $clock_report [format "%-11s %9s %9s %9s %9s %9s" scene registers mean below above limit]
foreach scene {func_slow func_fast} {
  set arrivals {}
  dict for {name pin} $port_registers {
    set arrival [rising_arrival $scene $pin clk]
    if {$arrival ne ""} {
      lappend arrivals [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
  }
  if {![llength $arrivals]} {
    puts $clock_report [format "%-11s no port register reached by clk" $scene]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set below [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
  set above [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  puts $clock_report [format "%-11s %9d %9.1f %9.1f %9.1f %9.1f" $scene [llength $arrivals] $mean $below $above $port_limit]
  if {max($below, $above) > $port_limit} {
    puts "MISS: $scene port registers lie up to [format %.1f [expr {max($below, $above)}]] ps from their mean, over $port_limit ps"
  }
}
close $clock_report
puts [exec cat [report_file cts clock_spread.rpt]]

save_stage cts
