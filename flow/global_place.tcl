source flow/settings.tcl
load_stage power_grid

set_dont_use $dont_use
if {[info exists ::env(CLOCK_GATES)] && $::env(CLOCK_GATES) eq "1"} {
  source flow/gate_groups.tcl
}
set place_args [list -density $place_density]
if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN) ne "0"} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
write_def $results/global_place.def
