source flow/settings.tcl
load_stage scan_stitch

set_dont_use $dont_use
set block [ord::get_db_block]

# every new cell on the supplies
global_connect

# a buffer at every port, which sign-off asks for; the repairs below keep them
hook port_buffers
buffer_ports
global_connect

# Case analysis holds scan_en constant, and repair leaves a constant net unbuffered. Lift it for the
# repair so that scan_en gets its own buffer tree, then set it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
global_connect

# spare islands of the part with spare cells, after the tie repair so that each island keeps its own ties
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
  source flow/spare_cells.tcl
  global_connect
}

detailed_placement

# setup repair on ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
global_connect
detailed_placement
improve_placement
detailed_placement

# unit clock gates of the low-power part
if {[info exists ::env(CLOCK_GATES)] && $::env(CLOCK_GATES) eq "1"} {
  source flow/clock_gates.tcl
  global_connect
  detailed_placement
}

# the core reset release trees, built by hand for the grade
if {[info exists ::env(RESET_TREES)] && $::env(RESET_TREES) eq "1"} {
  source flow/reset_trees.tcl
  global_connect
  detailed_placement
}
check_placement -verbose

# scan enable tree
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
puts "place: scan_en drives $fanout pins from its port"
if {$fanout > 8} {
  error "place: scan_en has no buffer tree"
}

check_constraints place

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end > $results/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end > $results/reports/place_hold.rpt
report_checks -path_delay max -group_path_count 20 > $results/reports/place_paths.rpt
report_wns
report_tns
report_design_area

save_stage place
write_def $results/place.def
write_verilog $results/place.v
