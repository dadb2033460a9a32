set reset_list constraints/unchecked_reset_pins.txt
if {[info exists ::env(TIMING_RESET_LIST)]} {
  set reset_list $::env(TIMING_RESET_LIST)
}
if {![file readable $reset_list]} {
  puts "FAIL: timing_report: reset pin list $reset_list is missing"
  exit 1
}
puts "section resets"

# entries of this mode
set entries {}
set channel [open $reset_list]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> entry_mode pattern reason] || $entry_mode ni {func shift}} {
    puts "FAIL: resets: $reset_list:$number is not a line of mode, pin pattern and reason"
    incr failures
    continue
  }
  if {$entry_mode eq $mode} {
    lappend entries [list $number $pattern $reason]
  }
}
close $channel

# asynchronous clear and set pins by the library's arcs, with their recovery and removal arcs
set async_pins {}
set library_checks {}
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {$role eq "Reg Set/Clr"} {
      dict set async_pins [get_name $cell] [[$arcs from] name] {}
    } elseif {$role in {recovery removal}} {
      dict set library_checks [get_name $cell],[[$arcs to] name],$role 1
    }
  }
}
set pins {}
dict for {master names} $async_pins {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach name [dict keys $names] {
      lappend pins [get_pins [get_full_name $instance]/$name]
    }
  }
}
if {![llength $pins]} {
  puts "FAIL: resets: no asynchronous clear or set pin found"
  exit 1
}

# A spare flop (spare_*, the design's own scan flop, its clock pin on a tie-low net) waits for a
# metal-only change with its reset tied inactive. Its pin is counted apart, and must be tied high.
proc spare_flop {cell} {
  if {![string match spare_* [get_full_name $cell]] || [get_property $cell ref_name] ne "sg13g2_sdfrbpq_1"} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

# A pin held at a constant in this mode has no reset event, so it gets no check.
set live {}
set constants {0 0 1 0}
set spare_resets 0
foreach pin $pins {
  set value [sta::pin_sim_logic_value $pin]
  if {[spare_flop [$pin instance]]} {
    if {$value == 1} {
      incr spare_resets
    } else {
      puts "FAIL: resets: spare flop [get_full_name $pin] is not tied high"
      incr failures
    }
    continue
  }
  if {$value in {0 1}} {
    dict incr constants $value
    if {$value == 0} {
      puts [join [list constant $mode [get_full_name $pin] 0] \t]
    }
  } else {
    lappend live $pin
  }
}

# Startpoints are keyed by port or instance, since a register starts its paths at its clock or output pin.
proc start_pin {object} {
  if {[sta::object_type $object] eq "Port"} {
    return [sta::get_port_pin $object]
  }
  return $object
}
proc start_key {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

# Every end on a live pin, as {kind start clock slack}: a timed check, or a path under set_max_delay
# or set_min_delay.
proc reset_ends {side pins args} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -to $pins {*}$args -group_path_count 10000000 \
      -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [start_pin [get_property $end startpoint]]
    set clock [get_property $end startpoint_clock]
    if {[$end is_path_delay]} {
      set kind bound
    } elseif {[$end check_role] in {recovery removal} && [$end target_clk] ni {NULL {}} && $clock ni {NULL {}}} {
      set kind timed
    } else {
      set kind "[$end check_role] end"
    }
    dict lappend found [get_full_name [$end pin]] [list $kind [start_key $start] [label $clock] [$end slack]]
  }
  return $found
}
set ends(recovery) [reset_ends max $live]
set ends(removal) [reset_ends min $live]

# A startpoint is clocked when an arrival at it carries a clock, from an input delay or a clock pin.
proc clocked_start {pin} {
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path ni {NULL {}} && ![string match "* unclocked *" " [$path tag] "]} {
      return 1
    }
  }
  return 0
}

