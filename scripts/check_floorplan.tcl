source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set def $::env(CHECK_DEF)
if {$stage ni {floorplan placed}} {
  error "check_floorplan: CHECK_STAGE is $stage, not floorplan or placed"
}
if {![file readable $def]} {
  error "check_floorplan: $def is missing"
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

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  expr {max(0.0, min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])) * \
        max(0.0, min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]))}
}

# within a nanometre, since the keep-out's corner is taken from the die's size in microns
proc inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] - 1e-3 && [lindex $a 1] >= [lindex $b 1] - 1e-3 && \
        [lindex $a 2] <= [lindex $b 2] + 1e-3 && [lindex $a 3] <= [lindex $b 3] + 1e-3}
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
set keepout [list [expr {$die_ux - $keepout_size}] [expr {$die_uy - $keepout_size}] $die_ux $die_uy]

# outline and utilization
puts [format "info: die %.2f x %.2f um, %.4f mm2; core %.2f x %.2f um, %.4f mm2" \
  [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {($die_ux - $die_lx) * ($die_uy - $die_ly) / 1e6}] \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) / 1e6}]]
set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
result [expr {abs($ratio - $width_over_height) <= 0.01}] [format "core width over height %.3f, target %.2f" $ratio $width_over_height]
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - [overlap $core $keepout]}]
  set utilization [expr {$area / $free}]
  result [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "utilization %.2f%%, target %.0f%% within one point" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# keep-out: no cell, no shape below TopMetal1, and blockages in place
set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] $keepout] > 0} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "no cell in the keep-out [lrange $intruders 0 4]"

set shapes {}
set routed {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      foreach name $layers {
        if {$name in $keepout_layers && [overlap [box_um $wire] $keepout] > 0} {
          lappend shapes "[$net getName] $name"
        }
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
if {[llength $routed] > 0} {
  error "check_floorplan: [llength $routed] nets are routed, and this check reads placed designs only"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $keepout_layers && [overlap [box_um $box] $keepout] > 0} {
        lappend shapes "[$bterm getName] pin"
      }
    }
  }
}
result [expr {[llength $shapes] == 0}] "no Metal1 to Metal5 shape in the keep-out [lrange [lsort -unique $shapes] 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[inside $keepout [box_um $box]]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $keepout_layers { expr {$layer in $blocked ? [continue] : $layer} }]
result [expr {[llength $missing] == 0}] "routing blockages over the keep-out on $keepout_layers (missing: $missing)"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[inside $keepout [box_um [$blockage getBBox]]]} {
    set placement_blocked 1
  }
}
result $placement_blocked "placement blockage over the keep-out"

# macros: orientation, place in the bands, halos and channels
proc macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "check_floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
set expected {
  *u_fifo_lo* R0 *u_fifo_hi* R0 *u_window_0* R0 *u_window_1* R0
  *u_count_0* R0 *u_count_1* R0 *u_count_2* MX *u_count_3* MX
}
set macro_boxes [dict create]
foreach {pattern orientation} $expected {
  set inst [macro $pattern]
  set box [box_um [$inst getBBox]]
  dict set macro_boxes $pattern $box
  result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is [$inst getOrient], expected $orientation"
  result [expr {[inside $box $core]}] "[$inst getName] lies inside the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
  result [expr {[overlap [list [expr {[lindex $box 0] - $macro_halo}] [expr {[lindex $box 1] - $macro_halo}] \
    [expr {[lindex $box 2] + $macro_halo}] [expr {[lindex $box 3] + $macro_halo}]] $keepout] == 0}] \
    "[$inst getName] and its halo stay out of the keep-out"
}
foreach pattern {*u_fifo_lo* *u_fifo_hi*} {
  result [expr {$core_uy - [lindex [dict get $macro_boxes $pattern] 3] < $row_height}] "$pattern sits at the north edge"
}
proc bottom {pattern} { lindex [dict get $::macro_boxes $pattern] 1 }
proc top {pattern} { lindex [dict get $::macro_boxes $pattern] 3 }
result [expr {[top *u_count_2*] < [bottom *u_count_0*] && [top *u_count_0*] < [bottom *u_window_0*] && \
  [top *u_window_0*] < [bottom *u_fifo_lo*]}] "macro rows from south to north: count 2 and 3, count 0 and 1, windows, fifo"
set names [dict keys $macro_boxes]
set gap_faults {}
foreach first $names {
  foreach second $names {
    if {$first >= $second} continue
    set a [dict get $macro_boxes $first]
    set b [dict get $macro_boxes $second]
    set dx [expr {max([lindex $a 0], [lindex $b 0]) - min([lindex $a 2], [lindex $b 2])}]
    set dy [expr {max([lindex $a 1], [lindex $b 1]) - min([lindex $a 3], [lindex $b 3])}]
    if {max($dx, $dy) < 2 * $macro_halo + $macro_channel - 0.01} {
      lappend gap_faults "$first $second [format %.1f [expr {max($dx, $dy)}]]"
    }
  }
}
result [expr {[llength $gap_faults] == 0}] "macros at least [expr {2 * $macro_halo + $macro_channel}] um apart $gap_faults"
set spine [expr {[lindex [dict get $macro_boxes *u_window_1*] 0] - [lindex [dict get $macro_boxes *u_window_0*] 2]}]
result [expr {abs($spine - $spine_width) < 1.0}] [format "spine %.1f um wide" $spine]

