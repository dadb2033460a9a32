source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners cts

set_dont_use $dont_use

# Trunk nets, which reach no register, go on Metal4 and Metal5. The router stops on overflow beyond the
# real tracks, and the report lists the gcells that only use up the reserve.
route_globally -congestion_report_file $results/reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route_before_repair

repair_design
repair_timing -setup -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_skew > $results/reports/global_route_skew.rpt
report_corners global_route

save_stage global_route
