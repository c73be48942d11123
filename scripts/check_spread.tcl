# Shift clock spread and hold in each scan group

# Inputs: SPREAD_DEF, SPREAD_CORNER (SS or FF), SPREAD_CHAINS, and optionally SPREAD_SPEF
set def_file [expr {[info exists ::env(SPREAD_DEF)] ? $::env(SPREAD_DEF) : ""}]
set corner [expr {[info exists ::env(SPREAD_CORNER)] ? $::env(SPREAD_CORNER) : ""}]
set chain_file [expr {[info exists ::env(SPREAD_CHAINS)] ? $::env(SPREAD_CHAINS) : ""}]
set spef_file [expr {[info exists ::env(SPREAD_SPEF)] ? $::env(SPREAD_SPEF) : ""}]
set limit_ps 60.0
if {$def_file eq "" || $corner ni {SS FF} || $chain_file eq ""} {
  puts "spread: FAIL set SPREAD_DEF, SPREAD_CORNER (SS or FF) and SPREAD_CHAINS, and SPREAD_SPEF if extracted"
  exit 1
}
foreach {label file} [list DEF $def_file "chain list" $chain_file] {
  if {![file exists $file]} {
    puts "spread: FAIL missing $label $file"
    exit 1
  }
}

# Add up the stitched chain lengths of each group
set stitched [dict create 0 0 1 0 2 0 3 0]
set chain_lines 0
set chains [open $chain_file]
while {[gets $chains line] >= 0} {
  if {![regexp {^chain \d+ group (\d+) length (\d+)} $line -> group length]} {
    continue
  }
  if {![dict exists $stitched $group]} {
    puts "spread: FAIL chain list $chain_file names group $group"
    exit 1
  }
  dict incr stitched $group $length
  incr chain_lines
}
close $chains
if {!$chain_lines} {
  puts "spread: FAIL no chain line in $chain_file"
  exit 1
}
puts "spread: $chain_lines chains in $chain_file"
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's views at the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $def_file

# Read the shift constraints as sign-off does, with the tree built
set ::clock_tree_built 1
source constraints/shift.sdc
set_propagated_clock [all_clocks]

# Take the parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "spread: parasitics from $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "spread: parasitics estimated from placement"
}

# Measure each group's flops
# The late rising arrival at every flop's clock pin counts, derates included,
# so early and late variation are not added on top of the spread. A flop that
# no rising edge of its phase reaches is left out of the count, so the chain
# list shows it.
set failed 0
foreach group {0 1 2 3} {
  set arrivals {}
  foreach pin [all_registers -clock shift_clk$group -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    puts "spread: FAIL group $group has no flop on shift_clk$group"
    set failed 1
    continue
  }
  if {[llength $arrivals] != [dict get $stitched $group]} {
    puts "spread: FAIL group $group has [llength $arrivals] flops on shift_clk$group, the chain list stitches [dict get $stitched $group]"
    set failed 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set spread [expr {$latest - $earliest}]
  puts [format "spread: %s group %d, %d flops, %.1f to %.1f ps, spread %.1f ps" \
    $corner $group [llength $arrivals] $earliest $latest $spread]
  if {$spread > $limit_ps} {
    puts "spread: FAIL group $group spreads $spread ps, between $first and $last"
    set failed 1
  }
}

# Report shift hold within each group and across its boundaries
# Each pair of phases gets its worst hold path, the four boundaries (0 to 1,
# 1 to 2, 2 to 3 and 3 to 0) and the groups themselves first.
set pairs {{0 0} {1 1} {2 2} {3 3} {0 1} {1 2} {2 3} {3 0} {1 0} {2 1} {3 2} {0 3} {0 2} {2 0} {1 3} {3 1}}
foreach pair $pairs {
  lassign $pair from to
  set paths [find_timing_paths -path_delay min -from [get_clocks shift_clk$from] \
    -to [get_clocks shift_clk$to] -group_path_count 1]
  if {![llength $paths]} {
    puts [format "shift hold: %s group %d to %d, no path" $corner $from $to]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "shift hold: %s group %d to %d, slack %.1f ps, %s to %s" $corner $from $to $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "spread: FAIL hold in shift from group $from to group $to misses by [expr {-$slack}] ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "spread: PASS at $corner, every group within $limit_ps ps, its flop count that of the chain list, and shift hold met"
