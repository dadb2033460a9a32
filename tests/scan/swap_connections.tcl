source [file join [file dirname [info script]] netlist.tcl]

lassign $argv source_path target_path kind first second third

set channel [open $source_path]
set text [read $channel]
close $channel

proc replace_once {text old new} {
  set index [string first $old $text]
  if {$index < 0 || [string first $old $text [expr {$index + 1}]] >= 0} {
    error "not exactly one '$old' in the netlist"
  }
  string replace $text $index [expr {$index + [string length $old] - 1}] $new
}

# the net on one pin of one instance, from old to new
proc replace_pin {text master inst pin old new} {
  set start [string first " $master $inst " $text]
  set end [string first ";" $text $start]
  set pin_start [string first ".$pin\(" $text $start]
  set pin_end [string first ")" $text $pin_start]
  if {$start < 0 || $pin_start < 0 || $pin_start > $end || $pin_end > $end} {
    error "pin $pin of $inst not found in the text"
  }
  set first [expr {$pin_start + [string length $pin] + 2}]
  if {[string trim [string range $text $first [expr {$pin_end - 1}]]] ne $old} {
    error "pin $pin of $inst is not on $old"
  }
  string replace $text $first [expr {$pin_end - 1}] "$new "
}

switch -- $kind {
  scan_data {
    # flops A and B of the chain, counted from scan_in, take each other's scan data
    netlist::parse $source_path
    set flops [lindex [netlist::chain $first] 1]
    set changed {}
    foreach position [list $second $third] {
      if {$position < 1 || $position > [llength $flops]} {
        error "chain $first has no flop $position"
      }
      set flop [lindex $flops [expr {$position - 1}]]
      lappend changed $flop [netlist::pin $flop SCD]
    }
    lassign $changed flop_a net_a flop_b net_b
    foreach {flop old new} [list $flop_a $net_a $net_b $flop_b $net_b $net_a] {
      set text [replace_pin $text [netlist::master $flop] $flop SCD $old $new]
    }
    puts "swapped the scan data of chain $first flops $second ($flop_a, from $net_a) and $third ($flop_b, from $net_b)"
  }
  scan_out {
    # two scan outputs take each other's driver: an assign in a netlist without port buffers,
    # else the output pin of the port buffer
    set pattern {\n\s*assign scan_out\[%d\] = ([^;]+);}
    if {[regexp [format $pattern $first] $text] || [regexp [format $pattern $second] $text]} {
      foreach chain [list $first $second] {
        if {![regexp [format $pattern $chain] $text -> last($chain)]} {
          error "no assign of scan_out\[$chain\] in $source_path"
        }
      }
      set text [replace_once $text "assign scan_out\[$first\] = $last($first);" "assign scan_out\[$first\] = $last($second);"]
      set text [replace_once $text "assign scan_out\[$second\] = $last($second);" "assign scan_out\[$second\] = $last($first);"]
    } else {
      set text [replace_once $text "(scan_out\[$first\])" "(@SWAP_FIRST@)"]
      set text [replace_once $text "(scan_out\[$second\])" "(scan_out\[$first\])"]
      set text [replace_once $text "(@SWAP_FIRST@)" "(scan_out\[$second\])"]
    }
    puts "swapped scan_out\[$first\] and scan_out\[$second\]"
  }
  off_chain {
    # the flop after flop A of the chain takes A's scan data, so that A drops off the chain
    netlist::parse $source_path
    set flops [lindex [netlist::chain $first] 1]
    if {$second < 1 || $second >= [llength $flops]} {
      error "chain $first has no flop after flop $second"
    }
    set flop [lindex $flops [expr {$second - 1}]]
    set next [lindex $flops $second]
    set text [replace_pin $text [netlist::master $next] $next SCD [netlist::pin $next SCD] [netlist::pin $flop SCD]]
    puts "took chain $first flop $second ($flop) off the chain"
  }
  spare_clocked {
    # spare flop A takes the clock of flop B of chain 0, so that its clock is no longer tied low
    netlist::parse $source_path
    set spare spare_${second}_flop
    set flop [lindex [lindex [netlist::chain $first] 1] [expr {$third - 1}]]
    set text [replace_pin $text [netlist::master $spare] $spare CLK [netlist::pin $spare CLK] [netlist::pin $flop CLK]]
    puts "clocked $spare from the clock net of chain $first flop $third ($flop)"
  }
  default {
    puts stderr "usage: swap_connections.tcl SOURCE TARGET scan_data|scan_out|off_chain|spare_clocked CHAIN A \[B\]"
    exit 2
  }
}

set channel [open $target_path w]
puts -nonewline $channel $text
close $channel
