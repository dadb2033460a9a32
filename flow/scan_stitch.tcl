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

set chains_of [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}

set chain_flops [dict create]
dict for {clock chains} $chains_of {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set ordered [snake [dict get $flops $clock]]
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
