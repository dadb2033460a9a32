# the setup arc of tag_valid dropped from the model; compare_ports must report the port
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
set pin [string first {pin("tag_valid")} $text]
set type [string first {timing_type : setup_rising;} $text $pin]
set start [string last {timing()} $text $type]
if {$pin < 0 || $type < 0 || $start < $pin} {
  error "liberty_dropped_arc: no setup arc of tag_valid in $source"
}
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
  switch -- [string index $text $at] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set file [open $target w]
puts -nonewline $file [string replace $text $start $at]
close $file
