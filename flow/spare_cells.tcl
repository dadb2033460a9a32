# Islands of spare cells for metal-only changes. Every band site must lie within the bound, by Manhattan
# distance, of a spare of each kind.
set spare_bound 150.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set bound [expr {round($spare_bound * $dbu)}]

# island cells: master, name and site offset in rows of the island, bottom row first
set island_rows {
  {
    {sg13g2_tielo tie_low_0 1}
    {sg13g2_buf_2 buffer 5}
    {sg13g2_mux2_1 mux 10}
    {sg13g2_xor2_1 xor 20}
    {sg13g2_a21oi_1 aoi 28}
  }
  {
    {sg13g2_sdfrbpq_1 flop 0}
  }
  {
    {sg13g2_tiehi tie_high 1}
    {sg13g2_inv_2 inverter_0 5}
    {sg13g2_nand2_1 nand_0 9}
    {sg13g2_nor2_1 nor_0 13}
    {sg13g2_nor2_1 nor_1 17}
    {sg13g2_nand2_1 nand_1 21}
    {sg13g2_inv_2 inverter_1 25}
    {sg13g2_tielo tie_low_1 29}
  }
}
set island_sites 35

# Inputs are tied so that each tie cell takes eight pins: the flop's reset inactive, its clock, data and
# scan pins low, and the logic inputs at whichever level fills the three tie cells.
set island_ties {
  tie_high {flop RESET_B inverter_0 A inverter_1 A nand_0 A nand_0 B nand_1 A nand_1 B buffer A}
  tie_low_0 {mux A0 mux A1 mux S xor A xor B aoi A1 aoi A2 aoi B1}
  tie_low_1 {flop CLK flop D flop SCD flop SCE nor_0 A nor_0 B nor_1 A nor_1 B}
}
set tie_outputs {tie_high L_HI tie_low_0 L_LO tie_low_1 L_LO}

# rows and site grid
set rows [$block getRows]
if {[llength $rows] == 0} {
  error "spare_cells: the block has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set grid_y [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set island_width [expr {$island_sites * $site_width}]
set island_height [expr {3 * $row_height}]

# blocked areas: placement blockages and macros
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isFixed]} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc interval_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval from to
    if {$high <= $from || $low >= $to} {
      lappend result $interval
      continue
    }
    if {$low > $from} {
      lappend result [list $from $low]
    }
    if {$high < $to} {
      lappend result [list $high $to]
    }
  }
  return $result
}

proc interval_intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$from < $to} {
        lappend result [list $from $to]
      }
    }
  }
  return $result
}

# band sites by row: the rows less blockages and macros, on one site grid
set band [dict create]
set orientation [dict create]
foreach row $rows {
  set box [$row getBBox]
  if {([$box xMin] - $grid_x) % $site_width != 0 || ([$box yMin] - $grid_y) % $row_height != 0} {
    error "spare_cells: row [$row getName] is off the site grid"
  }
  set y [$box yMin]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > $y} {
      set intervals [interval_subtract $intervals $x0 $x1]
    }
  }
  dict lappend band $y {*}$intervals
  dict set orientation $y [$row getOrient]
}
set band_ys [lsort -integer [dict keys $band]]
set band [dict map {y intervals} $band { lsort -integer -index 0 $intervals }]

# sites free for an island: the bands less fixed cells and islands already set down
set free $band
proc island_take {x0 y0 x1 y1} {
  global free row_height
  dict for {y intervals} $free {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict set free $y [interval_subtract $intervals $x0 $x1]
    }
  }
}
foreach area $fixed {
  island_take {*}$area
}

# kind boxes of an island relative to its lower left corner
set kind_boxes [dict create]
set row_index 0
foreach cells $island_rows {
  foreach cell $cells {
    lassign $cell master_name name offset
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    if {[string match sg13g2_tie* $master_name]} {
      continue
    }
    set x0 [expr {$offset * $site_width}]
    set y0 [expr {$row_index * $row_height}]
    dict lappend kind_boxes $master_name [list $x0 $y0 [expr {$x0 + [$master getWidth]}] [expr {$y0 + $row_height}]]
  }
  incr row_index
}

