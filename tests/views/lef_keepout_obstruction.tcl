# Metal3 obstructed over the whole outline again; check_lef must report the keep-out
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "lef_keepout_obstruction: no SIZE in $source"
}
set count [regsub {(\n  OBS\n(?:[^\n]*\n)*?\s*LAYER Metal3 ;\n)} $text "\\1     RECT  0 0 $width $height ;\n" text]
if {$count != 1} {
  error "lef_keepout_obstruction: no Metal3 obstruction in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
