# Region membership of new cells
#
# The placement regions hold their members and keep every other cell out,
# so a buffer that a later step adds for loads inside a region is pushed
# out to its edge by the legalizer, however near its loads it was made.
# Leaf clock buffers of the lanes piled up along the west strip's edge that
# way, 40 um from their registers and five within 1 um. A new cell joins
# the region that holds most of its loads, where more of them lie in one
# region than outside every region, and one that stands outside it moves to
# the centre of its loads. A cell whose loads lie mostly outside the regions
# moves to the one of them nearest their centre, since the centre itself
# can fall in a region, from which the legalizer once threw such a buffer
# 230 um away. The next legalizing step then places each among its loads.

# Load outside every region nearest to a point
proc enable_free_load {inst x y} {
  set nearest NULL
  set best 1e18
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load getGroup] ne "NULL"} {
        continue
      }
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $load
      }
    }
  }
  return $nearest
}

proc join_load_regions {insts} {
  set joined 0
  foreach inst $insts {
    set counts [dict create]
    set x 0
    set y 0
    set loads 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set group [$load getGroup]
        dict incr counts [expr {$group eq "NULL" ? "" : [$group getName]}]
        set box [$load getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr loads
      }
    }
    if {!$loads} {
      continue
    }
    set best ""
    set most 0
    dict for {name count} $counts {
      if {$count > $most} {
        set best $name
        set most $count
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {$best eq ""} {
      set free [enable_free_load $inst [expr {$x / $loads}] [expr {$y / $loads}]]
      if {$free ne "NULL"} {
        lassign [$free getLocation] free_x free_y
        $inst setLocation $free_x $free_y
      }
      continue
    }
    set group [[block] findGroup $best]
    $group addInst $inst
    set inside 0
    set box [$inst getBBox]
    foreach shape [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$shape xMin] && [$box xMax] <= [$shape xMax]
          && [$box yMin] >= [$shape yMin] && [$box yMax] <= [$shape yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $inst setLocation [expr {$x / $loads - [$box getDX] / 2}] [expr {$y / $loads - [$box getDY] / 2}]
    }
    incr joined
  }
  return $joined
}
