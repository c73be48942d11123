# Placement regions

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]

# Find the memory field and the middle channel between its rows
set field_x0 $core_x1
set field_x1 $core_x0
set channel_y0 $core_y0
set channel_y1 $core_y1
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set field_x0 [expr {min($field_x0, [um [$box xMin]])}]
  set field_x1 [expr {max($field_x1, [um [$box xMax]])}]
  if {[um [$box yMin]] <= $core_y0 + 0.01} {
    set channel_y0 [expr {max($channel_y0, [um [$box yMax]])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [um [$box yMin]])}]
  }
}
set halo 1.08
set channel_y0 [expr {$channel_y0 + $halo}]
set channel_y1 [expr {$channel_y1 - $halo}]

# Follow a net through buffers and inverters to the flops it reaches
proc reached_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[reached_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

proc driving_flop {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [list $inst]
  }
  if {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driving_flop [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return {}
}

# Find the through-bus stages by their wiring
# Stage 1 takes bus_in, stage 3 drives bus_out and stage 2 feeds stage 3.
set stage1 {}
set stage2 {}
set stage3 {}
foreach port [get_ports bus_in*] {
  set bterm [[block] findBTerm [get_full_name $port]]
  lappend stage1 {*}[reached_flops [$bterm getNet] 2]
}
foreach port [get_ports bus_out*] {
  set bterm [[block] findBTerm [get_full_name $port]]
  set flop [driving_flop [$bterm getNet] 2]
  lappend stage3 {*}$flop
  foreach input [lindex $flop 0] {
    set d [$input findITerm D]
    lappend stage2 {*}[driving_flop [$d getNet] 2]
  }
}
foreach stage {stage1 stage2 stage3} {
  set $stage [lsort -unique [set $stage]]
  if {[llength [set $stage]] != 520} {
    error "through-bus $stage has [llength [set $stage]] flops, expected 520"
  }
}

# Make a region and put the instances into it
proc make_region {name box members} {
  if {[llength $members] == 0} {
    error "region $name has no instances: its pattern matches nothing in the netlist"
  }
  set region [odb::dbRegion_create [block] $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-10s %4d instances in %.1f %.1f %.1f %.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}

# Through-bus stages
# Stages 1 and 3 stand in 6 um strips along their edges, well inside the
# 20 um allowed, and stage 2 at mid-width in the middle channel, so no stage
# path is longer than about half the core width. The west strip is kept
# apart from the capture region because the legalizer fails where regions
# overlap.
set bus_strip 6.048
make_region bus_west [list $core_x0 $core_y0 [expr {$core_x0 + $bus_strip}] $core_y1] $stage1
make_region bus_middle [list [expr {$middle_x - 10.0}] $channel_y0 \
  [expr {$middle_x + 10.0}] $channel_y1] $stage2
make_region bus_east [list [expr {$core_x1 - $bus_strip}] $core_y0 $core_x1 $core_y1] $stage3

# Capture logic in the west strip
set capture {}
set channel_lanes {}
foreach inst [instances_of {^(u_ingest|u_broadcast|u_lanes)\.}] {
  if {[capture_side [core_name [owner_name $inst]]] eq "strip"} {
    lappend capture $inst
  } else {
    lappend channel_lanes $inst
  }
}
set strip_x0 [expr {$core_x0 + $bus_strip}]
set strip_x1 [expr {$field_x0 - $halo}]
if {![llength $channel_lanes]} {
  make_region capture [list $strip_x0 $core_y0 $strip_x1 $core_y1] $capture
} else {
  # Hold the ingest at mid-height beside the sample pins
  # Its band takes the strips' 55% density, and the strip's lane groups
  # stand above and below it. The sweep controller stays free in the strip,
  # because it answers the beam port on the south edge within the port
  # budget.
  set ingest {}
  set others {}
  set ingest_area 0.0
  foreach inst $capture {
    set name [core_name [owner_name $inst]]
    if {[regexp {^u_ingest\.} $name] && ![regexp {^u_ingest\.u_sweep_ctrl\.} $name]} {
      lappend ingest $inst
      set master [$inst getMaster]
      set ingest_area [expr {$ingest_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      lappend others $inst
    }
  }
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set band [expr {$ingest_area * $growth / 0.55 / ($strip_x1 - $strip_x0) / 2.0}]
  make_region ingest [list $strip_x0 [expr {$middle_y - $band}] $strip_x1 [expr {$middle_y + $band}]] $ingest
  make_region capture [list $strip_x0 $core_y0 $strip_x1 [expr {$middle_y - $band}]] $others
  odb::dbBox_create [[block] findRegion capture] [dbu $strip_x0] [dbu [expr {$middle_y + $band}]] \
    [dbu $strip_x1] [dbu $core_y1]
}

# Lane groups in the west end of the middle channel
# They take the channel's height at the strips' 55% density once placement
# has added its growth. The ring logic then moves east of the middle bus
# stage, out of the way of the broadcast and the dumps.
if {[llength $channel_lanes]} {
  set lane_area 0.0
  foreach inst $channel_lanes {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set lane_length [expr {$lane_area * $growth / 0.55 / ($channel_y1 - $channel_y0)}]
  make_region lanes [list $field_x0 $channel_y0 [expr {$field_x0 + $lane_length}] $channel_y1] $channel_lanes
}

# Slow logic in the middle channel
# The ring node, bridge and registers run on the 8 ns ring clock or hold
# static configuration, and the path table and dividers have many cycles,
# so they leave the strips to the logic that has to be fast.
set third [expr {($field_x1 - $field_x0) / 3.0}]
set ring [instances_of {^(u_ring_node|u_regs|u_ring_reset_sync)\.}]
set ring_x0 $field_x0
set ring_x1 [expr {$field_x0 + $third}]
if {[llength $channel_lanes]} {
  set ring_x0 [expr {$middle_x + 10.0}]
  set ring_x1 [expr {$field_x1 - $third}]
}
make_region ring [list $ring_x0 $channel_y0 $ring_x1 $channel_y1] $ring
set slow [instances_of {^u_extractor\.(u_path_table|.*u_divider)}]
make_region slow [list [expr {$field_x1 - $third}] $channel_y0 $field_x1 $channel_y1] $slow

save_stage regions
