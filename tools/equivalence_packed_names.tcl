set golden [lindex $argv 0]
set source [lindex $argv 1]
set target [lindex $argv 2]
set depths [dict create {*}[lrange $argv 3 end]]

# widths of the arrays in release 1.1's print
set channel [open $golden]
set print [read $channel]
close $channel
set widths [dict create]
foreach {-> high path} [regexp -all -inline {\n\s*wire \[(\d+):0\] \\(\S+) ;} $print] {
  if {[dict exists $depths [lindex [split $path .] end]]} {
    dict set widths $path [expr {$high + 1}]
  }
}
foreach name [dict keys $depths] {
  set found [llength [lsearch -all -glob [dict keys $widths] *.$name]]
  if {$found == 0} {
    puts stderr "equivalence_packed_names: no array $name in $golden"
    exit 1
  }
  puts "equivalence_packed_names: $name in $found instances"
}

# an unpacked array is flattened with element 0 in its top bits and a packed one with element 0 in its
# bottom bits, so bit k of the netlist's packed array is renamed to the bit that release 1.1 gives its place
set channel [open $source]
set text [read $channel]
close $channel
set pattern "\\\\(\\S*?\\.(?:[join [dict keys $depths] |]))\\\[(\\d+)\\\]"
set pieces {}
set position 0
set renamed [dict create]
foreach {match path index} [regexp -all -inline -indices $pattern $text] {
  set name [string range $text {*}$path]
  if {![dict exists $widths $name]} {
    continue
  }
  set bit [string range $text {*}$index]
  set width [dict get $widths $name]
  set depth [dict get $depths [lindex [split $name .] end]]
  set element [expr {$width / $depth}]
  if {$bit >= $width || $width % $depth != 0} {
    puts stderr "equivalence_packed_names: bit $bit of $name does not fit its width $width"
    exit 1
  }
  set moved [expr {($depth - 1 - $bit / $element) * $element + $bit % $element}]
  lappend pieces [string range $text $position [expr {[lindex $index 0] - 1}]] $moved
  set position [expr {[lindex $index 1] + 1}]
  dict incr renamed $name
}
lappend pieces [string range $text $position end]

set missing {}
foreach name [dict keys $widths] {
  if {![dict exists $renamed $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts stderr "equivalence_packed_names: no netlist names of [lindex $missing 0] and [expr {[llength $missing] - 1}] more"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $pieces ""]
close $channel
puts "equivalence_packed_names: [tcl::mathop::+ {*}[dict values $renamed]] names in [dict size $renamed] arrays renamed"
