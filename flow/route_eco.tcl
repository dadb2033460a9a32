source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners detailed_route

set_dont_use $dont_use

# the timer takes extracted parasitics only from a spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route_eco_before.spef
read_spef $results/route_eco_before.spef
report_corners route_eco_before

# the count offsets of a grade, evened out on the routed wires
if {[info exists ::env(COUNT_READ_OFFSET)] && $::env(COUNT_READ_OFFSET) eq "1"} {
  source flow/count_offset_eco.tcl
}

# last setup and hold misses, repaired on the routed wires and routed again
hook route_eco

check_antennas -report_file $results/reports/antenna_eco.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route_eco.spef
read_spef $results/route_eco.spef
report_corners route_eco

save_stage route_eco