# per pin and check: timed, or the exceptions and gaps that stand in for the check
set worst(recovery) {}
set worst(removal) {}
set unchecked {}
foreach pin $live {
  set name [get_full_name $pin]
  set master [get_property [$pin instance] ref_name]
  set starts {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    set start [start_pin $start]
    if {[sta::pin_sim_logic_value $start] ni {0 1}} {
      dict set starts [start_key $start] $start
    }
  }
  set status {}
  foreach check {recovery removal} {
    set reasons {}
    set seen {}
    if {![dict exists $library_checks $master,[get_property $pin lib_pin_name],$check]} {
      lappend reasons "no $check arc in the library"
    }
    set found {}
    if {[dict exists $ends($check) $name]} {
      set found [dict get $ends($check) $name]
    }
    foreach end $found {
      dict set seen [lindex $end 1] 1
    }

    # A startpoint missing from the search is looked up on its own, because the search keeps only the
    # worst paths of each pin.
    dict for {start point} $starts {
      if {[dict exists $seen $start]} {
        continue
      }
      set direct [reset_ends [dict get {recovery max removal min} $check] [list $pin] -from [list $point]]
      if {[dict exists $direct $name]} {
        lappend found {*}[dict get $direct $name]
      } elseif {[clocked_start $point]} {
        lappend reasons "false path from $start"
      } else {
        lappend reasons "unclocked from $start"
      }
    }
    foreach end $found {
      lassign $end kind start clock slack
      if {$kind eq "timed"} {
        if {$worst($check) eq "" || $slack < [lindex $worst($check) 0]} {
          set worst($check) [list $slack "$start to $name"]
        }
      } elseif {$kind eq "bound"} {
        lappend reasons "[dict get {recovery set_max_delay removal set_min_delay} $check] bound from $start ($clock)"
      } else {
        lappend reasons "$kind from $start"
      }
    }
    if {![llength $found] && ![dict size $starts]} {
      lappend reasons "unconstrained, no startpoint"
    }
    dict set status $check [lsort -unique $reasons]
  }
  if {[llength [dict get $status recovery]] || [llength [dict get $status removal]]} {
    dict set unchecked $name $status
  }
}

# unchecked pins against the list
set listed 0
set unlisted 0
set used {}
foreach name [lsort [dict keys $unchecked]] {
  set status [dict get $unchecked $name]
  set entry {}
  foreach candidate $entries {
    if {[string match [lindex $candidate 1] $name]} {
      set entry $candidate
      dict set used [lindex $candidate 0] 1
      break
    }
  }
  set fields [list unchecked $mode $name]
  foreach check {recovery removal} {
    set reasons [dict get $status $check]
    if {![llength $reasons]} {
      set reasons timed
    }
    lappend fields "$check: [join $reasons {, }]"
  }
  if {$entry eq ""} {
    incr unlisted
    puts [join [linsert $fields 3 unlisted] \t]
    puts "FAIL: resets: $name has no timed recovery or removal check and is not listed in $reset_list"
    incr failures
  } else {
    incr listed
    puts [join [concat [linsert $fields 3 listed] [list "$reset_list:[lindex $entry 0]"]] \t]
  }
}
set stale 0
foreach entry $entries {
  if {![dict exists $used [lindex $entry 0]]} {
    incr stale
    puts "FAIL: resets: $reset_list:[lindex $entry 0] ([lindex $entry 1]) matches no unchecked pin in $mode"
    incr failures
  }
}
puts [join [list resets $mode pins [llength $pins] tied_high [dict get $constants 1] tied_low [dict get $constants 0] \
  checked [expr {[llength $live] - [dict size $unchecked]}] listed $listed unlisted $unlisted stale $stale] \t]
puts [join [list spare_flops $mode tied_high $spare_resets] \t]
foreach check {recovery removal} {
  if {$worst($check) eq ""} {
    figure reset_$check all missing 0 "no timed check"
  } else {
    figure reset_$check all [ns [lindex $worst($check) 0]] 0 [lindex $worst($check) 1]
  }
}
