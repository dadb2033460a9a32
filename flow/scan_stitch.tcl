source flow/settings.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_swaps]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops $root $inst
}

# Order each domain along horizontal bands, alternating direction, so that neighbours in a chain are
# neighbours on the die. A domain with several chains is cut into runs of equal length.
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::scan_band_height * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The part with spare cells stitches each domain by clock gate group first, so that a shift path seldom
# runs between two branches of the tree. Ungated flops spread over the die, so they are grouped by tile.
# The chain walks from each flop to the nearest one left in its group, and from a finished group to the
# nearest flop of another: the group's order by bands alone tripled the chains' wire.
set scan_tile 200.0

proc clock_group {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::root_gate_master} {
      return [expr {[string match *u_gate_* [$inst getName]] ? [$inst getName] : ""}]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc nearest {x y places} {
  set best -1
  set best_distance 0
  set index 0
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc walk_by_group {insts} {
  set tile [expr {$::scan_tile * $::dbu}]
  set members [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set group [clock_group [$inst findITerm CLK]]
    if {$group eq ""} {
      set group "tile [expr {int($x / $tile)}] [expr {int($y / $tile)}]"
    }
    dict lappend members $group [list $x $y $inst]
  }
  set gates [llength [lsearch -all -not [dict keys $members] "tile *"]]

  # start at the south-west corner
  set x 0
  set y 0
  set ordered {}
  while {[dict size $members] > 0} {
    set best ""
    set best_distance 0
    dict for {group places} $members {
      set place [lindex $places [nearest $x $y $places]]
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    set places [dict get $members $best]
    dict unset members $best
    while {[llength $places] > 0} {
      set index [nearest $x $y $places]
      lassign [lindex $places $index] x y inst
      lappend ordered $inst
      set places [lreplace $places $index $index]
    }
  }
  puts "scan_stitch: [llength $insts] flops, $gates unit gate groups and the rest in tiles of $::scan_tile um"
  return $ordered
}
set by_group [expr {[info exists ::env(SCAN_STITCH_GROUPS)] && $::env(SCAN_STITCH_GROUPS) eq "1"}]

set chains_of [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}

set chain_flops [dict create]
dict for {clock chains} $chains_of {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  if {$by_group} {
    set ordered [walk_by_group [dict get $flops $clock]]
  } else {
    set ordered [snake [dict get $flops $clock]]
  }
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    dict set chain_flops [lindex $chains $index] [lrange $ordered $first $last]
  }
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch: scan flops on $clock, which has no chain"
  }
}

# the scan outputs were tied low until now, by one tie cell or several
set old_nets {}
foreach {chain clock} $scan_chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL" && $old ni $old_nets} {
    lappend old_nets $old
  }
}
foreach old $old_nets {
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan_stitch: [$old getName] reaches [$inst getName], not only a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}
foreach {chain clock} $scan_chains {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}
foreach old $old_nets {
  if {[llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# stitch: scan_in[i] to the first flop, each Q to the next scan data pin, the last Q to scan_out[i]
foreach {chain clock} $scan_chains {
  set insts [dict get $chain_flops $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts [format "scan_stitch: chain %d on %s, %d flops, from %s to %s" $chain $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# the scan enable tree is built by repair in the next stage
save_stage scan_stitch
write_verilog $results/scan_stitch.v
