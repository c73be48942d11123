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

  # Free the scan enable trees for one repair
  # A block whose enable trees the placement stage built by geometry keeps
  # them as they are.
  if {![info exists enable_tree_leaf]} {
    # The placement stage built these trees with the enables freed and then
    # marked them to be kept, since the enables are constant in both modes and
    # later repairs would restring them. On the routed wires some still miss
    # the slew limit (368 ps at SS on a lane's enables), so for this repair the
    # marks and the case analysis on the enables are lifted, and the case
    # analysis is set again after it.
    set scan_enables [get_ports {scan_en[*]}]
    set enable_names {}
    foreach inst [[block] getInsts] {
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend enable_names "[$inst getName]/SE"
      }
    }
    set enable_pins [get_pins $enable_names]
    foreach mode $modes {
      set_mode $mode
      unset_case_analysis $scan_enables
      unset_case_analysis $enable_pins
    }
    set freed 0
    foreach net [[block] getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst [[block] getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
      }
    }
    puts "eco: [sta::max_slew_violation_count] slew misses with the scan enable trees freed ($freed buffers)"
    repair_design -slew_margin 10 -cap_margin 10
    set_mode func
    set_case_analysis 0 $scan_enables
    set_mode shift
    set_case_analysis 1 $enable_pins
  } else {
    repair_design -slew_margin 10 -cap_margin 10
  }

  # Repair with a hold margin that covers the detours of routed hold buffers
  # (a 5 ps margin ended 1.3 ps short at FF after routing)
  repair_timing -setup -setup_margin $setup_target
  repair_timing -hold -hold_margin 10

  # Mend the hold endpoints that routing may undo
  # One SI pin behind a sized-up launch register met the margin here and
  # still ended 2 ps short at FF in sign-off after routing, twice. Each
  # endpoint within 20 ps at the fast corner gets one buffer in front of its
  # pin, where setup has 60 ps of room for it. A block that sets
  # hold_eco_target closes hold by rounds on the routed wires instead (below).
  set mended 0
  foreach scene [expr {[info exists hold_eco_target] ? {} : {func_fast shift_fast}}] {
    foreach path_end [find_timing_paths -scene $scene -path_delay min -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 20.0] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin slack_max] < 60.0 || [get_property $path_end slack] >= 20.0} {
        continue
      }
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name hold_mend$mended -net_name hold_mend_net$mended
      incr mended
    }
  }
  puts "eco: $mended hold endpoints mended by hand"
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [report_file eco drc.rpt]
  filler_placement $fillers
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes [report_file eco after.rpt]
}

# Hold rounds on the routed wires
# A block that sets hold_eco_target repairs hold on the extracted wires of
# its routed layout, routes the new buffers, extracts again and repeats,
# until every scene holds the target or hold_eco_rounds rounds have run.
# Each round repairs to twice the target, since routing a new buffer's
# wires eats part of what it adds. The rounds take the place of the buffer
# before every endpoint within 20 ps.
proc worst_hold {} {
  set worst 1e9
  foreach mode $::modes {
    foreach corner $::corners {
      set worst [expr {min($worst, [worst_slack -min -scene ${mode}_$corner])}]
    }
  }
  return $worst
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

if {[info exists hold_eco_target]} {
  set round 0
  set rounds [open [report_file eco hold_rounds.rpt] w]
  puts $rounds [format "round %d: worst hold %.1f ps, %d hold buffers" $round [worst_hold] [hold_buffer_count]]
  while {[worst_hold] < $hold_eco_target && $round < $hold_eco_rounds} {
    incr round
    write_spef [report_file eco routed.spef]
    foreach inst [[block] getInsts] {
      if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    global_route -start_incremental
    read_spef [report_file eco routed.spef]
    repair_timing -hold -hold_margin [expr {2.0 * $hold_eco_target}]
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc [report_file eco drc.rpt]
    filler_placement $fillers
    global_connect
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    report_scenes [report_file eco round_$round.rpt]
    puts $rounds [format "round %d: worst hold %.1f ps, %d hold buffers" $round [worst_hold] [hold_buffer_count]]
  }
  close $rounds
  puts [exec cat [report_file eco hold_rounds.rpt]]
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
