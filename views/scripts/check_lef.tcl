source views/scripts/settings.tcl

set lef $::env(CHECK_LEF)
if {![file readable $lef]} {
  error "check_lef: $lef is missing"
}

set failures 0
set passes 0
proc result {ok text} {
  if {$ok} {
    incr ::passes
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

read_layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_lef: $lef holds no macro $design"
}

# coordinates from the lower left corner, in database units
proc shape {box {x 0} {y 0}} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}

proc edges {shapes} {
  set found {}
  foreach item $shapes {
    lassign $item layer x0 y0 x1 y1
    if {$x0 <= 0} { lappend found west }
    if {$y0 <= 0} { lappend found south }
    if {$x1 >= $::width} { lappend found east }
    if {$y1 >= $::height} { lappend found north }
  }
  lsort -unique $found
}

proc overlaps {item box} {
  lassign $item layer x0 y0 x1 y1
  lassign $box a0 b0 a1 b1
  expr {min($x1, $a1) > max($x0, $a0) && min($y1, $b1) > max($y0, $b0)}
}

proc required_side {name} {
  switch -glob -- $name {
    tag_* { return north }
    ahb_* { return east }
    clk_* - rst_* - scan_* - stat_* { return south }
  }
  return unknown
}

set dbu [$block getDbUnitsPerMicron]
set keepout [list [expr {$width - round($keepout_size * $dbu)}] [expr {$height - round($keepout_size * $dbu)}] $width $height]
set lower_layers {}
set routing_layers {}
set below 1
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "TopMetal1"} {
    set below 0
  }
  if {$below} {
    lappend lower_layers [$layer getName]
  }
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set signal_layers [lrange $routing_layers [lsearch $routing_layers Metal1] [lsearch $routing_layers Metal5]]

# outline
result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, layout [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# pins of the layout and of the abstract
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [shape $box [$die xMin] [$die yMin]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set missing [lmap name [dict keys $layout_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $lef_pins] { expr {[dict exists $layout_pins $name] ? [continue] : $name} }]
result [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $lef_pins] pins in the abstract, [dict size $layout_pins] in the layout (missing: [lrange $missing 0 4], extra: [lrange $extra 0 4])"

set unlike {}
set wrong_sides {}
set wrong_layers {}
set in_keepout {}
set supplies {}
dict for {name entry} $lef_pins {
  if {![dict exists $layout_pins $name]} continue
  lassign $entry direction use shapes
  lassign [dict get $layout_pins $name] layout_direction layout_use layout_shapes
  if {$direction ne $layout_direction || $use ne $layout_use || $shapes ne $layout_shapes} {
    lappend unlike $name
  }
  foreach item $shapes {
    if {[lindex $item 0] in $lower_layers && [overlaps $item $keepout]} {
      lappend in_keepout $name
    }
  }
  if {$use in {POWER GROUND}} {
    lappend supplies $name
    set layers [lsort -unique [lmap item $shapes { lindex $item 0 }]]
    result [expr {$layers eq "TopMetal2" && [llength $shapes] > 0}] "supply pin $name on TopMetal2 ([llength $shapes] shapes on $layers)"
    continue
  }
  set required [required_side $name]
  set lef_side [edges $shapes]
  set layout_side [edges $layout_shapes]
  if {$lef_side ne $required || $layout_side ne $required} {
    lappend wrong_sides "$name abstract $lef_side layout $layout_side required $required"
  }
  if {$required eq "east" && [lindex [lindex $shapes 0] 4] > [lindex $keepout 1]} {
    lappend wrong_sides "$name above the keep-out"
  }
  foreach item $shapes {
    if {[lindex $item 0] ni $signal_layers} {
      lappend wrong_layers "$name [lindex $item 0]"
    }
  }
}
result [expr {[llength $unlike] == 0}] "pins as in the layout: direction, use, layer and shapes ([llength $unlike] differ: [lrange $unlike 0 4])"
result [expr {[llength $wrong_sides] == 0}] \
  "pin sides: tag_* north, ahb_* east below the keep-out, the rest south ([llength $wrong_sides] not: [lrange $wrong_sides 0 2])"
result [expr {[llength $wrong_layers] == 0}] "signal pins on Metal1 to Metal5 [lrange $wrong_layers 0 4]"
result [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins: $supplies"

# obstructions by layer, none below TopMetal1 in the keep-out
set obstructed {}
set blocking {}
foreach box [$master getObstructions] {
  set item [shape $box]
  dict set obstructed [lindex $item 0] 1
  if {[lindex $item 0] in $lower_layers && [overlaps $item $keepout]} {
    lappend blocking [lindex $item 0]
  }
}
set open_layers [lmap layer $routing_layers { expr {[dict exists $obstructed $layer] ? [continue] : $layer} }]
result [expr {[llength $open_layers] == 0}] "obstructions on every routing layer (none on: $open_layers)"
result [expr {[llength $blocking] == 0 && [llength $in_keepout] == 0}] \
  "keep-out free below TopMetal1 (obstructions on: [lsort -unique $blocking], pins: [lrange [lsort -unique $in_keepout] 0 4])"

puts "check_lef: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
