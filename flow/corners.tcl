set fast_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters { file join $kit sg13g2_sram lib ${master}_fast_1p32V_m55C.lib }]]
set rcx_rules $platform/rcx_patterns.rules

# Every stage from the clock tree on times setup and hold at both corners, so that hold repair sees the
# fast corner, which the placement stages never loaded.
proc load_corners {stage} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::results/$stage.odb
  read_sdc $::func_sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end > $::results/reports/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end > $::results/reports/${stage}_hold_$corner.rpt
  }
  report_checks -path_delay max -group_path_count 20 > $::results/reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 > $::results/reports/${stage}_hold_paths.rpt
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}

# Metal2 carries the pin access and keeps the most room. At 0.65 on Metal2 and 0.5 on Metal3 the routes
# along the west edges of u_window_0 and u_count_0 overflowed that room by 76 tracks, with real tracks
# free; the edges over it now are the gcells that the macro corners cut.
proc route_globally {args} {
  set_routing_layers -signal $::signal_layers -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 50 {*}$args
}
