source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_path stitch_log output_dir
if {$output_dir eq ""} {
  puts stderr "usage: check_chains.tcl NETLIST STITCH_LOG OUTPUT_DIR"
  exit 2
}

set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_tdc 7 clk_fab}
set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# lengths and clocks from the stitch report
set channel [open $stitch_log]
set stitched [dict create]
foreach line [split [read $channel] "\n"] {
  if {![string match "scan_stitch: chain *" $line]} {
    continue
  }
  if {![regexp {^scan_stitch: chain (\d+) on (\S+), (\d+) flops, from } $line -> chain clock length]} {
    error "$stitch_log: line not understood: $line"
  }
  if {[dict exists $stitched $chain]} {
    error "$stitch_log: chain $chain reported twice"
  }
  dict set stitched $chain [list $clock $length]
}
close $channel
foreach {chain clock} $chain_clocks {
  if {![dict exists $stitched $chain]} {
    error "$stitch_log: no line for chain $chain"
  }
  if {[lindex [dict get $stitched $chain] 0] ne $clock} {
    fail "chain $chain is stitched on [lindex [dict get $stitched $chain] 0], not $clock"
  }
}
if {[dict size $stitched] != [dict size $chain_clocks]} {
  fail "the stitch report has [dict size $stitched] chains, not [dict size $chain_clocks]"
}

# expected lengths for the testbench
set channel [open [file join $output_dir lengths.f] w]
foreach {chain clock} $chain_clocks {
  puts $channel "+chain_length_$chain=[lindex [dict get $stitched $chain] 1]"
}
close $channel

set start [clock milliseconds]
set instances [netlist::parse $netlist_path]
set scan_flops [netlist::instances sg13g2_sdf*]
set plain_flops [concat [netlist::instances sg13g2_df*] [netlist::instances sg13g2_dl*]]
lappend lines "netlist $netlist_path: $instances instances, [llength $scan_flops] scan flops,\
  [llength $plain_flops] other flops and latches, read in [expr {[clock milliseconds] - $start}] ms"

# chains traced back from each scan output
set chain_of [dict create]
lappend lines [format "%-5s  %-8s  %7s  %7s  %10s  %-10s  %s" chain clock stitched traced inversions "scan in" "clock roots"]
foreach {chain clock} $chain_clocks {
  if {[catch {netlist::chain $chain} traced]} {
    fail $traced
    continue
  }
  lassign $traced scan_in flops inversions
  if {$scan_in ne "scan_in\[$chain\]"} {
    fail "chain $chain: scan_out\[$chain\] is reached from $scan_in"
  }
  if {$inversions % 2} {
    fail "chain $chain: $inversions inverters between scan_in and scan_out, so data come out inverted"
  }
  set expected [lindex [dict get $stitched $chain] 1]
  if {[llength $flops] != $expected} {
    fail "chain $chain: [llength $flops] flops traced, $expected stitched"
  }

  # clock domain of each flop, from its clock pin back through the root gate to the port
  set roots [dict create]
  set position 0
  foreach flop $flops {
    incr position
    if {[dict exists $chain_of $flop]} {
      fail "$flop is in chain [dict get $chain_of $flop] and chain $chain"
    }
    dict set chain_of $flop $chain
    if {[catch {netlist::root $flop CLK 1} found]} {
      fail "chain $chain: $found"
      continue
    }
    lassign $found port clock_inversions gates
    set root $port
    foreach gate $gates {
      append root " via [string trimleft $gate \\]"
    }
    if {$clock_inversions % 2} {
      append root " inverted"
    }
    dict incr roots $root
    if {$port ne $clock || $clock_inversions % 2} {
      fail "chain $chain ($clock): flop $position, $flop, is clocked from $root"
    }
  }
  set root_text [join [lmap {root count} $roots { expr {"$count from $root"} }] ", "]
  lappend lines [format "%-5s  %-8s  %7d  %7d  %10d  %-10s  %s" $chain $clock $expected [llength $flops] \
    $inversions $scan_in $root_text]
}

# A spare flop (spare_*, the design's own scan flop) has its scan pins tied and its clock pin on a tie-low
# net until a metal-only change uses it, so it is on no chain and not on scan_en. Only such a flop is let
# off these two checks.
proc spare_flop {flop} {
  if {![string match spare_* $flop] || [netlist::master $flop] ne "sg13g2_sdfrbpq_1"} {
    return 0
  }
  if {[catch {netlist::origin [netlist::pin $flop CLK]} found]} {
    return 0
  }
  lassign $found kind driver pin
  expr {$kind eq "cell" && [netlist::master $driver] eq "sg13g2_tielo" && $pin eq "L_LO"}
}

# every scan flop in exactly one chain, and on scan_en
set outside 0
set enable_faults 0
set spares 0
foreach flop $scan_flops {
  if {![dict exists $chain_of $flop] && [spare_flop $flop]} {
    incr spares
    continue
  }
  if {![dict exists $chain_of $flop]} {
    incr outside
    if {$outside <= 10} {
      fail "scan flop $flop is in no chain"
    }
  }
  if {[catch {netlist::root $flop SCE} found]} {
    incr enable_faults
    if {$enable_faults <= 10} {
      fail "scan enable: $found"
    }
    continue
  }
  lassign $found port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    incr enable_faults
    if {$enable_faults <= 10} {
      fail "scan enable of $flop comes from $port through $inversions inverters"
    }
  }
}
if {$outside > 10} {
  fail "[expr {$outside - 10}] more scan flops in no chain"
}
if {$enable_faults > 10} {
  fail "[expr {$enable_faults - 10}] more scan flops with a bad scan enable"
}
lappend lines "scan flops in no chain: $outside, with scan_en faults: $enable_faults"
lappend lines "spare flops, clock tied low, on no chain: $spares"

foreach line $lines {
  puts $line
}
set channel [open [file join $output_dir chains.rpt] w]
puts $channel [join $lines "\n"]
foreach failure $failures {
  puts $channel "FAIL: $failure"
}
if {[llength $failures]} {
  puts $channel "check_chains: [llength $failures] faults"
} else {
  puts $channel "check_chains: 8 chains traced, each within its own clock domain"
}
close $channel

if {[llength $failures]} {
  puts "check_chains: [llength $failures] faults"
  exit 1
}
puts "check_chains: 8 chains traced, each within its own clock domain"
