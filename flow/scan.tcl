# Scan groups and chains

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

# Place for the first time
# The groups are cut from this placement, so it is the timing-driven one
# and the placement stage only refines it.
global_placement -timing_driven -density 0.62 -skip_io

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {^ICGx} [[$inst getMaster] getName]]
}

# Find the group clocks and scan enables
set group_clock {}
set mux_pins {}
foreach inst [[block] getInsts] {
  if {[regexp {u_group_mux\[(\d)\]\.(u_mux|u_select_inv)$} [plain_name $inst] -> group cell]} {
    if {$cell eq "u_mux"} {
      dict set group_clock $group [output_net $inst]
    }
    foreach iterm [$inst getITerms] {
      lappend mux_pins $iterm
    }
  }
}
if {[dict size $group_clock] != 4} {
  error "found [dict size $group_clock] group clock muxes, expected 4"
}
set scan_enable {}
for {set group 0} {$group < 4} {incr group} {
  dict set scan_enable $group [[[block] findBTerm "scan_en\[$group\]"] getNet]
}

# Collect what hangs on group 0's clock
# Registers and the ring mux hang on it directly, the others behind a
# clock gate. A gate that clocks a memory follows the memory.
set root_flops {}
set gates {}
set ring_mux {}
foreach iterm [loads [dict get $group_clock 0]] {
  set inst [$iterm getInst]
  if {[is_flop $inst]} {
    lappend root_flops $inst
  } elseif {[is_gate $inst]} {
    lappend gates $inst
  } elseif {[regexp {u_ring_mux\.u_mux$} [plain_name $inst]]} {
    set ring_mux $inst
    set ring_pin $iterm
  } else {
    error "group 0's clock drives [plain_name $inst] of [[$inst getMaster] getName], which is neither register, gate nor ring mux"
  }
}
set ring_flops {}
if {$ring_mux ne ""} {
  foreach iterm [loads [output_net $ring_mux]] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend ring_flops $inst
    } else {
      error "the ring clock drives [plain_name $inst], which is no register"
    }
  }
}

# Cut the stripes
# Registers are dealt out to the groups in order of x, a quarter each, so
# the counts match even where a column of registers shares one x. The ring
# registers all go to the group of their mux because they share one tree,
# and the other groups take their share of the rest.
set entries {}
foreach inst $root_flops {
  lappend entries [list [centre_x $inst] [um [lindex [$inst getLocation] 1]] $inst]
}
foreach gate $gates {
  foreach iterm [loads [output_net $gate]] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend entries [list [centre_x $inst] [um [lindex [$inst getLocation] 1]] $inst]
    }
  }
}
set entries [lsort -real -index 1 $entries]
set entries [lsort -real -index 0 $entries]
set total [expr {[llength $entries] + [llength $ring_flops]}]
set ring_group -1
if {$ring_mux ne ""} {
  set before 0
  foreach entry $entries {
    if {[lindex $entry 0] < [centre_x $ring_mux]} {
      incr before
    }
  }
  set ring_group [expr {min(3, 4 * $before / $total)}]
}
set group_of [dict create]
set boundaries {}
set index 0
for {set group 0} {$group < 4} {incr group} {
  set share [expr {($group + 1) * $total / 4 - $group * $total / 4}]
  if {$group == $ring_group} {
    set share [expr {$share - [llength $ring_flops]}]
  }
  set last [expr {$group == 3 ? [llength $entries] : $index + $share}]
  for {} {$index < $last} {incr index} {
    dict set group_of [lindex $entries $index 2] $group
  }
  if {$group < 3} {
    lappend boundaries [expr {([lindex $entries [expr {$index - 1}] 0] + [lindex $entries $index 0]) / 2.0}]
  }
}
foreach inst $ring_flops {
  dict set group_of $inst $ring_group
}
proc stripe {x} {
  set group 0
  foreach boundary $::boundaries {
    if {$x >= $boundary} {
      incr group
    }
  }
  return $group
}

# Move a clock pin to another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Re-home registers, gates and the ring mux to their stripe's clock
set members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst $root_flops {
  set group [dict get $group_of $inst]
  move_pin [$inst findITerm CLK] [dict get $group_clock $group]
  dict lappend members $group $inst
}
if {$ring_mux ne ""} {
  move_pin $ring_pin [dict get $group_clock $ring_group]
  foreach inst $ring_flops {
    dict lappend members $ring_group $inst
  }
}

