set failures 0
proc fail {message} {
  global failures
  puts "gate_trace: FAIL: $message"
  incr failures
}

foreach name {GATE_TRACE_NETLIST GATE_TRACE_TABLE GATE_TRACE_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "gate_trace: FAIL: $name is not set"
    exit 1
  }
}
set netlist $::env(GATE_TRACE_NETLIST)
set table $::env(GATE_TRACE_TABLE)
foreach file [concat $netlist $table $::env(GATE_TRACE_LIBERTY)] {
  if {![file readable $file]} {
    puts "gate_trace: FAIL: $file cannot be read"
    exit 1
  }
}

# table of domains
set domains {tdc core fab}
set entries {}
set channel [open $table]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 1] ni $domains} {
    fail "$table:$number is not a line of instance pattern and domain"
    continue
  }
  lappend entries $line
}
close $channel
if {![llength $entries]} {
  fail "table of gate domains $table has no entry"
}

# gate names are those of the rtl instances, without the cell inside the wrapper
proc gate_name {cell} {
  regsub {\.u_cell$} [get_full_name $cell] {} name
  return $name
}

proc domain_of {name} {
  global entries
  set found {}
  foreach entry $entries {
    lassign $entry pattern domain
    # only * is special in the table, as in the bench's monitor
    set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    if {[string match $pattern $name] && $domain ni $found} {
      lappend found $domain
    }
  }
  return $found
}

foreach file $::env(GATE_TRACE_LIBERTY) {
  read_liberty $file
}
read_verilog $netlist
if {![link_design badile_mtc]} {
  puts "gate_trace: FAIL: badile_mtc in $netlist does not link"
  exit 1
}

# root and unit gates by name
set roots {}
set units {}
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [gate_name $cell]
  set found [domain_of $name]
  set leaf [lindex [split $name .] end]
  if {[string match u_clock_*.u_root_gate $name]} {
    set kind root
  } elseif {[string match u_gate_* $leaf]} {
    set kind unit
  } else {
    fail "$name is neither a root gate nor a unit gate"
    continue
  }
  if {[llength $found] != 1} {
    fail "$name has [expr {[llength $found] ? "entries of several domains" : "no domain"}] in $table"
    continue
  }
  if {$kind eq "root"} {
    dict lappend roots $found $cell
  } else {
    lappend units [list $cell $found]
  }
}
foreach domain $domains {
  set count [llength [expr {[dict exists $roots $domain] ? [dict get $roots $domain] : {}}]]
  if {$count != 1} {
    fail "$count root gates in clk_$domain, expected 1"
  }
}
if {![llength $units]} {
  fail "no unit gate found"
}

# Walk from a clock pin against the signal through buffers and inverters. The answer is the gate output
# or port that the walk ends on, the number of inverters and the cells passed, or a fault.
proc trace {pin} {
  set inverters 0
  set passed 0
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list fault "[get_full_name $pin] is unconnected"]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] + [llength $drivers] != 1} {
      return [list fault "net [get_full_name $net] has [expr {[llength $ports] + [llength $drivers]}] drivers"]
    }
    if {[llength $ports]} {
      return [list port [get_full_name $ports] $inverters $passed]
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_lib_cells -of_objects $cell]
    if {[get_name $master] eq "sg13g2_slgcp_1"} {
      return [list gate $cell $inverters $passed]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[get_property $master is_inverter]} {
      incr inverters
    } elseif {![get_property $master is_buffer]} {
      return [list fault "[get_full_name $drivers] of [get_name $master] drives net [get_full_name $net]"]
    }
    if {[llength $inputs] != 1} {
      return [list fault "[get_full_name $cell] has [llength $inputs] inputs"]
    }
    incr passed
    if {$passed > 200} {
      return [list fault "more than 200 cells from the gate, a loop"]
    }
    set pin $inputs
  }
}

# each root gate from its own port
dict for {domain cells} $roots {
  if {[llength $cells] != 1} {
    continue
  }
  set name [gate_name $cells]
  lassign [trace [get_pins [get_full_name $cells]/CLK]] kind source inverters passed
  if {$kind eq "fault"} {
    fail "$name: $source"
  } elseif {$kind ne "port" || $source ne "clk_$domain"} {
    fail "$name is reached from [expr {$kind eq "port" ? "port $source" : [gate_name $source]}], not from port clk_$domain"
  } elseif {$inverters % 2} {
    fail "$name is reached from port clk_$domain through $inverters inverters"
  } else {
    puts "gate_trace: root $name clk_$domain from its port through $passed cells"
  }
}

# each unit gate from its own domain's root gate
set traced 0
set deepest 0
foreach unit $units {
  lassign $unit cell domain
  set name [gate_name $cell]
  set root u_clock_$domain.u_root_gate
  lassign [trace [get_pins [get_full_name $cell]/CLK]] kind source inverters passed
  if {$kind eq "fault"} {
    fail "$name: $source"
  } elseif {$kind eq "port"} {
    fail "$name of clk_$domain is reached from port $source, not from $root"
  } elseif {[gate_name $source] ne $root} {
    fail "$name of clk_$domain is reached from [gate_name $source], not from $root"
  } elseif {$inverters % 2} {
    fail "$name is reached from $root through $inverters inverters"
  } else {
    incr traced
    set deepest [expr {max($deepest, $passed)}]
    puts "gate_trace: unit $name clk_$domain from $root through $passed cells"
  }
}

puts "gate_trace: $netlist: [llength $units] unit gates, $traced traced to their own root gate through at most $deepest cells, $failures failures"
if {$failures} {
  exit 1
}
puts "gate_trace: PASS"
