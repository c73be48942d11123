# Clock arrival at the registers

# Run in a session that holds one corner, with the clocks propagated. Each
# register's arrival is midway between its early and late rising arrival,
# counted from the clock's own rising edge, as the port budgets count it.
# The pins file lists the memories' clock pins too, marked as such, since
# sign-off's mean arrival counts them: in cse64 the twelve memories of
# shift_clk2, 37 ps early, move that clock's mean by 0.065 ps.
set report_file $::env(CLOCK_REPORT)
set pins_file [expr {[info exists ::env(CLOCK_PINS)] ? $::env(CLOCK_PINS) : ""}]
if {[llength [sta::scenes]] != 1} {
  puts "clock_arrival: FAIL the session holds [llength [sta::scenes]] corners, not one"
  exit 1
}

proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc summary {label arrivals} {
  set times [lmap entry $arrivals {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-12s %-10s %6d %9.1f %9.1f %9.1f %9.1f" {*}$label [llength $times] $low $high $mean [expr {$high - $low}]]
}

set report [open $report_file w]
puts $report [format "%-12s %-10s %6s %9s %9s %9s %9s" clock sinks count min max mean spread]
if {$pins_file ne ""} {
  set dump [open $pins_file w]
}

# Sort each clock's sinks into registers and memories
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set registers {}
  set memories {}
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [rising_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    set midway [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 - $edge}]
    set name [get_full_name $pin]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend memories [list $midway $name]
      set kind memory
    } else {
      lappend registers [list $midway $name]
      set kind register
    }
    if {$pins_file ne ""} {
      puts $dump [format "%s %s %.6f %s" $clock $name $midway $kind]
    }
  }
  if {[llength $registers]} {
    puts $report [summary [list $clock registers] $registers]
  }
  if {[llength $memories]} {
    puts $report [summary [list $clock memories] $memories]
  }
  puts "clock_arrival: $clock [llength $registers] registers, [llength $memories] memories"
}
close $report
if {$pins_file ne ""} {
  close $dump
}
puts [exec cat $report_file]
