# Cell owners for the unit picture

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(UNIT_MAP_DB)

# Find the first cell with a synthesis name that a cell's output reaches
# This differs from owner_name in passing through the buffers, gates and
# tie cells that the layout stages added under names of their own, because
# those names say nothing of the unit.
proc unit_owner {inst} {
  set name [$inst getName]
  if {[string match u_* $name]} {
    return $name
  }
  if {[info exists ::unit_owners($name)]} {
    return $::unit_owners($name)
  }
  set ::unit_owners($name) ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set owner [unit_owner [$load getInst]]
        if {$owner ne ""} {
          set ::unit_owners($name) $owner
          return $owner
        }
      }
    }
  }
  return ""
}

# Find the first cell with a synthesis name that drives a cell
# It names the cells whose outputs reach ports alone, such as the inverters
# behind the QN outputs of the last bus stage.
proc driver_owner {inst} {
  set name [$inst getName]
  if {[string match u_* $name]} {
    return $name
  }
  if {[info exists ::driver_owners($name)]} {
    return $::driver_owners($name)
  }
  set ::driver_owners($name) ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set owner [driver_owner [$driver getInst]]
      if {$owner ne ""} {
        set ::driver_owners($name) $owner
        return $owner
      }
    }
  }
  return ""
}

proc box_fields {box} {
  return [format "%.3f,%.3f,%.3f,%.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Write the outline, the ports and one row a cell
set csv [open $::env(UNIT_MAP_CSV) w]
puts $csv "instance,master,type,owner,x0,y0,x1,y1"
puts $csv "die,,DIE,,[box_fields [[block] getDieArea]]"
puts $csv "core,,CORE_AREA,,[box_fields [[block] getCoreArea]]"
foreach bterm [[block] getBTerms] {
  puts $csv "[$bterm getName],,PORT,,[box_fields [$bterm getBBox]]"
}
set rows 0
foreach inst [[block] getInsts] {
  set owner [unit_owner $inst]
  if {$owner eq ""} {
    set owner [driver_owner $inst]
  }
  set master [$inst getMaster]
  puts $csv "[$inst getName],[$master getName],[$master getType],$owner,[box_fields [$inst getBBox]]"
  incr rows
}
close $csv
puts "unit map: $rows cells written to $::env(UNIT_MAP_CSV)"
