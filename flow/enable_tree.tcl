# Scan-enable trees
#
# Each group's scan enable reaches thousands of SE pins in one stripe. Timing
# sees the enable as a constant in both modes, so the repairs give its net no
# tree of their own making. This builds one by geometry: the loads are cut
# in two across the longer side of their box until each part holds at most
# enable_tree_leaf pins, a buffer at the centre of each part drives it,
# and the buffers are cut and driven the same way, at most
# enable_tree_branch to a buffer, until one level has a single part. Its
# buffers hang on the group's enable net, which keeps its port and the
# pins of the clock control. The tree's buffers and nets are marked to be
# kept, since the repairs see the enable as a constant and would resize
# its buffers and string their own on its wires.
#
# The sizes come from the slew that the enable may show at its pins (320 ps
# at SS): a leaf buffer drives 24 pins within 30 um, and a branch
# buffer 8 buffers over at most the height of a stripe. The report gives the
# levels and the largest part of each; slew is judged with the enables freed
# once the wires are known (placement and routing stages).

# Cut a list of {item x y} in two across the longer side, again and again,
# until no part holds more than limit items or spans more than span. Each
# cut falls where both sides need a whole number of parts, so that the
# parts come out nearly full. The span matters where a stripe's edge leaves
# a thin, sparse column of registers.
proc enable_tree_split {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= 1 || ($count <= $limit && max($wide, $tall) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set half [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [enable_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [enable_tree_split [lrange $sorted $half end] $limit $span]]
}

# Build the tree of one enable net
# Returns the number of buffers and the level sizes.
proc enable_tree_build {net name leaf leaf_span branch leaf_cell branch_cell} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {*u_clock_ctrl*} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend items [list $iterm [$box xCenter] [$box yCenter]]
  }
  set level 0
  set limit $leaf
  set cell $leaf_cell
  set buffers 0
  set sizes {}
  set made {}
  while {[llength $items] > 1 || $level == 0} {
    set parts [enable_tree_split $items $limit [expr {$level ? 1000000000 : [dbu $leaf_span]}]]
    set next {}
    set largest 0
    set index 0
    foreach part $parts {
      set x 0
      set y 0
      foreach item $part {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      set master [[ord::get_db] findMaster $cell]
      set buffer [odb::dbInst_create [block] $master ${name}_l${level}_$index]
      set part_net [odb::dbNet_create [block] ${name}_n${level}_$index]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      [$buffer findITerm Y] connect $part_net
      lappend made $buffer $part_net
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      set largest [expr {max($largest, [llength $part])}]
      incr buffers
      incr index
    }
    lappend sizes "level $level: [llength $parts] buffers, at most $largest loads"
    set items $next
    set limit $branch
    set cell $branch_cell
    incr level
  }
  join_load_regions [lmap {buffer part_net} $made {set buffer}]
  foreach object $made {
    $object setDoNotTouch 1
  }
  return [list $buffers $sizes]
}
