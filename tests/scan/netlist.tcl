namespace eval netlist {
  variable output_pins {X Y Q Q_N GCLK L_HI L_LO A_DOUT B_DOUT}
  variable pin_pattern {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s(){},]*)\s*\)}
}

proc netlist::net_name {text} {
  string trim $text
}

proc netlist::add_driver {net inst pin} {
  variable driver
  if {[info exists driver($net)]} {
    error "net $net has two drivers: $driver($net) and $inst $pin"
  }
  set driver($net) [list $inst $pin]
}

# Reads one flat module as written by the layout flow. Any statement that is not a port, wire, assign or
# instance stops the read, so a change of the writer's format cannot pass unseen.
proc netlist::parse {path} {
  variable output_pins
  variable pin_pattern
  variable cell
  variable pins
  variable driver
  variable alias
  variable input
  array unset cell
  array unset pins
  array unset driver
  array unset alias
  array unset input

  set channel [open $path]
  set text [read $channel]
  close $channel

  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
      continue
    }
    if {[regexp {^endmodule\s+} $statement]} {
      error "$path: more than one module"
    }
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> kind high low name]} {
      if {$kind eq "input"} {
        if {$high eq ""} {
          set input($name) 1
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            set input($name\[$bit\]) 1
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> left right]} {
      set alias($left) $right
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master inst body]} {
      error "$path: statement not understood: [string range $statement 0 120]"
    }
    if {[info exists cell($inst)]} {
      error "$path: instance $inst written twice"
    }
    set cell($inst) $master
    set rest [regsub -all $pin_pattern $body ""]
    if {![regexp {^[\s,]*$} $rest]} {
      error "$path: connections of $inst not understood: [string range [string trim $rest] 0 120]"
    }
    foreach {match pin connection} [regexp -all -inline $pin_pattern $body] {
      if {[string index $connection 0] eq "\{"} {
        set nets [lmap net [split [string range $connection 1 end-1] ","] { net_name $net }]
      } else {
        set nets [list [net_name $connection]]
      }
      set pins($inst,$pin) $nets
      if {$pin in $output_pins} {
        foreach net $nets {
          if {$net ne ""} {
            add_driver $net $inst $pin
          }
        }
      }
    }
  }
  if {$modules != 1} {
    error "$path: $modules modules, one expected"
  }
  return [array size cell]
}

proc netlist::resolve {net} {
  variable alias
  for {set depth 0} {[info exists alias($net)]} {incr depth} {
    if {$depth > 16} {
      error "assigns of $net form a loop"
    }
    set net $alias($net)
  }
  return $net
}

proc netlist::pin {inst pin} {
  variable pins
  if {![info exists pins($inst,$pin)] || [llength $pins($inst,$pin)] != 1 || [lindex $pins($inst,$pin) 0] eq ""} {
    error "$inst has no single net on pin $pin"
  }
  lindex $pins($inst,$pin) 0
}

proc netlist::master {inst} {
  variable cell
  return $cell($inst)
}

proc netlist::instances {pattern} {
  variable cell
  set found {}
  foreach {inst master} [array get cell] {
    if {[string match $pattern $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Follows a net back to its source: returns {port NAME} or {cell INSTANCE PIN}.
proc netlist::origin {net} {
  variable driver
  variable input
  set net [resolve $net]
  if {[info exists input($net)]} {
    return [list port $net]
  }
  if {[info exists driver($net)]} {
    return [list cell {*}$driver($net)]
  }
  error "net $net has no driver"
}

proc netlist::is_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc netlist::is_inverter {master} {
  string match sg13g2_inv_* $master
}

proc netlist::is_clock_gate {master} {
  expr {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]}
}

proc netlist::is_scan_flop {master} {
  string match sg13g2_sdf* $master
}

# Walks back from a pin through buffers, inverters and, where allowed, clock gates to a port.
# Returns the port, the number of inversions and the clock gates passed.
proc netlist::root {inst pin {gates_allowed 0}} {
  set net [netlist::pin $inst $pin]
  set inversions 0
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [origin $net]
    if {[lindex $found 0] eq "port"} {
      return [list [lindex $found 1] $inversions $gates]
    }
    lassign $found kind driver_inst driver_pin
    set driver_master [master $driver_inst]
    if {[is_buffer $driver_master]} {
      set net [netlist::pin $driver_inst A]
    } elseif {[is_inverter $driver_master]} {
      incr inversions
      set net [netlist::pin $driver_inst A]
    } elseif {$gates_allowed && [is_clock_gate $driver_master] && $driver_pin eq "GCLK"} {
      lappend gates $driver_inst
      set net [netlist::pin $driver_inst CLK]
    } else {
      error "$inst $pin is driven through $driver_master $driver_inst $driver_pin"
    }
  }
  error "$inst $pin: no port found within 64 cells"
}

# Walks a chain back from scan_out[chain] to the scan input it reaches: returns that port, the scan flops
# from scan input to scan output and the inversions between them.
proc netlist::chain {chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inversions 0
  set visited [dict create]
  for {set depth 0} {$depth < 1000000} {incr depth} {
    set found [origin $net]
    if {[lindex $found 0] eq "port"} {
      return [list [lindex $found 1] [lreverse $flops] $inversions]
    }
    lassign $found kind driver_inst driver_pin
    set driver_master [master $driver_inst]
    if {[is_scan_flop $driver_master] && $driver_pin eq "Q"} {
      if {[dict exists $visited $driver_inst]} {
        error "chain $chain: $driver_inst is reached twice, the chain loops"
      }
      dict set visited $driver_inst 1
      lappend flops $driver_inst
      set net [netlist::pin $driver_inst SCD]
    } elseif {[is_buffer $driver_master]} {
      set net [netlist::pin $driver_inst A]
    } elseif {[is_inverter $driver_master]} {
      incr inversions
      set net [netlist::pin $driver_inst A]
    } else {
      error "chain $chain: scan path passes through $driver_master $driver_inst $driver_pin"
    }
  }
  error "chain $chain: no scan input found"
}
