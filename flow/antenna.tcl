source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners global_route

set_dont_use $dont_use

# the repair works on global routes, which the database does not keep
route_globally

# A margin of 30% keeps nets that the detailed router lengthens within the rule.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_corners antenna

save_stage antenna
