source flow/settings.tcl

# the specification's clock tree limits
set skew_limit 0.6
set insertion_limit 2.7

set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set macro_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL: clock_report: CLOCK_CORNER is $corner, not slow, typ or fast"
    exit 1
  }
}

# views as sign-off reads them: the platform's where it has one, else the kit's
set lefs [list $tech_lef $cell_lef]
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $macro_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$master.lef
  }
  set lib $platform/lib/${master}_$macro_corner.lib
  if {![file exists $lib]} {
    set lib $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
  }
  lappend lefs $lef
  lappend libs $lib
}

# The parasitics are sign-off's extraction of this corner. The timer sees only parasitics that are read
# as SPEF, and extract_parasitics alone leaves every net without wires.
set spef $::env(CLOCK_SPEF_DIR)/$cell_corner.spef
foreach {what file} [list layout $def SPEF $spef SDC $func_sdc {*}[concat {*}[lmap file [concat $lefs $libs] { list view $file }]]] {
  if {![file readable $file]} {
    puts "FAIL: clock_report: $what $file is missing"
    exit 1
  }
}
puts "clock_report: $corner from $def and $spef"

suppress_message STA 1212
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# The SDC asks for arrivals, and a net keeps the reduced model of that first request, so the
# parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

# drivers that the SPEF leaves without wires, in whole or in part
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "FAIL: clock_report: can't read report_parasitic_annotation"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# Walk each tree from its port through buffers, inverters and clock gates. Every other load must be a
# register or macro clock pin, so that no sink is left out of the figures.
set tree_cells {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)}
set gate_cells {^sg13g2_(slgcp|lgcp)}
set sink_pins {CLK A_CLK B_CLK}

proc tree_sinks {port} {
  set sinks {}
  set others {}
  set gates {}
  set bare {}
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  set drivers [list $port]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set driver [lindex $drivers 0]
    set nets [lrange $nets 1 end]
    set drivers [lrange $drivers 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $::unannotated $driver]} {
      lappend bare $name
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp $::tree_cells $master] && $lib_pin in {A CLK}} {
        if {[regexp $::gate_cells $master]} {
          lappend gates $cell
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
            lappend drivers [string map {\\ {}} [get_full_name $output]]
          }
        }
      } elseif {$lib_pin in $::sink_pins} {
        lappend sinks $pin
      } else {
        lappend others "[get_full_name $pin] ($master)"
      }
    }
  }
  list $sinks $others $gates $bare
}

proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# arrivals are found only once timing is updated
report_worst_slack -max

# Insertion at a sink is the late arrival of the rising edge, with the 5% late derate, counted from the
# edge at the port. It holds the drive of the constraints' driving cell on the port, which the timer puts
# on the port's net.
foreach clock {clk_core clk_tdc clk_fab} {
  lassign [tree_sinks $clock] sinks others gates bare
  result [expr {[llength $others] == 0}] "$clock $corner: every load of the tree is a clock pin ([llength $others] others)"
  foreach other [lrange $others 0 9] {
    puts "  $other"
  }
  result [expr {[llength $bare] == 0}] "$clock $corner: every net of the tree has parasitics ([llength $bare] without)"
  foreach net [lrange $bare 0 9] {
    puts "  $net"
  }
  set root_gates [lmap gate $gates { if {![string match *u_root_gate* [get_full_name $gate]]} continue; set gate }]
  result [expr {[llength $root_gates] == 1}] \
    "$clock $corner: the tree passes one root gate ([join [lmap gate $root_gates { get_full_name $gate }]])"
  set port_arrival [arrival [sta::get_port_pin_error port [get_ports $clock]] max]
  foreach gate $root_gates {
    set gate_in [arrival [get_pins -of_objects $gate -filter "lib_pin_name==CLK"] max]
    set gate_out [arrival [get_pins -of_objects $gate -filter "direction==output"] max]
    puts [format "  root gate %s clock pin %.3f ns, output %.3f ns" [get_full_name $gate] \
      [expr {$gate_in - $port_arrival}] [expr {$gate_out - $port_arrival}]]
  }

  set macro_sinks 0
  set untimed 0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [arrival $pin max]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    set arrival [expr {$arrival - $port_arrival}]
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
  puts [format "  mean arrival at the registers %.3f ns, from which the port budgets count" [mean_clock_arrival $clock]]
  result [expr {$skew <= $skew_limit}] [format "%s %s: skew %.3f ns within %.1f ns" $clock $corner $skew $skew_limit]
  result [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "%s %s: insertion %.3f ns within %.1f ns" $clock $corner [lindex $latest 0] $insertion_limit]
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: every figure within its limit"
