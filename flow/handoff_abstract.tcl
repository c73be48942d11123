# Block abstract and netlists

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# Give each supply a pin on its M9 straps under the bumps
# The grid carries no supply ports, so the abstract would otherwise offer
# the whole mesh as pins.
set tech [[ord::get_db] getTech]
set pieces [open $::env(HANDOFF_SUPPLY_PINS)]
set count 0
foreach line [split [read $pieces] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [[block] findNet $name] $name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus FIRM
  incr count
}
close $pieces
puts "handoff: $count supply pin shapes"

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $handoff_dir/$::env(LAYOUT_TOP).lef

# Write the netlist without and with the physical cells
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff_dir/$::env(LAYOUT_TOP).v
write_verilog -include_pwr_gnd $handoff_dir/$::env(LAYOUT_TOP)_physical.v
