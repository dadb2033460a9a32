source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros, pins and blockages, without the supply mesh; signal wires too on a routed layout
set options {{Nets/Power false} {Nets/Ground false} {Misc/Instances/names false}}
if {![info exists ::env(IMAGE_ROUTING)] || !$::env(IMAGE_ROUTING)} {
  lappend options {Nets/Signal false} {Nets/Clock false}
}
set resolution 2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $resolution {*}$arguments $::env(IMAGE)
