source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
hook constraints
check_constraints floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the keep-out sits in the die corner, so only its part inside the core margin counts against the core
set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization + $keepout_in_core}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_height [expr {$row_height * round(sqrt($core_area / $width_over_height) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $width_over_height / $site_width)}]

# A grade built in the outline of an earlier release takes the size of that release's hand-off LEF.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  set outline [open $::env(FLOORPLAN_OUTLINE)]
  set outline_lef [read $outline]
  close $outline
  if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $outline_lef -> outline_width outline_height]} {
    error "floorplan: no size in $::env(FLOORPLAN_OUTLINE)"
  }
  set core_width [expr {$outline_width - 2 * $core_margin}]
  set core_height [expr {$outline_height - 2 * $core_margin}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch $track_x_pitch -y_offset 0.0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
hook tracks

# macros by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set fifo_lo [find_macro $fifo_master *u_fifo_lo*]
set fifo_hi [find_macro $fifo_master *u_fifo_hi*]
set window_0 [find_macro $window_master *u_window_0*]
set window_1 [find_macro $window_master *u_window_1*]
set count_0 [find_macro $count_master *u_count_0*]
set count_1 [find_macro $count_master *u_count_1*]
set count_2 [find_macro $count_master *u_count_2*]
set count_3 [find_macro $count_master *u_count_3*]
lassign [macro_size $fifo_lo] fifo_width fifo_height
lassign [macro_size $window_0] window_width window_height
lassign [macro_size $count_0] count_width count_height

# the core as snapped to the site grid
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set keepout_in_core [expr {(min($core_ux, $die_width) - max($core_lx, $die_width - $keepout_size)) * \
  (min($core_uy, $die_height) - max($core_ly, $die_height - $keepout_size))}]
set keepout_lx [expr {$die_width - $keepout_size}]
set keepout_ly [expr {$die_height - $keepout_size}]

# the spine runs up the middle, clear of the widest macro pair on the west side
set spine_x [expr {max(($core_lx + $core_ux) / 2.0, $core_lx + $window_width + $spine_width / 2.0)}]
set spine_x [expr {$site_width * round($spine_x / $site_width)}]
if {$spine_x + $spine_width / 2.0 + $window_width > $core_ux} {
  error "floorplan: the window macros and the spine do not fit in a core $core_width um wide"
}

# fifo pair at the north edge, pins down, tag pins in the gap; it moves west only as far as the keep-out needs
set fifo_gap_x [expr {min($spine_x, $keepout_lx - $macro_halo - $fifo_width - $spine_width / 2.0)}]
set fifo_gap_x [expr {$site_width * floor($fifo_gap_x / $site_width)}]
set fifo_y [expr {$core_uy - $fifo_height}]
if {$fifo_gap_x - $spine_width / 2.0 - $fifo_width < $core_lx} {
  error "floorplan: the fifo macros do not fit beside the keep-out"
}

# bands between the macro rows, from the south strip up
set free_height [expr {$core_height - $south_strip - $fifo_height - $window_height - 2 * $count_height}]
lassign $band_shares share_a share_b share_c
set band_a [expr {$free_height * $share_a}]
set band_b [expr {$free_height * $share_b}]
set band_c [expr {$free_height * $share_c}]
foreach band [list $band_a $band_b $band_c] {
  if {$band < $macro_channel + 2 * $macro_halo} {
    error "floorplan: a band of [format %.1f $band] um is narrower than a channel between halos"
  }
}
set count_low_y [expr {$core_ly + $south_strip}]
set count_high_y [expr {$count_low_y + $count_height + $band_c}]
set window_y [expr {$count_high_y + $count_height + $band_b}]
set west_x [expr {$spine_x - $spine_width / 2.0}]
set east_x [expr {$spine_x + $spine_width / 2.0}]
if {$east_x + $window_width + $macro_halo > $keepout_lx && $window_y + $window_height + $macro_halo > $keepout_ly} {
  error "floorplan: window macro 1 reaches into the keep-out"
}

# macros land on the row grid, rounded down so that the north row stays inside the core
proc place_at {inst x y orientation} {
  global core_lx core_ly site_width row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round(($core_lx + $site_width * floor(($x - $core_lx) / $site_width + 1e-6)) * $dbu)}]
  set y [expr {round(($core_ly + $row_height * floor(($y - $core_ly) / $row_height + 1e-6)) * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

place_at $fifo_lo [expr {$fifo_gap_x - $spine_width / 2.0 - $fifo_width}] $fifo_y R0
place_at $fifo_hi [expr {$fifo_gap_x + $spine_width / 2.0}] $fifo_y R0
place_at $window_0 [expr {$west_x - $window_width}] $window_y R0
place_at $window_1 $east_x $window_y R0
place_at $count_0 [expr {$west_x - $count_width}] $count_high_y R0
place_at $count_1 $east_x $count_high_y R0
place_at $count_2 [expr {$west_x - $count_width}] $count_low_y MX
place_at $count_3 $east_x $count_low_y MX

# halos: no rows and no cells within them
set macros [list $fifo_lo $fifo_hi $window_0 $window_1 $count_0 $count_1 $count_2 $count_3]
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max($core_ly, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_ux, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_uy, [$box yMax] / double($dbu) + $macro_halo)}]]
}

