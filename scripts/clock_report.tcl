source flow/settings.tcl

# the specification's clock tree limits
set skew_limit 0.6
set insertion_limit 2.7

set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set routed [expr {[info exists ::env(CLOCK_ROUTED)] && $::env(CLOCK_ROUTED)}]
if {![file readable $def]} {
  error "clock_report: $def is missing"
}
switch $corner {
  slow {
    set libs $slow_libs
  }
  typ {
    set libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      [lmap master $macro_masters { file join $kit sg13g2_sram lib ${master}_typ_1p20V_25C.lib }]]
  }
  fast {
    set libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      [lmap master $macro_masters { file join $kit sg13g2_sram lib ${master}_fast_1p32V_m55C.lib }]]
  }
  default {
    error "clock_report: CLOCK_CORNER is $corner, not slow, typ or fast"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

# Walk each tree from its port through buffers, inverters and clock gates. Every other load must be a
# register or macro clock pin, so that no sink is left out of the figures.
set tree_cells {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)}
set sink_pins {CLK A_CLK B_CLK}

proc tree_sinks {port} {
  set sinks {}
  set others {}
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp $::tree_cells $master] && $lib_pin in {A CLK}} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
          }
        }
      } elseif {$lib_pin in $::sink_pins} {
        lappend sinks $pin
      } else {
        lappend others "[get_full_name $pin] ($master)"
      }
    }
  }
  list $sinks $others
}

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# arrivals are found only once timing is updated
report_worst_slack -max

foreach clock {clk_core clk_tdc clk_fab} {
  lassign [tree_sinks $clock] sinks others
  result [expr {[llength $others] == 0}] "$clock $corner: every load of the tree is a clock pin ([llength $others] others)"
  foreach other [lrange $others 0 9] {
    puts "  $other"
  }
  set macro_sinks 0
  set untimed 0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      incr macro_sinks
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  result [expr {[llength $sinks] > 0 && $untimed == 0}] \
    "$clock $corner: [llength $sinks] sinks, $macro_sinks of them macro clock pins, $untimed without a clock arrival"
  if {$earliest eq ""} {
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_report: %s %s insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $corner [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "  earliest [lindex $earliest 1]"
  puts "  latest [lindex $latest 1]"
  result [expr {$skew <= $skew_limit}] [format "%s %s: skew %.3f ns within %.1f ns" $clock $corner $skew $skew_limit]
  result [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "%s %s: insertion %.3f ns within %.1f ns" $clock $corner [lindex $latest 0] $insertion_limit]
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: every figure within its limit"
