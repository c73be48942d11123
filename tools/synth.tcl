# Engine synthesis

# Words from make: top, file list, threads, output folder, Vt flavours
# LANES and the chain count are the top's own parameters.
lassign $argv top file_list_path threads out_dir flavours
if {$flavours eq ""} { set flavours {R L S} }
set_thread_count $threads
file mkdir $out_dir

# Read the slow-corner libraries
# The first file sets the units (ps, fF). Only the flavours named are read, so
# the Vt mix is chosen here and nowhere else.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
array set flavour_tag {R RVT L LVT S SLVT}
foreach flavour $flavours {
  set tag $flavour_tag($flavour)
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the wires of the stack
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/fakeram_256x128.lef]
foreach flavour $flavours {
  lappend lef_files $lef_dir/asap7sc7p5t_28_[string map {S SL} $flavour]_1x_220121a.lef
}
read_lef $lef_files

# Bar cells
# Flops must be QN-only ones with an SDFH twin, because the layout swaps every
# flop for its scan twin. DFFHQx4 has Q and no twin. Scan flops, latches
# and falling-edge flops have no place in this design, and the fractional
# drives are barred as in the kit's own flow. The set/reset flop serves only
# the test clock divider, whose clear is asynchronous, and the other
# set/reset flop is barred.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* ASYNC_DFFH*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Name the tie cells
set tie_tag [lindex $flavours 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[string map {S SL} $tie_tag] H] \
  -low [list TIELOx1_ASAP7_75t_[string map {S SL} $tie_tag] L]

# Read the RTL
set file_list [open $file_list_path]
set rtl_files {}
foreach line [split [read $file_list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend rtl_files $line
  }
}
close $file_list
read_rtl -top $top -no_guesses $rtl_files

# Keep registers for the register-by-register checks
# The register policy keeps every flop under its RTL name and polarity, so
# that the netlist pairs with the RTL in equivalence and in sign-off's RTL
# check. The cost is a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Aim at the clock
# The period is found by the build and aimed at the clock, so that a path out
# of reach does not make gatesyn give up on the rest. SLVT counts 30% larger
# than its RVT twin, so it is taken only where LVT does not reach (the
# specification allows at most 28% of instances).
set_free_period -least 740.7
set_layout_estimate -figures {leak_price 0.3}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Take the clocks as ideal
# Port budgets count from the mean clock arrival at the registers. Without a
# latency gatesyn counts them from the clock port and charges the depth of the
# future tree to every port path.
set_clock_latency 0 [get_clocks {clk ring_clk test_clk}]

# Keep the clock cells
# The three group muxes that the RTL leaves unloaded are re-homed by the
# layout, and a gate held open is removed unless it is kept.
set clock_cells [get_cells -hierarchical * -filter "ref_name =~ ICG* || ref_name =~ AO22x2*"]
set clock_cells [concat $clock_cells [get_cells -hierarchical *u_select_inv]]
puts "Keeping [llength $clock_cells] clock gates and clock mux cells"
set_dont_touch $clock_cells

# Build the netlist
synthesize -effort medium -tradeoff 3 -stages $out_dir/stages

# Write the results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt

# Count cells by kind and flavour
set counts [dict create all 0 buffer 0 tie 0 macro 0 logic 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[get_property $cell is_macro]} {
    dict incr counts macro
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[string match TIE* $master]} {
    dict incr counts tie
  } else {
    dict incr counts logic
  }
}
set standard [expr {[dict get $counts all] - [dict get $counts macro]}]
set report [open $out_dir/summary.txt w]
puts $report "top $top"
puts $report "cells [dict get $counts all]"
puts $report "logic_cells [dict get $counts logic]"
puts $report "buffers [dict get $counts buffer]"
puts $report "ties [dict get $counts tie]"
puts $report "macros [dict get $counts macro]"
foreach flavour {R L SL} {
  set share [expr {$standard ? 100.0 * [dict get $counts $flavour] / $standard : 0.0}]
  puts $report [format "vt_%s %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max -as_given]]
close $report

# Print the summary
set report [open $out_dir/summary.txt]
puts -nonewline [read $report]
close $report
