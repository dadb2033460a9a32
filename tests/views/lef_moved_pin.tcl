# tag_valid moved from the north edge to the south edge; check_lef must report the pin side
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file
set pin ""
set moved 0
set output {}
foreach line $lines {
  set words [string map {; ""} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    END - OBS { set pin "" }
  }
  if {$pin eq "tag_valid" && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set line [format "        RECT  %s 0 %s %.3f ;" $x0 $x1 [expr {$y1 - $y0}]]
    incr moved
  }
  lappend output $line
}
if {$moved == 0} {
  error "lef_moved_pin: no shape of tag_valid in $source"
}
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
