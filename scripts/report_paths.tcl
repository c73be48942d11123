# Slack of the through-bus stages and the search's running maximum

# Inputs: PATHS_DEF, PATHS_CORNER (SS or FF), PATHS_SPEF, and PATHS_PREFIX for a wrapped block
foreach name {PATHS_DEF PATHS_CORNER PATHS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "paths: FAIL set PATHS_DEF, PATHS_CORNER (SS or FF) and PATHS_SPEF"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF)] {
  if {![file exists $file]} {
    puts "paths: FAIL missing $file"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's views at the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $::env(PATHS_DEF)

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Find the units below the block's wrapper instance, if it has one
set prefix [expr {[info exists ::env(PATHS_PREFIX)] ? $::env(PATHS_PREFIX) : ""}]
proc unit_cells {patterns} {
  return [get_cells [lmap pattern $patterns {string cat $::prefix $pattern}]]
}

# Report the worst path of each class
# A class whose cells are missing fails on its own line, where the timer
# would end the session at the first empty start or end set.
set classes [list \
  "bus port to stage 1" [get_ports {bus_in[*]}] [unit_cells u_bus_stage1.*] \
  "bus stage 1 to 2" [unit_cells u_bus_stage1.*] [unit_cells u_bus_stage2.*] \
  "bus stage 2 to 3" [unit_cells u_bus_stage2.*] [unit_cells u_bus_stage3.*] \
  "bus stage 3 to port" [unit_cells u_bus_stage3.*] [get_ports {bus_out[*]}] \
  "search running maximum" [all_registers] [unit_cells {u_extractor.u_search.peak_* u_extractor.u_search.found*}]]
set failed 0
foreach {label from to} $classes {
  if {![llength $from] || ![llength $to]} {
    puts "paths: FAIL no cells for $label[expr {$prefix eq "" ? "" : " under $prefix"}]"
    set failed 1
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
      puts "paths: FAIL no $delay path for $label"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %s %-22s slack %7.1f ps, %s to %s" $corner \
      [expr {$delay eq "max" ? "setup" : "hold "}] $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
exit $failed
