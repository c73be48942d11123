# Pin placement

source [file join [file dirname [info script]] setup.tcl]
load_stage macros

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set pitch 0.48

# Samples and path stream
# Both sit in one window at mid-height of their edge, so the through-bus
# takes the same heights on both sides.
set samples [concat smp_valid [bus_bits smp_data 48]]
set paths [concat path_valid path_ready [bus_bits path_data 64]]
place_pin_row $samples west $middle_y $pitch {M4 M6}
place_pin_row $paths east $middle_y $pitch {M4 M6}
set window [expr {[llength $paths] * $pitch / 2.0 + 2.0}]

# Through-bus
# bus_out[i] stands level with bus_in[i] on the same layer, so each bit runs
# straight across the core.
set bus_width 520
set half [expr {$bus_width / 2}]
set lower_centre [expr {($core_y0 + 2.0 + $middle_y - $window) / 2.0}]
set upper_centre [expr {($middle_y + $window + $core_y1 - 2.0) / 2.0}]
set span [expr {$middle_y - $window - $core_y0 - 4.0}]
set bus_pitch [expr {$span / $half}]
foreach edge {west east} name {bus_in bus_out} {
  place_pin_row [bus_bits $name $half] $edge $lower_centre $bus_pitch {M4 M6}
  place_pin_row [bus_bits $name $half $half] $edge $upper_centre $bus_pitch {M4 M6}
}

# Beam port, main clock and reset
set beam [concat beam_valid beam_ready [bus_bits beam_index 5]]
place_pin_row $beam south [expr {$core_x0 + 12.0}] $pitch {M5 M7}
place_pin_row {clk} south $middle_x $pitch {M7}
place_pin_row {rst_n} south [expr {$middle_x + 2.0}] $pitch {M5}

# Register ring
set ring [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 32] \
  ring_out_valid [bus_bits ring_out_data 32]]
place_pin_row $ring north [expr {$core_x0 + 4.0 + [llength $ring] * $pitch / 2.0}] $pitch {M5 M7}

# Test clock, mode and scan ports
# Scan ports stand above the middle of each quarter until the scan stage
# has fixed the group stripes and moves them above their own stripe.
place_pin_row {test_clk test_mode} north $middle_x $pitch {M7 M5}
set chains [llength [get_ports scan_in*]]
set per_group [expr {$chains / 4}]
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set low [expr {$group * $per_group}]
  set names [concat "scan_en\[$group\]" [bus_bits scan_in $per_group $low] [bus_bits scan_out $per_group $low]]
  set centre [expr {$core_x0 + ($group + 0.5) * $quarter}]
  if {$group == 0} {
    set centre [expr {max($centre, $core_x0 + 8.0 + ([llength $ring] + [llength $names] / 2.0) * $pitch)}]
  }
  if {$group == 2} {
    set centre [expr {max($centre, $middle_x + 2.0 + [llength $names] * $pitch / 2.0)}]
  }
  place_pin_row $names north $centre $pitch {M5 M7}
}

# Check that every port is placed
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: [lrange $unplaced 0 9]"
}
puts "placed [llength [[block] getBTerms]] ports"

save_stage pins
