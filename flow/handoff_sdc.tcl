# Constraints of the hand-off SDC as the timer reads them

source [file join [file dirname [info script]] setup.tcl]
foreach lib [liberty_files $::env(HANDOFF_CORNER)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_EFFECTIVE)
