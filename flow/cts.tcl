source flow/settings.tcl
load_stage place

set_dont_use $dont_use

# IHP's fanout limit of 8 binds the leaves of the tree too
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
hook clock_tree
set_propagated_clock [all_clocks]

# port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
global_connect

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_constraints cts

estimate_parasitics -placement
report_clock_skew > $results/reports/cts_skew.rpt
report_clock_latency > $results/reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 1 -format end > $results/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end > $results/reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 20 > $results/reports/cts_paths.rpt
report_wns
report_tns
report_design_area

save_stage cts
write_def $results/cts.def
write_verilog $results/cts.v
