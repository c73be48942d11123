# Drop an output port from a netlist

lassign $argv source_file port target_file top
if {$top eq ""} { set top cse_top }
set channel [open $source_file]
set text [read $channel]
close $channel

# Take the port out of the module header
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || $header_end < 0} {
  puts stderr "drop_port: no $top header in $source_file"
  exit 1
}
set header [string range $text $header_start $header_end]
set names [regexp -all -inline {[A-Za-z_\\][^\s,();]*} [string range $header [string first "(" $header] end]]
if {$port ni $names} {
  puts stderr "drop_port: $port is not a port of $top"
  exit 1
}
set kept [lsearch -all -inline -not -exact $names $port]
set new_header "module $top ([join $kept {, }]);"

# Turn its declaration into a wire
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body]
if {$count != 1} {
  puts stderr "drop_port: found $count declarations of $port"
  exit 1
}

set channel [open $target_file w]
puts -nonewline $channel "[string range $text 0 [expr {$header_start - 1}]]$new_header$body"
close $channel
puts "drop_port: $port is a wire in $target_file"
