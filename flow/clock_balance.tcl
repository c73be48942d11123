# Clock branch balancing
#
# The tree builder balances a group's gated and free branches only coarsely:
# in groups of 6,800 registers its subtrees ended up to 125 ps apart at SS.
# This pass evens them out by delay alone. Each tree is read as nodes, one a
# net, from its root down to the register clock pins, and every branch that
# ends earlier than the tree's latest register by a unit or more gets one
# buffer at its input in each round, as high in the tree as it can, until
# every branch ends within a unit of the target. A branch that ends late is
# never made earlier, and the target stays that of the first round, so the
# groups' latest registers set the latency and a buffer that adds more than
# its unit cannot raise it for the others.
#
# The same pass evens out the roots: the group muxes take buffers on their
# functional clock input until every group's latest register on clk is as
# late as the latest group's, so that the port registers of all groups lie
# near one mean.
#
# One buffer a branch a round, with the arrivals read again between rounds,
# keeps a branch from overshooting by more than one buffer's excess. Arrivals are read at
# the slow corner on estimated wires, so the pass runs before the repairs
# that follow the tree.

# Late rising arrival of one clock at a pin in one scene, from its edge
proc balance_scene_arrival {scene pin clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    return {}
  }
  return [expr {$late - [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]}]
}

# Children of a net in the tree: {iterm kind output} with kind sink or
# branch. Buffers, inverters, clock gates and clock muxes are branches and
# pass the clock on from their output; every other load is a sink.
proc balance_children {net sinks} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    if {[regexp {^(BUF|INV|CKINV|AO22)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "NULL"} {
      lappend children [list $iterm branch $output]
    } elseif {[dict exists $sinks [balance_name $iterm]]} {
      lappend children [list $iterm sink]
    }
  }
  return $children
}

proc balance_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest register arrival under a net, kept in the array latest
proc balance_latest {net sinks {cache balance_latest_of}} {
  upvar #0 $cache latest
  set name [$net getName]
  if {[info exists latest($name)]} {
    return $latest($name)
  }
  set worst -1e9
  foreach child [balance_children $net $sinks] {
    lassign $child iterm kind output
    if {$kind eq "sink"} {
      set worst [expr {max($worst, [dict get $sinks [balance_name $iterm]])}]
    } else {
      set worst [expr {max($worst, [balance_latest $output $sinks $cache])}]
    }
  }
  set latest($name) $worst
  return $worst
}

# Pad one input pin with count buffers
# The buffers stand at the pin's cell, so that the branch's own driver still
# drives the wire to it and each buffer drives only a stub.
proc balance_pad {iterm count cell} {
  global balance_pads
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set box [[$iterm getInst] getBBox]
  set location [list [um [$box xCenter]] [um [$box yCenter]]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
      -buffer_name clock_pad$balance_pads -net_name clock_pad_net$balance_pads
    if {[llength [info commands join_load_regions]]} {
      join_load_regions [list [[[$iterm getNet] getFirstOutput] getInst]]
    }
    incr balance_pads
  }
}

# Balance the branches below a net, one buffer a round
# Every register of the tree is aimed at one target at each corner, the
# tree's latest register before the first round. A branch that ends short
# of it by a unit or more at both corners (fast_unit at the fast one) takes
# one buffer at its input, and its own branches wait for the next round,
# when the arrivals are read again; any other branch is looked into.
# Registers take buffers only where they hang among branches. Returns the
# number of buffers placed.
proc balance_net {net slow fast target fast_target tolerance unit fast_unit cell} {
  set pads 0
  foreach child [balance_children $net $slow] {
    lassign $child iterm kind output
    if {$kind eq "sink"} {
      set name [balance_name $iterm]
      set short [expr {$target - [dict get $slow $name]}]
      set fast_short [expr {[dict exists $fast $name] ? $fast_target - [dict get $fast $name] : 0.0}]
    } else {
      set short [expr {$target - [balance_latest $output $slow]}]
      set fast_short [expr {$fast_target - [balance_latest $output $fast balance_fast_of]}]
    }
    if {$short >= $unit && $short > $tolerance && $fast_short >= $fast_unit} {
      balance_pad $iterm 1 $cell
      incr pads
    } elseif {$kind eq "branch"} {
      incr pads [balance_net $output $slow $fast $target $fast_target $tolerance $unit $fast_unit $cell]
    }
  }
  return $pads
}

