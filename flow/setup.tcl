# Layout set-up

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. blocks $::env(LAYOUT_BLOCK).tcl]

# Kit views
set vt_flavours {R L SL}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x128.lef

proc liberty_files {corner} {
  set names {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name $names {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
    }
  }
  lappend files $::platform/lib/NLDM/fakeram_256x128.lib
  return $files
}

# Fill cells of every flavour
# Each row takes fillers of the threshold flavour of its neighbours, so all
# three flavours are offered.
set fillers {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Area growth
# Taps, repair and the clock tree are allowed 14% of the scanned cell area
# in the outline and the strips. The first routed pass grew by 16% and ended
# at 62.0% utilization.
set growth 1.14

# Corners and modes
# Stages up to placement time the functional mode at the slow corner. The
# clock tree stage and those after it time both modes at both corners.
set corners {slow}
set modes {func}
array set corner_code {slow SS fast FF}

proc read_libraries {} {
  foreach corner $::corners {
    foreach lib [liberty_files $::corner_code($corner)] {
      read_liberty $lib
    }
  }
}

# Read the constraints and wire values
proc read_constraints {} {
  array set sdc [list func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
  if {[llength $::corners] == 1 && [llength $::modes] == 1} {
    read_sdc $sdc(func)
  } else {
    foreach mode $::modes {
      read_sdc -mode $mode $sdc($mode)
    }
    foreach mode $::modes {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $::corner_code($corner)]
      }
    }
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

# Stage databases
proc load_stage {stage} {
  read_libraries
  read_db $::layout_dir/$stage/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::layout_dir/$stage
  write_db $::layout_dir/$stage/$stage.odb
}

proc report_file {stage name} {
  file mkdir $::layout_dir/$stage
  return $::layout_dir/$stage/$name
}

# Database handles
proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Place a row of pins along one edge, centred on a point of that edge
# Pins alternate between the two layers, each snapped to its own tracks.
proc place_pin_row {names edge centre pitch layers} {
  set die [[block] getDieArea]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set position [expr {$first + $index * $pitch}]
    if {$edge in {west east}} {
      set grid [lindex [track_grid $layer y] 0]
      set step [lindex [track_grid $layer y] 1]
      set position [expr {$grid + round(($position - $grid) / $step) * $step}]
      set x [expr {$edge eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] \
        -pin_size [list 0.48 $width] -force_to_die_boundary
    } else {
      set grid [lindex [track_grid $layer x] 0]
      set step [lindex [track_grid $layer x] 1]
      set position [expr {$grid + round(($position - $grid) / $step) * $step}]
      set y [expr {$edge eq "south" ? [um [$die yMin]] : [um [$die yMax]]}]
      place_pin -pin_name $name -layer $layer -location [list $position $y] \
        -pin_size [list $width 0.48] -force_to_die_boundary
    }
    incr index
  }
}

proc track_grid {layer axis} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  return [list [um [lindex $origins 0]] [um [expr {[lindex $origins 1] - [lindex $origins 0]}]]]
}

proc bus_bits {name width {low 0}} {
  set bits {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Name the unit that a cell works for
# Synthesis keeps hierarchical names on registers and instantiated cells
# only. Any other cell is taken to belong to the first named cell that its
# output reaches.
interp recursionlimit {} 20000
proc owner_name {inst} {
  set name [$inst getName]
  if {![string match _* $name]} {
    return $name
  }
  if {[info exists ::owners($name)]} {
    return $::owners($name)
  }
  set ::owners($name) ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set owner [owner_name [$load getInst]]
        if {$owner ne ""} {
          set ::owners($name) $owner
          return $owner
        }
      }
    }
  }
  return ""
}

# Drop the wrapper's instance from a name
proc core_name {name} {
  set length [string length $::core_prefix]
  if {$length && [string equal -length $length $::core_prefix $name]} {
    return [string range $name $length end]
  }
  return $name
}

# Tell which part of the capture region a cell belongs to
# Each lane group and its broadcast replica go together. The replica's
# registers are numbered across the groups: 13 bits a sample word, 9 chips.
proc capture_side {name} {
  if {![llength $::channel_lane_groups]} {
    return strip
  }
  set name [string map {\\ {}} $name]
  set group ""
  if {[regexp {^u_lanes\.g_lane\[(\d+)\]} $name -> lane]} {
    set group [expr {$lane / 16}]
  } elseif {[regexp {^u_lanes\.} $name]} {
    return channel
  } elseif {[regexp {^u_broadcast\.bc_(sum|diff)_[iq]\[(\d+)\]} $name -> kind bit]} {
    set group [expr {$bit / 13}]
  } elseif {[regexp {^u_broadcast\.bc_chips\[(\d+)\]} $name -> bit]} {
    set group [expr {$bit / 9}]
  } elseif {[regexp {^u_broadcast\.bc_(first|last)\[(\d+)\]} $name -> kind bit]} {
    set group $bit
  }
  if {$group ne "" && $group in $::channel_lane_groups} {
    return channel
  }
  return strip
}

proc instances_of {pattern} {
  set members {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp $pattern [core_name [owner_name $inst]]]} {
      lappend members $inst
    }
  }
  return $members
}
