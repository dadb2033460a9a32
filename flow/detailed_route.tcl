source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners antenna

set_dont_use $dont_use

detailed_route -output_drc $results/reports/detailed_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1 -verbose 1
hook detailed_route

check_antennas -report_file $results/reports/antenna_routed.rpt

save_stage detailed_route
