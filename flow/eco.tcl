# Routed repair

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
load_stage route

# Setup to keep in hand
# Sign-off's extraction and port references read up to 11 ps harsher than
# this flow's on some port paths, so the routed repair aims at 15 ps.
set setup_target 15.0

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
      if {$hold < 0 || $setup < $::setup_target} {
        incr misses
      }
    }
  }
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  puts $report "slew misses $slew, load misses $load"
  close $report
  puts [exec cat $file]
  return [expr {$misses + $slew + $load}]
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Time the extracted wires
file delete [report_file eco after.rpt] [report_file eco drc.rpt] [report_file eco routed.spef]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [report_scenes [report_file eco before.rpt]]
set cells_before [cell_names]

# Repair what extraction shows
# Slew, load, setup and hold are repaired on the extracted wires. The
# incremental route drops the extracted parasitics, so they are written out
# and read back for the repair, which otherwise sees global routes that read
# up to 70 ps kinder to hold and a few ps kinder to setup.
if {$before > 0} {
  write_spef [report_file eco routed.spef]
  foreach inst [[block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  read_spef [report_file eco routed.spef]

  # Re-centre the scan enable trees
  # Buffers of the scan enable trees can stand far from what they drive (one
  # stood 95 um from its lane's registers and gave 368 ps of slew at SS, and
  # one 80 um from the buffers below it), and repair_design neither moves nor
  # splits them. Each tree buffer goes to the centre of its loads, the
  # leaves first and then each level above them, and its wires are routed
  # again.
  proc signal_loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend result $iterm
      }
    }
    return $result
  }
  set tree [dict create]
  set level 0
  set added 1
  while {$added} {
    set added 0
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {[dict exists $tree $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pins [signal_loads $net]
      set inside [llength $pins]
      foreach pin $pins {
        if {[[$pin getMTerm] getName] eq "SE" || [dict exists $tree [[$pin getInst] getName]]} {
          incr inside -1
        }
      }
      if {[llength $pins] && $inside == 0} {
        dict set tree $name $level
        incr added
      }
    }
    incr level
  }
  set moved 0
  foreach {name level} [lsort -stride 2 -index 1 -integer $tree] {
    set inst [[block] findInst $name]
    set pins [signal_loads [[$inst findITerm Y] getNet]]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    lassign [$inst getLocation] inst_x inst_y
    if {hypot($x - $inst_x, $y - $inst_y) > [dbu 20.0]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [$pin_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$pin_net getWire]
        }
      }
      incr moved
    }
  }
  puts "eco: moved $moved of [dict size $tree] scan-enable tree buffers to their loads"

  # Repair with a hold margin that covers the detours of routed hold buffers
  # (a 5 ps margin ended 1.3 ps short at FF after routing)
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_target
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [report_file eco drc.rpt]
  filler_placement $fillers
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes [report_file eco after.rpt]
}

# List what the repair changed
set cells_after [cell_names]
set changes [open [report_file eco changes.rpt] w]
set added 0
set resized 0
set removed 0
dict for {name master} $cells_after {
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    puts $changes "added   $name $master"
    incr added
  } elseif {[dict get $cells_before $name] ne $master} {
    puts $changes "resized $name [dict get $cells_before $name] -> $master"
    incr resized
  }
}
dict for {name master} $cells_before {
  if {![regexp {^(FILLER|DECAP)} $master] && ![dict exists $cells_after $name]} {
    puts $changes "removed $name $master"
    incr removed
  }
}
puts $changes "added $added, resized $resized, removed $removed"
close $changes
puts "eco: added $added, resized $resized, removed $removed cells"

save_stage eco
