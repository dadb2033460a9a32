set failures 0
proc fail {message} {
  global failures
  puts "gate_pulses: FAIL: $message"
  incr failures
}

if {[llength $argv] < 2} {
  puts "gate_pulses: FAIL: usage: gate_pulses.tcl REPORT CASE=LOG ..."
  exit 1
}
set report [lindex $argv 0]
set cases {}
foreach argument [lrange $argv 1 end] {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $argument -> case log]} {
    puts "gate_pulses: FAIL: $argument is not CASE=LOG"
    exit 1
  }
  if {![file readable $log]} {
    puts "gate_pulses: FAIL: the log of case $case, $log, cannot be read"
    exit 1
  }
  lappend cases $case
  set logs($case) $log
}

# one log: census, stops, one line for every unit gate, and the verdict
set domains {clk_tdc clk_core clk_fab}
set gates {}
foreach case $cases {
  set census ""
  set verdict ""
  set seen {}
  set channel [open $logs($case)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^gate monitor: 3 root gates, ([0-9]+) unit gates \(clk_tdc ([0-9]+), clk_core ([0-9]+), clk_fab ([0-9]+)\)} \
           $line -> units tdc core fab]} {
      set census [list $units $tdc $core $fab]
    } elseif {[regexp {^gate monitor: stops } $line]} {
      if {![regexp {^gate monitor: stops clk_tdc ([0-9]+), clk_core ([0-9]+), clk_fab ([0-9]+)$} $line -> tdc core fab]} {
        fail "$case: unparsed line: $line"
        continue
      }
      set stops($case,clk_tdc) $tdc
      set stops($case,clk_core) $core
      set stops($case,clk_fab) $fab
    } elseif {[regexp {^gate pulses: } $line]} {
      if {![regexp {^gate pulses: (\S+) (clk_[a-z]+) ([0-9]+) pulses, ([0-9]+) stops bridged$} $line -> gate domain count bridged]
          || $domain ni $domains} {
        fail "$case: unparsed line: $line"
        continue
      }
      if {[info exists pulses($case,$gate)]} {
        fail "$case: $gate is listed twice"
        continue
      }
      set pulses($case,$gate) $count
      set crossed($case,$gate) $bridged
      lappend seen $gate
      if {[info exists domain_of($gate)] && $domain_of($gate) ne $domain} {
        fail "$case: $gate is in $domain, in another case in $domain_of($gate)"
      }
      set domain_of($gate) $domain
    } elseif {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
      set verdict $word
    }
  }
  close $channel

  if {$census eq ""} {
    fail "$case: no census line of the gate monitor in $logs($case)"
    continue
  }
  if {![info exists stops($case,clk_core)]} {
    fail "$case: no line of stops in $logs($case)"
    continue
  }
  if {$verdict ne "PASS"} {
    fail "$case: the run did not end with BENCH PASS"
  }
  if {[llength $seen] != [lindex $census 0]} {
    fail "$case: [llength $seen] gates with pulse counts, the census found [lindex $census 0]"
  }
  foreach domain $domains expected [lrange $census 1 end] {
    set found 0
    foreach gate $seen {
      if {$domain_of($gate) eq $domain} {
        incr found
      }
    }
    if {$found != $expected} {
      fail "$case: $found gates of $domain with pulse counts, the census found $expected"
    }
  }
  if {$gates eq ""} {
    set gates [lsort $seen]
  } elseif {[lsort $seen] ne $gates} {
    fail "$case: its gates are not those of case [lindex $cases 0]"
  }
  set pulsed 0
  foreach gate $seen {
    if {$pulses($case,$gate) > 0} {
      incr pulsed
    }
  }
  puts "gate_pulses: $case: $pulsed of [llength $seen] unit gates pulsed, stops clk_tdc $stops($case,clk_tdc),\
        clk_core $stops($case,clk_core), clk_fab $stops($case,clk_fab)"
}
if {$failures > 0 || $gates eq ""} {
  puts "gate_pulses: FAIL: the logs cannot be compared"
  exit 1
}

# every gate must pulse in some case, and a gate of a domain that was stopped must pulse on both sides
# of one of its stops
foreach domain $domains {
  set stopped($domain) 0
  foreach case $cases {
    incr stopped($domain) $stops($case,$domain)
  }
}
set channel [open $report w]
puts $channel [format "%-64s %-9s %s" gate domain [join [lmap case $cases {format "%s pulses, bridged" $case}] " | "]]
set pulsed 0
set bridging 0
foreach gate $gates {
  set total 0
  set bridged 0
  set fields {}
  foreach case $cases {
    incr total $pulses($case,$gate)
    incr bridged $crossed($case,$gate)
    lappend fields "$pulses($case,$gate) $crossed($case,$gate)"
  }
  puts $channel [format "%-64s %-9s %s" $gate $domain_of($gate) [join $fields " | "]]
  set domain $domain_of($gate)
  if {$total == 0} {
    fail "$gate ($domain) never pulsed over the cases [join $cases {, }]"
  } else {
    incr pulsed
  }
  if {$stopped($domain) > 0 && $total > 0 && $bridged == 0} {
    fail "$gate ($domain) pulsed on both sides of no stop of $domain over the cases [join $cases {, }]"
  } elseif {$bridged > 0} {
    incr bridging
  }
}
close $channel

foreach domain $domains {
  if {$stopped($domain) == 0} {
    puts "gate_pulses: $domain never stopped, so its gates are held to their pulses alone"
  }
}
puts "gate_pulses: [join $cases {, }]: $pulsed of [llength $gates] unit gates pulsed, $bridging pulsed on both\
      sides of a stop, table $report"
if {$failures > 0} {
  puts "gate_pulses: FAIL: $failures faults"
  exit 1
}
puts "gate_pulses: PASS"