# Split gates whose registers lie in several stripes
# Each stripe gets its own copy of the gate, so every register stays on the
# tree of the stripe it stands in.
set copies 0
foreach gate $gates {
  set by_group [dict create]
  set memory_group ""
  foreach iterm [loads [output_net $gate]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set memory_group [stripe [centre_x $inst]]
    } elseif {[is_flop $inst]} {
      dict lappend by_group [dict get $group_of $inst] $iterm
    } else {
      error "gate [plain_name $gate] drives [plain_name $inst], which is no register"
    }
  }
  if {$memory_group ne ""} {
    if {[dict size $by_group] > 0} {
      error "gate [plain_name $gate] clocks a memory and registers"
    }
    set home $memory_group
  } else {
    set home [lindex [lsort -integer [dict keys $by_group]] 0]
    set largest 0
    dict for {group pins} $by_group {
      if {[llength $pins] > $largest} {
        set largest [llength $pins]
        set home $group
      }
    }
  }
  move_pin [$gate findITerm CLK] [dict get $group_clock $home]
  move_pin [$gate findITerm SE] [dict get $scan_enable $home]
  dict for {group pins} $by_group {
    foreach iterm $pins {
      dict lappend members $group [$iterm getInst]
    }
    if {$group == $home} {
      continue
    }
    # A copy extends the database name of its original, escapes included, so
    # that the netlist, the DEF and the parasitics all name it alike
    set name "[$gate getName]_group$group"
    set copy [odb::dbInst_create [block] [$gate getMaster] $name]
    set net [odb::dbNet_create [block] "${name}_clk"]
    [$copy findITerm CLK] connect [dict get $group_clock $group]
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [dict get $scan_enable $group]
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      move_pin $iterm $net
    }
    set x 0
    set y 0
    foreach iterm $pins {
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "gates split into $copies more copies"

# Re-home the remaining scan-enable loads by their stripe
# Group 0's own mux keeps scan_en[0]. An inverter or buffer between the port
# and its loads, as synthesis leaves in front of the memories' access
# enables, gets one copy a stripe so that each load hears its own group. A
# load that drives a memory takes the memory's group, which may lie across a
# stripe boundary from the load itself, or its enable would be timed from
# one phase into another.
proc load_group {inst} {
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach sink [loads $net] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        return [stripe [centre_x [$sink getInst]]]
      }
    }
  }
  return [stripe [centre_x $inst]]
}

set moved 0
set copied 0
foreach iterm [loads [dict get $scan_enable 0]] {
  set inst [$iterm getInst]
  if {$iterm in $mux_pins || [is_gate $inst]} {
    continue
  }
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    move_pin $iterm [dict get $scan_enable [load_group $inst]]
    incr moved
    continue
  }
  set by_group [dict create]
  set output [output_net $inst]
  foreach load [loads $output] {
    dict lappend by_group [load_group [$load getInst]] $load
  }
  dict for {group pins} $by_group {
    set name "[$inst getName]_group$group"
    set copy [odb::dbInst_create [block] [$inst getMaster] $name]
    set net [odb::dbNet_create [block] "${name}_out"]
    [$copy findITerm A] connect [dict get $scan_enable $group]
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $pins {
      move_pin $load $net
      set location [[$load getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    incr copied
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "moved $moved scan-enable loads, made $copied copies of the cells in front of others"

# Connect each register's scan enable
dict for {group flops} $members {
  foreach inst $flops {
    set se [$inst findITerm SE]
    if {[$se getNet] ne "NULL"} {
      $se disconnect
    }
    $se connect [dict get $scan_enable $group]
  }
}

# Stitch the chains
# Each group is cut into columns of equal count, one a chain, west to east.
# A chain runs down the west half of its column and back up the east half,
# so both of its ends lie under the north edge, beside its scan ports.
set chain_count [llength [get_ports scan_in*]]
set per_group [expr {$chain_count / 4}]
set longest 0
set chain_report [open [report_file scan chains.txt] w]
proc qn_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [block] "[plain_name $inst]_scan"]
  }
  return [$qn getNet]
}

# Keep crossing registers off the chain ends
# A ring-domain register, a synchronizer stage or a bridge request or answer
# register at either end would carry a clock-domain crossing to or from a
# scan port, which is timed on clk. The register of that half of the chain
# that stands nearest the north edge and crosses nothing takes its place.
set ring_domain [dict create]
foreach inst $ring_flops {
  dict set ring_domain [$inst getName] 1
}
proc crosses {inst} {
  if {[dict exists $::ring_domain [$inst getName]]} {
    return 1
  }
  return [regexp {u_bridge\.(request_|answer_|slot_|u_request_sync|u_answer_sync)|u_(ring_)?reset_sync\.} [plain_name $inst]]
}
proc clear_ends {order} {
  set half [expr {[llength $order] / 2}]
  set last [expr {[llength $order] - 1}]
  if {[crosses [lindex $order 0]]} {
    set best [highest $order 0 $half]
    if {$best < 0} {
      set best [highest $order 0 $last]
    }
    set order [linsert [lreplace $order $best $best] 0 [lindex $order $best]]
  }
  if {[crosses [lindex $order end]]} {
    set best [highest $order $half $last]
    if {$best < 0} {
      set best [highest $order 1 $last]
    }
    set order [concat [lreplace $order $best $best] [list [lindex $order $best]]]
  }
  return $order
}

# Find the register nearest the north edge among those of a stretch of the
# chain that cross no domain
proc highest {order first last} {
  set best -1
  set best_y 0
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $order $index]
    set y [lindex [$inst getLocation] 1]
    if {![crosses $inst] && ($best < 0 || $y > $best_y)} {
      set best $index
      set best_y $y
    }
  }
  return $best
}

