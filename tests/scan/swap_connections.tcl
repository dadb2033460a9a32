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
      set start [string first " [netlist::master $flop] $flop " $text]
      set end [string first ";" $text $start]
      set pin_start [string first ".SCD(" $text $start]
      set pin_end [string first ")" $text $pin_start]
      if {$start < 0 || $pin_start < 0 || $pin_start > $end || $pin_end > $end} {
        error "scan data pin of $flop not found in the text"
      }
      if {[string trim [string range $text [expr {$pin_start + 5}] [expr {$pin_end - 1}]]] ne $old} {
        error "scan data pin of $flop is not on $old"
      }
      set text [string replace $text [expr {$pin_start + 5}] [expr {$pin_end - 1}] "$new "]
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
  default {
    puts stderr "usage: swap_connections.tcl SOURCE TARGET scan_data|scan_out CHAIN A \[B\]"
    exit 2
  }
}

set channel [open $target_path w]
puts -nonewline $channel $text
close $channel