# Read every register clock pin's late rising arrival in one scene
# Only the clocks that match the pattern count, each from its own edge; in
# the shift mode each register takes exactly one group clock.
proc balance_sinks {scene pattern} {
  set sinks [dict create]
  set edges [dict create]
  foreach clock [all_clocks] {
    dict set edges [get_full_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
  }
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      if {[string match $pattern $clock] && [dict exists $edges $clock]} {
        dict set sinks [balance_name [sta::sta_to_db_pin $pin]] [expr {$late - [dict get $edges $clock]}]
      }
    }
  }
  return $sinks
}

# Take out the buffers that legalizing moved far from their load
# Where the rows are full, a new buffer can land a hundred microns away, and
# the wire it then drives adds far more than its unit. Such a buffer is
# taken out and its load joined to its input again; the branch stays early.
proc balance_drop_far {far} {
  set dropped 0
  foreach inst [[block] getInsts] {
    if {![string match clock_pad* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set box [$inst getBBox]
    set distance 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load [[$iterm getInst] getBBox]
        set distance [expr {max($distance, [um [expr {abs([$box xCenter] - [$load xCenter]) + abs([$box yCenter] - [$load yCenter])}]])}]
      }
    }
    if {$distance <= $far} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr dropped
  }
  return $dropped
}

# Input pin of a root cell that the clock port reaches through buffers
proc balance_port_input {root port} {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return $iterm
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return NULL
}

# Balance the trees under the given root cells, then the roots themselves
# roots: instances whose output Y drives a group's tree, groups: their
# group numbers; the trees are read in tree_scene and tree_fast_scene (of
# tree_mode) on the clocks that tree_clocks matches, whose * stands for the
# group, a buffer counting fast_ratio of its unit at the fast corner; the roots
# are balanced on the port clock, read in root_scene (of root_mode).
proc clock_balance {roots groups port root_mode root_scene tree_mode tree_scene tree_fast_scene tree_clocks tolerance unit fast_ratio cell rounds far} {
  global balance_pads
  set balance_pads 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    global balance_latest_of
    # Branches inside each tree, on the shift clocks
    set_mode $tree_mode
    global balance_fast_of
    array unset balance_latest_of
    array unset balance_fast_of
    set sinks [balance_sinks $tree_scene $tree_clocks]
    set fast [balance_sinks $tree_fast_scene $tree_clocks]
    set pads 0
    foreach root $roots group $groups {
      set net [[$root findITerm Y] getNet]
      if {$round == 1} {
        set group_target($group) [balance_latest $net $sinks]
        set fast_target($group) [balance_latest $net $fast balance_fast_of]
      }
      incr pads [balance_net $net $sinks $fast $group_target($group) $fast_target($group) \
        $tolerance $unit [expr {$unit * $fast_ratio}] $cell]
    }
    # Roots: each group's latest register on the port clock against the
    # latest group's. The pins' own arrivals are the latest over every mode,
    # which in a group's tree is the shift clock's; so the port clock's
    # arrival at the root is read in its own scene, and the tree's depth
    # below the root is added.
    estimate_parasitics -placement
    array unset balance_latest_of
    set sinks [balance_sinks $tree_scene $tree_clocks]
    set ends {}
    foreach root $roots group $groups {
      set output [get_pins "[$root getName]/Y"]
      set depth [expr {[balance_latest [[$root findITerm Y] getNet] $sinks] \
        - [balance_scene_arrival $tree_scene $output [string map [list * $group] $tree_clocks]]}]
      set_mode $root_mode
      set start [balance_scene_arrival $root_scene $output $port]
      set_mode $tree_mode
      if {$start eq ""} {
        error "no rising $port at [$root getName] in $root_scene"
      }
      lappend ends [expr {$start + $depth}]
    }
    set target [tcl::mathfunc::max {*}$ends]
    set report {}
    foreach root $roots end $ends {
      lappend report [format "%s %.1f" [core_name [$root getName]] $end]
      set short [expr {$target - $end}]
      if {$short >= $unit && $short > $tolerance} {
        set input [balance_port_input $root $port]
        if {$input eq "NULL"} {
          error "no input of [$root getName] reached from $port"
        }
        balance_pad $input 1 $cell
        incr pads
      }
    }
    detailed_placement
    set dropped [balance_drop_far $far]
    puts "clock balance round $round: latest register of each root [join $report {, }] ps; $pads buffers added, $dropped taken out again"
    if {$pads == $dropped} {
      break
    }
  }
  return $balance_pads
}

