# tag_valid and tag_channel trade places on the north edge; the pin order check must report it
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set pin ""
set shapes {}
foreach line $lines {
  set words [string map {; ""} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    END - OBS { set pin "" }
  }
  if {$pin in {tag_valid tag_channel} && [lindex $words 0] eq "RECT"} {
    dict lappend shapes $pin $line
  }
}
if {[dict size $shapes] != 2 || [llength [dict get $shapes tag_valid]] != 1 || [llength [dict get $shapes tag_channel]] != 1} {
  error "lef_swapped_pins: tag_valid and tag_channel need one shape each in $source"
}

set output {}
foreach line $lines {
  set words [string map {; ""} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    END - OBS { set pin "" }
  }
  if {$pin eq "tag_valid" && [lindex $words 0] eq "RECT"} {
    set line [lindex [dict get $shapes tag_channel] 0]
  } elseif {$pin eq "tag_channel" && [lindex $words 0] eq "RECT"} {
    set line [lindex [dict get $shapes tag_valid] 0]
  }
  lappend output $line
}
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
