# Macro placement

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

# Find the memories by master and hierarchy
set store {}
set table {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [core_name [string map {\\ {}} [$inst getName]]]
  if {[regexp {^u_store\.[^\[]*\[(\d+)\]} $name -> bank]} {
    dict set store $bank $inst
  } elseif {[regexp {^u_table\.[^\[]*\[(\d+)\]} $name -> bank]} {
    dict set table $bank $inst
  } else {
    error "memory $name belongs to neither the store nor the table"
  }
}
if {[dict size $store] != 16 || [dict size $table] != 4} {
  error "found [dict size $store] store and [dict size $table] table memories, expected 16 and 4"
}

# Size the strips from their own logic
# The lanes, broadcast and ingest fill the west strip and the extractor the
# east strip, each at 55% local density once placement has added its
# growth. What is left of the width goes to
# the pin channels, never below 16 um so that each channel row keeps 14 um
# beside the halos and gets taps. Each strip is at least 12 um wide, so the
# through-bus stage along its edge has rows beside the memory rows.
set strip_density 0.55
set west_area 0.0
foreach inst [instances_of {^(u_ingest|u_broadcast|u_lanes)\.}] {
  if {[capture_side [core_name [owner_name $inst]]] ne "strip"} {
    continue
  }
  set master [$inst getMaster]
  set west_area [expr {$west_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set east_area 0.0
foreach inst [instances_of {^u_extractor\.}] {
  set master [$inst getMaster]
  set east_area [expr {$east_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set memory_width 16.72
set memory_height 84.0
set pair_count 5
set min_strip 12.0
set west_width [expr {max($min_strip, $west_area * $growth / $strip_density / $core_height)}]
set east_width [expr {max($min_strip, $east_area * $growth / $strip_density / $core_height)}]
set halo 1.08
set min_channel 16.2
set spare [expr {$core_x1 - $core_x0 - $west_width - $east_width - 2 * $pair_count * $memory_width}]
set channel [expr {$spare / $pair_count}]
if {$channel < $min_channel} {
  set channel $min_channel
  set strips [expr {$core_x1 - $core_x0 - 2 * $pair_count * $memory_width - $pair_count * $channel}]
  if {$west_area + $east_area > 0} {
    set west_width [expr {$strips * $west_area / ($west_area + $east_area)}]
  } else {
    set west_width [expr {$strips / 2.0}]
  }
}
set site 0.054
set channel [expr {floor($channel / $site) * $site}]
set field_x0 [expr {$core_x0 + round($west_width / $site) * $site}]

# Place the rows of facing pairs
# Each pair has its left memory mirrored so that both pin edges face the
# channel between them. The table pair stands at the east end of each row,
# beside the extractor.
set north [list [dict get $store 1] [dict get $store 0] [dict get $store 3] [dict get $store 2] \
  [dict get $store 5] [dict get $store 4] [dict get $store 7] [dict get $store 6] \
  [dict get $table 1] [dict get $table 0]]
set south [list [dict get $store 9] [dict get $store 8] [dict get $store 11] [dict get $store 10] \
  [dict get $store 13] [dict get $store 12] [dict get $store 15] [dict get $store 14] \
  [dict get $table 3] [dict get $table 2]]
set pair_pitch [expr {2 * $memory_width + $channel}]
foreach row [list $north $south] y [list [expr {$core_y1 - $memory_height}] $core_y0] {
  foreach {left right} $row pair {0 1 2 3 4} {
    set x [expr {$field_x0 + $pair * $pair_pitch}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list [expr {$x + $memory_width + $channel}] $y] -orientation R0 -exact
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
  }
}

# Cut the rows and insert taps
# Taps every 25 um in alternate rows leave no cell farther than the kit's
# 30 um from a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Reserve the pin channels for their banks
# The channel rows are capped at 60% so that each bank keeps room for its
# own logic and the hold buffers that the memory inputs need.
set field_x1 [expr {$field_x0 + $pair_count * $pair_pitch}]
foreach pair {0 1 2 3 4} {
  set x [expr {$field_x0 + $pair * $pair_pitch + $memory_width + $halo}]
  foreach y [list $core_y0 [expr {$core_y1 - $memory_height}]] {
    create_blockage -region [list $x $y [expr {$x + $channel - 2 * $halo}] [expr {$y + $memory_height}]] -max_density 60
  }
}

# Report the field
set report [open [report_file macros macros.txt] w]
puts $report [format "west strip   %8.2f um (%.0f um2 of lanes, broadcast and ingest)" [expr {$field_x0 - $core_x0}] $west_area]
puts $report [format "east strip   %8.2f um (%.0f um2 of extractor)" [expr {$core_x1 - $field_x1}] $east_area]
puts $report [format "pin channel  %8.2f um" $channel]
puts $report [format "middle       %8.2f um" [expr {$core_height - 2 * $memory_height}]]
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat [report_file macros macros.txt]]

save_stage macros
