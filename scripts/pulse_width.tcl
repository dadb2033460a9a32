set pulse_min_pct 45
if {[info exists ::env(PULSE_MIN_PCT)]} {
  set pulse_min_pct $::env(PULSE_MIN_PCT)
}

# The loads of a root gate's tree, through buffers and inverters, down to the pins it ends at.
proc gated_sinks {output} {
  set sinks {}
  set waiting [list $output]
  while {[llength $waiting]} {
    set waiting [lassign $waiting driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set view [[$load instance] liberty_cell]
      if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
        lappend waiting {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path in {NULL {}}} {
    return ""
  }
  $path arrival
}

# The clock enters with the SDC's waveform, and each pin sees its rise and fall at their own early and
# late arrivals. The narrowest high pulse is the early fall after the late rise, and the narrowest low
# pulse the early rise after the late fall. Common path pessimism is not removed.
report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null
puts "section pulse"
foreach gate $gates {
  set output [get_pins [get_full_name $gate]/GCLK]
  set clock [lindex [get_property [get_pins [get_full_name $gate]/CLK] clocks] 0]
  set label [get_name $clock]
  set period [$clock period]
  set bound [ns [expr {$period * $pulse_min_pct / 100.0}]]
  set high {}
  set low {}
  set missing {}
  set kinds {register 0 macro 0 gate 0}
  set sinks [gated_sinks $output]
  foreach pin [concat [list $output] $sinks] {
    if {$pin ne $output} {
      set master [get_property [$pin instance] ref_name]
      if {[get_property $pin lib_pin_name] ni {CLK A_CLK B_CLK}} {
        lappend missing "[get_full_name $pin] ($master) is no clock pin"
        continue
      }
      if {[string match RM_IHPSG13_* $master]} {
        dict incr kinds macro
      } elseif {[string match *gcp* $master]} {
        dict incr kinds gate
      } else {
        dict incr kinds register
      }
    }
    set times {}
    foreach edge {rise fall} {
      foreach side {min max} {
        dict set times $edge,$side [arrival $pin $edge $side]
      }
    }
    if {"" in [dict values $times]} {
      lappend missing "[get_full_name $pin] has no clock arrival"
      continue
    }
    set width_high [expr {fmod([dict get $times fall,min] - [dict get $times rise,max] + 2 * $period, $period)}]
    set width_low [expr {fmod([dict get $times rise,min] - [dict get $times fall,max] + 2 * $period, $period)}]
    if {$high eq "" || $width_high < [lindex $high 0]} {
      set high [list $width_high [get_full_name $pin]]
    }
    if {$low eq "" || $width_low < [lindex $low 0]} {
      set low [list $width_low [get_full_name $pin]]
    }
  }
  puts [join [list sinks pulse $label [llength $sinks] {*}$kinds] \t]
  foreach problem [lrange $missing 0 9] {
    puts "FAIL: pulse $label: $problem"
  }
  incr failures [llength $missing]
  if {![llength $sinks] || $high eq ""} {
    figure pulse_high $label missing $bound "no sink below [get_full_name $output]"
    figure pulse_low $label missing $bound "no sink below [get_full_name $output]"
    continue
  }
  figure pulse_high $label [ns [lindex $high 0]] $bound [lindex $high 1]
  figure pulse_low $label [ns [lindex $low 0]] $bound [lindex $low 1]
}