# pins by side
set fifo_gap [list [lindex [dict get $macro_boxes *u_fifo_lo*] 2] [lindex [dict get $macro_boxes *u_fifo_hi*] 0]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [box_um [[lindex $pins 0] getBBox]]
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[string match tag_* $name]} {
    set ok [expr {$y1 >= $die_uy - 0.01 && $x > [lindex $fifo_gap 0] && $x < [lindex $fifo_gap 1]}]
  } elseif {[string match ahb_* $name]} {
    set ok [expr {$x1 >= $die_ux - 0.01 && $y < [lindex $keepout 1]}]
  } else {
    set ok [expr {$y0 <= $die_ly + 0.01}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges: tag_* north between the fifo macros, ahb_* east below the keep-out, the rest south [lrange $misplaced 0 4]"

# routing layers: settings and shapes
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
lassign [split $signal_layers -] lowest highest
result [expr {[lsearch $layer_order $lowest] >= [lsearch $layer_order Metal1] && \
  [lsearch $layer_order $highest] <= [lsearch $layer_order Metal5] && [lsearch $layer_order $lowest] >= 0}] \
  "signal layers $signal_layers lie within Metal1 to Metal5"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order Metal5]} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal pin above Metal5 [lrange [lsort -unique $high] 0 4]"

# scan chains, once stitched
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind eq ""} { return "" }
    set inst [$what getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# repeaters that repair may put on scan nets: buffers, and inverters in pairs
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [list [$inst findITerm A] [$inst findITerm X] 0]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [list [$inst findITerm A] [$inst findITerm Y] 1]
  }
  return {}
}

# scan data pins and scan ports that a net reaches through repeaters, each with its inversion
proc next_stops {net} {
  set stops {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops [list $iterm $inverted]
      } elseif {[llength [set cell [repeater $inst]]] > 0} {
        lappend pending [list [[lindex $cell 1] getNet] [expr {$inverted ^ [lindex $cell 2]}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list $bterm $inverted]
      }
    }
  }
  return $stops
}

# the port behind a pin through repeaters, with the inversion on the way
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      return [list $what $inverted]
    }
    if {$kind ne "pin" || [llength [set cell [repeater [$what getInst]]]] == 0} {
      return {}
    }
    set inverted [expr {$inverted ^ [lindex $cell 2]}]
    set net [[lindex $cell 0] getNet]
  }
  return {}
}

if {$stage eq "placed"} {
  set scan_masters [dict values $scan_swaps]
  set all_scan {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      # a spare flop waits, clock tied low, on no chain until a metal-only change uses it
      if {[tied_spare_clock [$inst getName]/CLK]} {
        incr spares
        continue
      }
      lappend all_scan [$inst getName]
    }
  }
  if {$spares > 0} {
    puts "info: spare flops, clock tied low, on no chain: $spares"
  }
  set seen [dict create]
  foreach {chain clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set faults {}
    set ended 0
    while {$net ne "NULL" && !$ended} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} {
        lappend faults "[$net getName] leads to [llength $stops] chain stops"
        break
      }
      lassign [lindex $stops 0] stop inverted
      if {$inverted} {
        lappend faults "[$net getName] reaches the next stop inverted"
        break
      }
      if {[string match *dbBTerm* $stop]} {
        if {[$stop getName] ne "scan_out\[$chain\]"} {
          lappend faults "ends at [$stop getName]"
        }
        set ended 1
        break
      }
      set inst [$stop getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        lappend faults "$name is in two chains"
        break
      }
      dict set seen $name $chain
      incr length
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend faults "$name is clocked by $root"
      }
      foreach pattern $scan_excluded {
        if {[regexp $pattern $name]} {
          lappend faults "$name should stay out of the chains"
        }
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended && [llength $faults] == 0} {
      lappend faults "never reaches scan_out\[$chain\]"
    }
    result [expr {[llength $faults] == 0 && $length > 0}] "chain $chain on $clock, $length flops [lrange $faults 0 2]"
  }
  set outside [lmap name $all_scan { expr {[dict exists $seen $name] ? [continue] : $name} }]
  result [expr {[llength $outside] == 0}] "every scan flop is in a chain ([llength $outside] outside) [lrange $outside 0 2]"
  set enable_faults 0
  foreach name $all_scan {
    if {[source_port [[$block findInst $name] findITerm SCE]] ne {scan_en 0}} {
      incr enable_faults
    }
  }
  result [expr {$enable_faults == 0}] "every scan enable pin is driven from scan_en ($enable_faults not)"
}

puts "check_floorplan $stage: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
