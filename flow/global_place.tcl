source flow/settings.tcl
load_stage power_grid

set_dont_use $dont_use
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
write_def $results/global_place.def
