proc hook_tracks {} {
  align_tracks
}

# A grade may give the aim's factor on late data; by default it follows the design.
proc hook_constraints {} {
  if {[info exists ::env(PNR_AIM_SHARE)] && $::env(PNR_AIM_SHARE) ne ""} {
    set_signoff_aim -share $::env(PNR_AIM_SHARE)
  } else {
    set_signoff_aim
  }
}

# skew bound of the tree, spent on the SRAM clock pins first
proc hook_clock_tree_options {} {
  lappend ::tree_args -max_skew $::tree_skew -useful_skew $::tree_useful_skew
}

# markers and open rings that the routing passes leave
proc hook_detailed_route {} {
  set markers [finish_route]
  set faults [check_wiring]
  puts "detailed_route: $markers markers and $faults wiring faults left"
}

# setup and hold on extracted wires, with reroute and extraction after each round
proc hook_route_eco {} {
  repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::rcx_rules]
}

# Under set_signoff_aim buffer_ports leaves out ports with a delay and a driver, and sign-off wants a
# buffer at each one.
proc hook_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
