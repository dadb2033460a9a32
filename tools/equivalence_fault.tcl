set source [lindex $argv 0]
set target [lindex $argv 1]
set port [lindex $argv 2]

# cells that swap for one of the same pins and another function
set swaps {nand2 nor2 nor2 nand2 and2 or2 or2 and2 and3 or3 or3 and3}

set channel [open $source]
set text [read $channel]
close $channel

# drivers of nets, by output pin or assign
set statements [split $text ";"]
set drivers [dict create]
set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    dict set drivers $left [list assign $index $right]
  } elseif {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\(} $statement -> cell instance]} {
    foreach {-> pin net} [regexp -all -inline {\.(X|Y|Q)\(\s*([^()]*?)\s*\)} $statement] {
      dict set drivers $net [list $cell $index $instance]
    }
  }
  incr index
}

# walk back from the port through buffers and inverters to a logic gate
set net $port
set visited 0
while {1} {
  if {![dict exists $drivers $net] || [incr visited] > 50} {
    puts stderr "equivalence_fault: no logic gate drives $port"
    exit 1
  }
  lassign [dict get $drivers $net] cell index name
  if {$cell eq "assign"} {
    set net $name
    continue
  }
  set statement [lindex $statements $index]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    regexp {\.A\(\s*([^()]*?)\s*\)} $statement -> net
    continue
  }
  break
}

if {![regexp {^sg13g2_([a-z0-9]+)_(\d+)$} $cell -> function strength] || ![dict exists $swaps $function]} {
  puts stderr "equivalence_fault: $name ($cell) behind $port has no swap"
  exit 1
}
set swapped sg13g2_[dict get $swaps $function]_$strength
regsub "^(\\s*)$cell\\M" $statement "\\1$swapped" changed
lset statements $index $changed

set channel [open $target w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "equivalence_fault: $name changed from $cell to $swapped, behind $port"
