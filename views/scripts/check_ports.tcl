source views/scripts/settings.tcl

set corner $::env(VIEWS_CORNER)
set out $::env(CHECK_OUT)

# either the routed netlist with its parasitics, or the timing model in a netlist of its own
if {[info exists ::env(CHECK_MODEL)]} {
  read_liberty $::env(CHECK_MODEL)
  set netlist [open $views/badile_mtc.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $declarations] == 0} {
    error "check_ports: no ports found in $views/badile_mtc.v"
  }
  set wrapper $work/model_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_model ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model
} else {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $views/badile_mtc.v
  link_design $design
  read_spef $views/badile_mtc_$corner.spef
}

# the constraints that the model was made with
set ::badile_mtc_corner $corner
read_sdc $work/badile_mtc_func_model.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# worst setup and hold slack of each port, with the period of the clock that checks it
proc worst {args} {
  set found {}
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e9}]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set clock [$end target_clk]
      set period [expr {$clock eq "NULL" ? 0.0 : [get_property $clock period]}]
      set found [list $slack $period [string map {" " _} [$end check_role]]]
    }
  }
  return $found
}

# Ports bounded by set_max_delay -ignore_clock_latency (the asynchronous resets) are timed from the
# port to the pin without the clock tree, which a model whose arcs hold the insertion can't follow.
set bounded {}
set file [open $work/badile_mtc_func_model.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency\s.*-from\s+\[get_ports\s+([^\]]+)\]} $line -> pattern]} {
    foreach port [get_ports [string trim $pattern "\{\}"]] {
      dict set bounded [get_full_name $port] 1
    }
  }
}
close $file

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set file [open $out w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  set direction [get_property $port direction]
  foreach {side check} {max setup min hold} {
    set found [worst [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side]
    if {$found eq ""} {
      puts $file "$name $check $direction none"
    } else {
      set note [expr {$check eq "setup" && [dict exists $bounded $name] ? "bound" : ""}]
      puts $file [format "%s %s %s %.4f %.3f %s %s" $name $check $direction {*}$found $note]
    }
  }
}
close $file
puts "check_ports: [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports of the [expr {[info exists ::env(CHECK_MODEL)] ? "model" : "netlist"}] at $corner in $out"
