source flow/settings.tcl
source flow/corners.tcl
load_corners place
hook constraints

set_dont_use $dont_use

# Trunks of large buffers about 1 mm apart on Metal5 reach the north edge within the insertion limit.
# The skew bound leaves 0.15 ns of the 0.6 ns limit for routing and the fast corner; without it the
# builder spends skew on the slow SRAM read paths and clocks the macros 1 ns early.
set trunk_spacing 1000
set tree_skew 0.45
set tree_useful_skew $tree_skew
if {[info exists ::env(CTS_TREE_SKEW)] && $::env(CTS_TREE_SKEW) ne ""} {
  set tree_skew $::env(CTS_TREE_SKEW)
  set tree_useful_skew $::env(CTS_USEFUL_SKEW)
}
set tree_args [list -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $trunk_spacing]
if {[llength $cts_buffers] > 0} {
  lappend tree_args -buf_list $cts_buffers
}
hook clock_tree_options

# IHP's fanout limit of 8 binds the leaves of the tree too
set_wire_rc -clock -layer Metal5
puts "cts: clock_tree_synthesis $tree_args"
clock_tree_synthesis {*}$tree_args
hook clock_tree

# Tree cells of one kind may be swapped for another, such as sg13g2_buf_4 for sg13g2_buf_8, whose rise
# and fall delays match more closely.
if {[info exists ::env(CTS_RESIZE)] && $::env(CTS_RESIZE) ne ""} {
  lassign $::env(CTS_RESIZE) resize_from resize_to
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $resize_from && [string match clkbuf* [$inst getName]]} {
      replace_cell [get_cells [$inst getName]] $resize_to
      incr resized
    }
  }
  puts "cts: $resized tree cells $resize_from made $resize_to"
}
if {[info exists ::env(COUNT_READ_OFFSET)] && $::env(COUNT_READ_OFFSET) eq "1"} {
  source flow/count_offset.tcl
}
# The scan enable tree is built by hand after the clock trees, so that the trees see the placement of the
# stage before; the legalization after the repairs below places its cells.
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) eq "1"} {
  source flow/scan_enable_tree.tcl
}
set_propagated_clock [all_clocks]

# port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
global_connect

# reset release flops clocked at their loads' mean arrival, in the part with spare cells
if {[info exists ::env(RESET_RELEASE_BALANCE)] && $::env(RESET_RELEASE_BALANCE) eq "1"} {
  source flow/reset_balance.tcl
  global_connect
}

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_constraints cts

estimate_parasitics -placement
report_clock_skew > $results/reports/cts_skew.rpt
report_clock_latency > $results/reports/cts_latency.rpt
report_corners cts

save_stage cts
write_def $results/cts.def
write_verilog $results/cts.v