set port_x [dict create]
dict for {group flops} $members {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [centre_x $inst] [um [lindex [$inst getLocation] 1]] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set count [llength $by_x]
  set stripe_x0 [lindex $by_x 0 0]
  set stripe_x1 [lindex $by_x end 0]
  dict set port_x "scan_en\[$group\]" [expr {($stripe_x0 + $stripe_x1) / 2.0}]
  for {set chain 0} {$chain < $per_group} {incr chain} {
    set column [lrange $by_x [expr {$chain * $count / $per_group}] [expr {($chain + 1) * $count / $per_group - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }
    set order [clear_ends $order]
    set index [expr {$group * $per_group + $chain}]
    set scan_in [[block] findBTerm "scan_in\[$index\]"]
    set scan_out [[block] findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [qn_net $inst]
    }
    $scan_out disconnect
    $scan_out connect $net
    dict set port_x "scan_in\[$index\]" [centre_x [lindex $order 0]]
    dict set port_x "scan_out\[$index\]" [centre_x [lindex $order end]]
    set longest [expr {max($longest, [llength $order])}]
    set head [lindex $order 0]
    set tail [lindex $order end]
    puts $chain_report [format "chain %d group %d length %d first %s at %.1f %.1f last %s at %.1f %.1f" \
      $index $group [llength $order] [plain_name $head] [centre_x $head] [um [lindex [$head getLocation] 1]] \
      [plain_name $tail] [centre_x $tail] [um [lindex [$tail getLocation] 1]]]
  }
}
close $chain_report

# Remove the drivers that tied the scan outputs low
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "removed $removed drivers left without load"

# Connect the supply pins of the new copies
global_connect

# Move the scan ports above their chain ends
# Each port goes to the x of the register it meets, and is pushed east only
# as far as it must to keep 0.48 um from its neighbours and from the ring
# and test ports already on the north edge.
set die [[block] getDieArea]
set top [um [$die yMax]]
set taken {}
foreach bterm [[block] getBTerms] {
  set box [$bterm getBBox]
  if {![string match scan_* [$bterm getName]] && [um [$box yMax]] >= $top - 0.01} {
    lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set wanted {}
dict for {name x} $port_x {
  lappend wanted [list $x $name]
}
set x [um [$die xMin]]
set index 0
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry target name
  set x [expr {max($target, $x + 0.48)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $taken {
      if {abs($x - $other) < 0.479} {
        set x [expr {$other + 0.48}]
        set moved 1
      }
    }
  }
  if {$x > $core_x1} {
    error "no room for $name on the north edge"
  }
  place_pin_row [list $name] north $x 0.48 [lindex {M5 M7} [expr {$index % 2}]]
  incr index
}

# Report the groups
set report [open [report_file scan groups.txt] w]
puts $report [format "boundaries %s um" [join [lmap boundary $boundaries {format %.2f $boundary}] " "]]
set counts {}
dict for {group flops} $members {
  lappend counts [llength $flops]
  puts $report [format "group %d %6d registers" $group [llength $flops]]
}
set mean [expr {double([tcl::mathop::+ {*}$counts]) / 4}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]) / $mean}]
puts $report [format "spread %.2f %% of the mean, longest chain %d" $spread $longest]
close $report
puts [exec cat [report_file scan groups.txt]]
# Stop on unbalanced groups, and report chains over the limit
# The chain count is a port count of the netlist, so a chain over 450
# registers is reported for the RTL and the layout goes on.
if {$spread > 5.0} {
  error "scan groups out of balance: spread $spread %"
}
if {$longest > 450} {
  puts "MISS: the longest chain has $longest registers, over the limit of 450"
}

save_stage scan
