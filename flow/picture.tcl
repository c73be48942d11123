# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Show the placement density before routing and the clock wires after it
set options {{Nets/Power false} {Nets/Ground false}}
if {$::env(PICTURE_ROUTING)} {
  lappend options {Nets/Signal false} {Nets/Clock true}
} else {
  lappend options {Nets/Signal false} {Nets/Clock false} {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 800 {*}$arguments $::env(PICTURE_PNG)