# an island at a point reaches every kind within the bound less this margin
set centre_x [expr {$island_width / 2}]
set centre_y [expr {$island_height / 2}]
set kind_margin 0
dict for {master_name boxes} $kind_boxes {
  set nearest [tcl::mathfunc::min {*}[lmap box $boxes {
    lassign $box x0 y0 x1 y1
    expr {max(0, $x0 - $centre_x, $centre_x - $x1) + max(0, $y0 - $centre_y, $centre_y - $y1)}
  }]]
  set kind_margin [expr {max($kind_margin, $nearest)}]
}
set reach [expr {$bound - $kind_margin}]

# nearest free island corner to a point, as {distance x y}, or {} where none is free
proc island_nearest {px py} {
  global band_ys free row_height island_width island_height site_width grid_x
  set best {}
  foreach y $band_ys {
    set dy [expr {abs($y + $island_height / 2 - $py)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    if {![dict exists $free [expr {$y + $row_height}]] || ![dict exists $free [expr {$y + 2 * $row_height}]]} {
      continue
    }
    set room [interval_intersect [interval_intersect [dict get $free $y] [dict get $free [expr {$y + $row_height}]]] \
      [dict get $free [expr {$y + 2 * $row_height}]]]
    foreach interval $room {
      lassign $interval from to
      set low [expr {$grid_x + $site_width * (($from - $grid_x + $site_width - 1) / $site_width)}]
      set high [expr {$grid_x + $site_width * (($to - $island_width - $grid_x) / $site_width)}]
      if {$high < $low} {
        continue
      }
      set x [expr {$grid_x + $site_width * round(double($px - $island_width / 2 - $grid_x) / $site_width)}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $island_width / 2 - $px) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

# band sites of the given rows that some kind leaves beyond the bound, as runs {y x0 x1} of site centres
proc open_sites {ys islands} {
  global band kind_boxes bound row_height site_width
  set runs {}
  foreach y $ys {
    set centre_y [expr {$y + $row_height / 2}]
    set near {}
    dict for {id island} $islands {
      lassign $island x0 y0
      if {abs($y0 - $y) <= $bound + 3 * $row_height} {
        lappend near [list $x0 $y0]
      }
    }
    set open {}
    dict for {master_name boxes} $kind_boxes {
      set reaches {}
      foreach corner $near {
        lassign $corner x0 y0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          set dy [expr {max(0, $y0 + $by0 - $centre_y, $centre_y - $y0 - $by1)}]
          if {$dy <= $bound} {
            lappend reaches [list [expr {$x0 + $bx0 - ($bound - $dy)}] [expr {$x0 + $bx1 + ($bound - $dy)}]]
          }
        }
      }
      set sites [dict get $band $y]
      foreach interval [lsort -integer -index 0 $reaches] {
        lassign $interval from to
        set sites [interval_subtract $sites $from [expr {$to + 1}]]
      }
      lappend open {*}$sites
    }
    # site centres left open by any kind
    foreach interval [lsort -integer -index 0 $open] {
      lassign $interval from to
      set first [expr {$from + $site_width / 2}]
      set last [expr {$to - $site_width / 2}]
      if {$first <= $last} {
        lappend runs [list $y $first $last]
      }
    }
  }
  return $runs
}

# open sites within reach of an island at a point
proc open_reached {px py runs} {
  global reach row_height
  set total 0
  foreach run $runs {
    lassign $run y from to
    set dy [expr {abs($y + $row_height / 2 - $py)}]
    if {$dy > $reach} {
      continue
    }
    set span [expr {min($to, $px + $reach - $dy) - max($from, $px - $reach + $dy)}]
    if {$span >= 0} {
      incr total [expr {$span + 1}]
    }
  }
  return $total
}

set islands [dict create]
set next_island 0
proc island_add {x y class} {
  global islands next_island island_width island_height
  dict set islands $next_island [list $x $y $class]
  incr next_island
  island_take $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]
}

proc rows_within_bound {y} {
  global band_ys bound island_height
  lmap row $band_ys { expr {abs($row - $y) <= $bound + $island_height ? $row : [continue]} }
}

# Rows of islands per band. Within a band the rows are p apart and each row has an island every 2a,
# alternate rows offset by a, and the outer rows d inside the band edges. A point between two rows is
# then at most (a + p) / 2 from an island, and a point on a band edge at most a + d, or (a + p) / 2 + d
# where p is at most a. The plan takes the fewest islands per um of band length. The bands between the
# macro rows are less than twice the bound tall, so rows fitted to each band take fewer islands than one
# grid of 150 um rows over the whole core.
proc band_plan {height plan_reach} {
  global island_height
  set best {}
  if {$height < 2 * $plan_reach} {
    set a [expr {$plan_reach - $height / 2.0}]
    set best [list [expr {1.0 / $a}] 1 [expr {$height / 2.0}] 0.0 $a]
  }
  for {set count 2} {$count <= 8} {incr count} {
    for {set d [expr {$island_height / 2.0}]} {$d <= $height / 2.0} {set d [expr {$d + 500.0}]} {
      set p [expr {($height - 2 * $d) / ($count - 1)}]
      set a [expr {2 * $plan_reach - $p}]
      if {$p <= $a} {
        set a [expr {min($a, 2 * ($plan_reach - $d) - $p)}]
      } else {
        set a [expr {min($a, $plan_reach - $d)}]
      }
      if {$a <= 0} {
        continue
      }
      set cost [expr {$count / $a}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $count $d $p $a]
      }
    }
  }
  return [lrange $best 1 end]
}

# bands: runs of rows with band sites over at least half the core width
set core [$block getCoreArea]
set bands {}
set band_start ""
foreach y [concat $band_ys [list ""]] {
  set length 0
  if {$y ne ""} {
    foreach interval [dict get $band $y] {
      incr length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
  }
  set wide [expr {$y ne "" && 2 * $length >= [$core dx]}]
  if {$wide && $band_start ne "" && $y == $band_end + $row_height} {
    set band_end $y
    continue
  }
  if {$band_start ne ""} {
    lappend bands [list $band_start [expr {$band_end + $row_height}]]
    set band_start ""
  }
  if {$wide} {
    set band_start $y
    set band_end $y
  }
}
if {[llength $bands] == 0} {
  error "spare_cells: no band of rows across the core"
}

# Every row of a band takes the same spacing across the band's full width, so that alternate rows stay
# offset by half of it. An island that falls on the keep-out or a fixed cell moves to the nearest free
# band place. The plan keeps a row height and a site in hand for the grid and for the cells that sit off
# the island centre.
set plan_reach [expr {$bound - $row_height - $site_width}]
foreach entry $bands {
  lassign $entry bottom top
  lassign [band_plan [expr {double($top - $bottom)}] $plan_reach] count d p a
  set from [expr {$grid_x + $site_width * (([$core xMin] - $grid_x + $site_width - 1) / $site_width)}]
  set length [expr {[$core xMax] - $from - $island_width}]
  set number [expr {int(ceil($length / (2.0 * $a))) + 1}]
  set spacing [expr {$length / double($number - 1)}]
  puts [format "spare_cells: band %.2f to %.2f um: %d row(s) of islands %.1f um apart, an island every %.1f um" \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $count [expr {$p / $dbu}] [expr {$spacing / $dbu}]]
  for {set j 0} {$j < $count} {incr j} {
    set centre [expr {$bottom + $d + $j * $p}]
    set y [expr {$grid_y + $row_height * round(($centre - $island_height / 2.0 - $grid_y) / $row_height)}]
    set y [expr {min(max($y, $bottom), $top - $island_height)}]
    for {set i [expr {$j % 2}]} {$i < 2 * $number - 1} {incr i 2} {
      set x [expr {$grid_x + $site_width * round(($from + $i * $spacing / 2.0 - $grid_x) / $site_width)}]
      set place [island_nearest [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]]
      if {$place eq ""} {
        error "spare_cells: no free band place left for an island"
      }
      lassign $place distance x y
      island_add $x $y [expr {$distance == 0 ? "band" : "moved"}]
    }
  }
}

# islands added where sites are still open, in the columns beside the macros, each where it reaches most
# of the open sites around the first of them
set runs [open_sites $band_ys $islands]
set step [expr {5 * $row_height}]
while {[llength $runs] > 0} {
  lassign [lindex $runs 0] open_y open_from open_to
  set sx [expr {($open_from + $open_to) / 2}]
  set sy [expr {$open_y + $row_height / 2}]
  set best [list -1 0 0]
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
    set span [expr {$reach - abs($dy)}]
    for {set dx [expr {-$span}]} {$dx <= $span} {incr dx $step} {
      set place [island_nearest [expr {$sx + $dx}] [expr {$sy + $dy}]]
      if {$place eq ""} {
        continue
      }
      lassign $place - x y
      set px [expr {$x + $island_width / 2}]
      set py [expr {$y + $island_height / 2}]
      if {abs($px - $sx) + abs($py - $sy) > $reach} {
        continue
      }
      set reached [open_reached $px $py $runs]
      if {$reached > [lindex $best 0]} {
        set best [list $reached $x $y]
      }
    }
  }
  if {[lindex $best 0] < 0} {
    set best [concat 0 [lrange [island_nearest $sx $sy] 1 2]]
  }
  lassign $best - x y
  if {$x eq ""} {
    error "spare_cells: no free band place left for an island"
  }
  island_add $x $y edge
  set runs [open_sites $band_ys $islands]
  if {[llength $runs] > 0 && [lindex $runs 0] eq [list $open_y $open_from $open_to]} {
    error "spare_cells: no island reaches the sites at [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] um"
  }
}

# islands that the others make needless go again, moved and added ones first
set order {}
dict for {id island} $islands {
  lappend order [list [lsearch {edge moved band} [lindex $island 2]] $id]
}
foreach entry [lsort -integer -index 0 $order] {
  set id [lindex $entry 1]
  set island [dict get $islands $id]
  dict unset islands $id
  if {[llength [open_sites [rows_within_bound [lindex $island 1]] $islands]] > 0} {
    dict set islands $id $island
  }
}
if {[llength [open_sites $band_ys $islands]] > 0} {
  error "spare_cells: band sites left beyond the bound"
}

# cells, numbered from the south-west, each in its row's orientation and held in place
set placed [lsort -integer -index 1 [lsort -integer -index 0 [dict values $islands]]]
set cell_count 0
set cell_area 0
set number 0
foreach island $placed {
  lassign $island x y
  set row_index 0
  foreach cells $island_rows {
    set row_y [expr {$y + $row_index * $row_height}]
    foreach cell $cells {
      lassign $cell master_name name offset
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${number}_$name]
      if {$inst eq "NULL"} {
        error "spare_cells: spare_${number}_$name exists already"
      }
      set left [expr {$x + $offset * $site_width}]
      $inst setOrient [dict get $orientation $row_y]
      $inst setLocation $left $row_y
      set box [$inst getBBox]
      $inst setLocation [expr {2 * $left - [$box xMin]}] [expr {2 * $row_y - [$box yMin]}]
      $inst setPlacementStatus FIRM
      incr cell_count
      incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    incr row_index
  }

  # tie nets, named apart from their tie cells since a netlist keeps one name space for both
  dict for {tie pins} $island_ties {
    set net [odb::dbNet_create $block spare_${number}_${tie}_net]
    [[$block findInst spare_${number}_$tie] findITerm [dict get $tie_outputs $tie]] connect $net
    foreach {name pin} $pins {
      set iterm [[$block findInst spare_${number}_$name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spare_cells: spare_${number}_$name has no pin $pin"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  # A kept flop stops the clock tree builder, so the flop stays free. The repairs leave it alone, since
  # it has no path.
  foreach cells $island_rows {
    foreach cell $cells {
      if {[lindex $cell 0] ne "sg13g2_sdfrbpq_1"} {
        [$block findInst spare_${number}_[lindex $cell 1]] setDoNotTouch 1
      }
    }
  }
  incr number
}

set classes [dict create band 0 moved 0 edge 0]
dict for {id island} $islands {
  dict incr classes [lindex $island 2]
}
puts "spare_cells: [dict get $classes band] islands in rows across the bands, [dict get $classes moved] moved off the\
  keep-out or a fixed cell, [dict get $classes edge] added where sites were left open"
puts [format "spare_cells: %d islands, %d cells, %.1f um2" [dict size $islands] $cell_count \
  [expr {$cell_area / double($dbu) / $dbu}]]