# keep-out for the process and temperature monitor
create_blockage -region [list $keepout_lx $keepout_ly $die_width $die_height]
set tech [ord::get_db_tech]
foreach name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# rows stop at the keep-out
set keepout_x [expr {round($keepout_lx * $dbu)}]
set keepout_y [expr {round($keepout_ly * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites $spacing
  }
}

# Row pieces narrower than a channel, as between the fifo halo and the keep-out, would carry rails
# that no TopMetal1 strap of their net crosses, so they go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_channel

# pins
set tag_from [expr {$fifo_gap_x - $spine_width / 2.0 + $macro_halo}]
set tag_to [expr {$fifo_gap_x + $spine_width / 2.0 - $macro_halo}]
set tag_ports [lmap port [get_ports tag_*] { get_name $port }]
set_io_pin_constraint -pin_names $tag_ports -region top:$tag_from-$tag_to

set ahb_ports [lmap port [get_ports ahb_*] { get_name $port }]
set_io_pin_constraint -pin_names $ahb_ports -region right:$core_ly-[expr {$keepout_ly - $macro_halo}]

# clock, reset and scan-control pins sit at the foot of the spine, where the trees start
set root_ports {clk_core clk_tdc clk_fab rst_core_n rst_tdc_n rst_fab_n scan_mode scan_en}
set_io_pin_constraint -pin_names $root_ports -region bottom:$west_x-$east_x
set south_ports [lmap port [get_ports {scan_in* scan_out* stat_*}] { get_name $port }]
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# A grade built in the outline of an earlier release takes that release's signal pins, shape for shape,
# from its LEF, so that the chip top can take either.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  set moved 0
  foreach {- pin body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $outline_lef] {
    if {[regexp {USE (POWER|GROUND) ;} $body]} {
      continue
    }
    if {[regexp -all {RECT } $body] != 1 ||
        ![regexp {LAYER (\S+) ;\s+RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $body -> layer x1 y1 x2 y2]} {
      error "floorplan: pin $pin of $::env(FLOORPLAN_OUTLINE) has not exactly one shape"
    }
    if {[get_ports -quiet $pin] eq ""} {
      error "floorplan: pin $pin of $::env(FLOORPLAN_OUTLINE) is no port of the design"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
    incr moved
  }
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_name $port }] {^(VDD|VSS)$}]]
  if {$moved != $signal_ports} {
    error "floorplan: $moved of $signal_ports pins found in $::env(FLOORPLAN_OUTLINE)"
  }
  puts "floorplan: $moved pins placed as in $::env(FLOORPLAN_OUTLINE)"
}