# Leaf slew
# Leaves that drive a long column of registers, such as the through-bus
# stage along the west edge, reach their last clock pin with a slow edge
# (67.5 ps at TT against sign-off's 60 in the first pass). Each clock buffer
# whose register pins see more than limit ps at the slow corner moves up
# one size, for up to rounds rounds; the balance runs after it.
proc clock_leaf_slew {limit sizes rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set next [expr {[lsearch -exact $sizes $size] + 1}]
      if {$slew > $limit && $next > 0 && $next < [llength $sizes] && ![info exists done([$inst getName])]} {
        replace_cell [get_cells [$inst getName]] [lindex $sizes $next]_$flavour
        set done([$inst getName]) 1
        incr resized
      }
    }
    puts "clock leaf slew round $round: $resized leaf buffers sized up for slew over $limit ps"
    if {!$resized} {
      break
    }
    array unset done
  }
}

# Shift-mode reference registers
# In the shift mode the functional ports are timed from the mean arrival of
# test_clk at the registers that it clocks directly, the clock control's
# phase counter. The tree builder hangs them high on the test_clk tree, while
# the flops that those ports reach hang below the phase gates and the group
# muxes. In closure pass 3 the counter's clock came 110 ps before the groups'
# mean at SS, so the ports' inputs missed hold in the shift mode by up to
# 62 ps, and the hold buffers put on them made the same inputs miss setup in
# the functional mode. Each register that the clock reaches directly takes
# one buffer at its clock pin a round until its arrival lies within half a
# unit of the mean over every register of the group clocks. Returns the
# number of buffers placed.
proc clock_reference_delay {clock group_clocks mode scene cell unit rounds} {
  global balance_pads
  if {![info exists balance_pads]} {
    set balance_pads 0
  }
  set_mode $mode
  estimate_parasitics -placement
  set groups [balance_sinks $scene $group_clocks]
  if {![dict size $groups]} {
    error "no register of $group_clocks in $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $groups]] / [dict size $groups]}]
  set own [balance_sinks $scene $clock]
  if {![dict size $own]} {
    error "no register clocked by $clock alone in $scene"
  }
  set pads 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set report {}
    dict for {name arrival} $own {
      lappend report [format "%.1f" $arrival]
      if {$mean - $arrival > $unit / 2.0} {
        set slash [string last / $name]
        set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
        balance_pad [$inst findITerm [string range $name [expr {$slash + 1}] end]] 1 $cell
        incr added
      }
    }
    puts "clock reference round $round: $clock registers at [join $report {, }] ps against the groups' mean [format %.1f $mean] ps; $added buffers added"
    if {!$added} {
      break
    }
    incr pads $added
    detailed_placement
    estimate_parasitics -placement
    dict for {name arrival} $own {
      set slash [string last / $name]
      set pin [get_pins "[string range $name 0 [expr {$slash - 1}]]/[string range $name [expr {$slash + 1}] end]"]
      dict set own $name [balance_scene_arrival $scene $pin $clock]
    }
  }
  return $pads
}
