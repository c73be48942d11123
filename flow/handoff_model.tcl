# Timing model of one mode at one corner

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built
# The copy has no driving cell, which the model would otherwise count into
# every arc from a clock port.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set top $::env(LAYOUT_TOP)
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(HANDOFF_LIB)

# Report the sample ports that the model check compares
# Each port is paired with the clock that it is sampled against, because
# the model leaves out the ring's bounded crossings into clk.
set last [expr {[llength [get_ports scan_in*]] - 1}]
set per_group [expr {($last + 1) / 4}]
if {$mode eq "func"} {
  set inputs {smp_valid clk smp_data[47] clk bus_in[0] clk bus_in[519] clk path_ready clk
    beam_ready clk ring_in_valid ring_clk ring_in_data[31] ring_clk scan_in[0] clk}
  set outputs [list path_valid clk path_data\[0\] clk bus_out\[0\] clk bus_out\[519\] clk beam_valid clk \
    beam_index\[4\] clk ring_out_valid ring_clk ring_out_data\[0\] ring_clk scan_out\[$last\] clk]
} else {
  set inputs {}
  set outputs {}
  foreach group {0 1 2 3} {
    lappend inputs "scan_in\[[expr {$group * $per_group}]\]" shift_clk$group
    lappend outputs "scan_out\[[expr {$group * $per_group}]\]" shift_clk$group
  }
  lappend inputs "scan_in\[$last\]" shift_clk3
  lappend outputs "scan_out\[$last\]" shift_clk3
}
set report $::env(HANDOFF_REPORT)
file delete $report
foreach {port clock} $inputs {
  foreach side {max min} {
    report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $side -format full -digits 3 >> $report
  }
}

# Give the launch register's early and late clock arrival beside each output path
# The arrival counts from the clock's own edge, as the path's latency does.
foreach {port clock} $outputs {
  foreach side {max min} {
    report_checks -from [get_clocks $clock] -to [get_ports $port] -path_delay $side -format full -digits 3 >> $report
    set path [lindex [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side] 0]
    set register [get_cells -of_objects [get_property $path startpoint]]
    set clock_pin [get_pins [get_full_name $register]/CLK]
    with_output_to_variable text {report_arrival -digits 3 $clock_pin}
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      puts "handoff: no rising arrival of $clock at [get_full_name $clock_pin]"
      exit 1
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set lines [open $report a]
    puts $lines [format "launch %s %s %s early %.3f late %.3f" $port $side [get_full_name $clock_pin] \
      [expr {$early - $edge}] [expr {$late - $edge}]]
    close $lines
  }
}

# Measure each output's arrival from each clock edge, counted from that edge
proc output_arrivals {} {
  set arrivals {}
  set pattern {\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)}
  foreach port [all_outputs] {
    with_output_to_variable text {report_arrival -digits 3 $port}
    foreach {- clock edge rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
      set origin [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "v"}]]]
      foreach side {min max} rise [list $rise_early $rise_late] fall [list $fall_early $fall_late] {
        dict set arrivals [list [get_full_name $port] $clock $edge $side] \
          [list [expr {$rise - $origin}] [expr {$fall - $origin}]]
      }
    }
  }
  return $arrivals
}

# Clock-to-output arcs with the derates
# write_timing_model leaves the timing derates out of the arcs from a clock
# to an output, while its input checks keep them. Each output's arrival is
# measured with the derates and again without, and the make rule scales the
# model's arcs by their ratio.
set derated [output_arrivals]
unset_timing_derate
set plain [output_arrivals]

# Name the port that each clock enters by
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    dict set clock_ports [get_full_name [get_property $clock sources]] 1
  }
}
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  if {[get_property $clock is_generated]} {
    set source [lmap pin [get_fanin -to $source -flat -startpoints_only] {
      if {![dict exists $clock_ports [get_full_name $pin]]} continue
      set pin
    }]
  }
  if {[llength $source] != 1} {
    puts "handoff: clock [get_full_name $clock] enters by [llength $source] clock ports"
    exit 1
  }
  set related([get_full_name $clock]) [get_full_name $source]
}

# Write both arrivals of every arc
set lines [open $::env(HANDOFF_DERATES) w]
dict for {key times} $derated {
  lassign $key port clock edge side
  foreach transition {rise fall} time $times plain_time [dict get $plain $key] {
    puts $lines [format "%s %s %s %s %s %.3f %.3f" $port $related($clock) $edge $side $transition $time $plain_time]
  }
}
close $lines