# A part in an outline of its own keeps an earlier release's pins in the same order along each edge. Each
# pin group that has a region (tag pins in the fifo gap, root pins at the foot of the spine, bus pins
# below the keep-out) moves with its region and is squeezed only where the region got shorter; the other
# pins of an edge follow by linear steps between the groups, and all land on the track grid.
if {[info exists ::env(FLOORPLAN_PIN_ORDER)] && $::env(FLOORPLAN_PIN_ORDER) ne ""} {
  set order_file [open $::env(FLOORPLAN_PIN_ORDER)]
  set order_lef [read $order_file]
  close $order_file
  if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $order_lef -> order_width order_height]} {
    error "floorplan: no size in $::env(FLOORPLAN_PIN_ORDER)"
  }

  # edge, place along it, depth and shape of each signal pin of the earlier release
  set reference {}
  foreach {- pin body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $order_lef] {
    if {[regexp {USE (POWER|GROUND) ;} $body]} {
      continue
    }
    if {[regexp -all {RECT } $body] != 1 ||
        ![regexp {LAYER (\S+) ;\s+RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $body -> layer x1 y1 x2 y2]} {
      error "floorplan: pin $pin of $::env(FLOORPLAN_PIN_ORDER) has not exactly one shape"
    }
    if {[get_ports -quiet $pin] eq ""} {
      error "floorplan: pin $pin of $::env(FLOORPLAN_PIN_ORDER) is no port of the design"
    }
    set size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    if {$y2 >= $order_height - 0.01} {
      dict set reference $pin [list top [expr {($x1 + $x2) / 2.0}] [expr {$order_height - ($y1 + $y2) / 2.0}] $layer $size]
    } elseif {$y1 <= 0.01} {
      dict set reference $pin [list bottom [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $layer $size]
    } elseif {$x2 >= $order_width - 0.01} {
      dict set reference $pin [list right [expr {($y1 + $y2) / 2.0}] [expr {$order_width - ($x1 + $x2) / 2.0}] $layer $size]
    } else {
      error "floorplan: pin $pin of $::env(FLOORPLAN_PIN_ORDER) is on no edge that this floorplan uses"
    }
  }

  # each group's old extent moves into its new region
  proc group_extent {reference pins} {
    set places [lmap pin $pins { lindex [dict get $reference $pin] 1 }]
    list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]
  }
  set edge_length [dict create top [list $order_width $die_width] bottom [list $order_width $die_width] \
    right [list $order_height $die_height]]
  set regions [dict create top [list $tag_ports $tag_from $tag_to] bottom [list $root_ports $west_x $east_x] \
    right [list $ahb_ports $core_ly [expr {$keepout_ly - $macro_halo}]]]

  set moved 0
  dict for {edge region} $regions {
    lassign $region group from to
    lassign [group_extent $reference $group] old_low old_high
    set span [expr {$old_high - $old_low}]
    set room [expr {$to - $from - 2.0}]
    if {$span <= $room} {
      set new_low [expr {($from + $to - $span) / 2.0}]
      set new_high [expr {$new_low + $span}]
    } else {
      set new_low [expr {$from + 1.0}]
      set new_high [expr {$to - 1.0}]
    }
    lassign [dict get $edge_length $edge] old_length new_length
    set anchors [list 0.0 0.0 $old_low $new_low $old_high $new_high $old_length $new_length]
    set pitch [expr {$edge eq "right" ? $track_y_pitch : $track_x_pitch}]

    # pins of the edge in their old order, mapped between the anchors and kept two tracks apart
    set pins {}
    dict for {pin entry} $reference {
      if {[lindex $entry 0] eq $edge} {
        lappend pins [list [lindex $entry 1] $pin]
      }
    }
    set last -1e9
    foreach entry [lsort -real -index 0 $pins] {
      lassign $entry old pin
      for {set k 0} {$k < 3} {incr k} {
        lassign [lrange $anchors [expr {2 * $k}] [expr {2 * $k + 3}]] x0 y0 x1 y1
        if {$old <= $x1} {
          break
        }
      }
      set along [expr {$x1 > $x0 ? $y0 + ($old - $x0) * ($y1 - $y0) / ($x1 - $x0) : $y0}]
      set along [expr {$pitch * round($along / $pitch)}]
      if {$along < $last + 2 * $pitch} {
        set along [expr {$last + 2 * $pitch}]
      }
      if {$along > $new_length - 1.0} {
        error "floorplan: $pin runs off the $edge edge"
      }
      set last $along
      lassign [dict get $reference $pin] - - depth layer size
      switch $edge {
        top { set location [list $along [expr {$die_height - $depth}]] }
        bottom { set location [list $along $depth] }
        right { set location [list [expr {$die_width - $depth}] $along] }
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
      incr moved
    }
  }
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_name $port }] {^(VDD|VSS)$}]]
  if {$moved != $signal_ports} {
    error "floorplan: $moved of $signal_ports pins placed in the order of $::env(FLOORPLAN_PIN_ORDER)"
  }
  puts "floorplan: $moved pins in the order of $::env(FLOORPLAN_PIN_ORDER)"

  # every group in its region
  proc pin_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach pin $tag_ports {
    lassign [pin_centre $pin] x y
    if {$x < $tag_from || $x > $tag_to} {
      error "floorplan: $pin left the gap between the fifo macros"
    }
  }
  foreach pin $root_ports {
    lassign [pin_centre $pin] x y
    if {$x < $west_x || $x > $east_x} {
      error "floorplan: $pin left the foot of the spine"
    }
  }
  foreach pin $ahb_ports {
    lassign [pin_centre $pin] x y
    if {$y > $keepout_ly - $macro_halo} {
      error "floorplan: $pin reached the keep-out"
    }
  }
}

# root clock gates at the foot of the spine, each above its clock pin, so that every tree starts there
set gate_row 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $root_gate_master || ![string match *u_root_gate* [$inst getName]]} {
    continue
  }
  set ports [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "floorplan: [$inst getName] is not driven straight from a clock port"
  }
  set pin_box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
  set x [expr {($core_lx + $site_width * floor(([$pin_box xMin] / double($dbu) - $core_lx) / $site_width)) * $dbu}]
  set y [expr {($core_ly + $row_height * $gate_row) * $dbu}]
  $inst setOrient [expr {$gate_row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  incr gate_row 2
}

set_routing_layers -signal $signal_layers

puts [format "floorplan: utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]]

save_stage floorplan
write_def $results/floorplan.def
