source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1

# the release-1.0 database, read from the flow's results; the ECO writes its own folder
set eco_dir $::env(ECO_DIR)
load_corners final
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use

set max_fanout 8
set select_master [$db findMaster sg13g2_mux2_1]
set changed_nets {}
set added {}
set removed {}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco1: $inst_name/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$net getName] has no driving cell"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

# The fabric reset net that takes the new loads: the sender's own, or the first net above it on its
# buffer tree that stays within the fanout limit with them.
proc fabric_reset_net {net extra} {
  while {[load_count $net] + $extra > $::max_fanout} {
    set source [driver $net]
    set master [[$source getInst] getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} {
      error "eco1: no fabric reset net above [$net getName] takes $extra more loads"
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}

# A free place for a new cell: a run of at most three filler cells in one row that is exactly as wide
# as the cell, nearest the given point.
proc filler_run {x y width radius} {
  set fillers {}
  foreach inst [$::block getInsts] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $radius || abs([$box yMin] - $y) > $radius} {
      continue
    }
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  set best_distance {}
  dict for {row cells} $fillers {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set run {}
      for {set next $first} {$next < [llength $cells]} {incr next} {
        lassign [lindex $cells $next] left right inst
        if {$left != $end || $end - $start >= $width} {
          break
        }
        set end $right
        lappend run $inst
      }
      if {$end - $start != $width || [llength $run] > 3} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $start $row $run]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no filler run of width $width within $radius of ($x, $y)"
  }
  return $best
}

proc place_new {inst x y} {
  set master [$inst getMaster]
  lassign [filler_run $x $y [$master getWidth] 40000] left bottom run
  set orient [[lindex $run 0] getOrient]
  foreach filler $run {
    lappend ::removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# the global routes of the whole design, which then follow the changes
route_globally -start_incremental

# in scan mode the sender's reset flops take the fabric reset in place of the target reset
foreach {sender name} {u_ahb_slave.u_core_sender core u_ahb_slave.u_tdc_sender tdc} {
  set request_flop "$sender.request\$_DFFE_PP0P_"
  set hold_flops [list "$sender.u_request_reset_sync.stage_1\$_DFF_PP0_" "$sender.u_request_reset_sync.rst_out_n\$_DFF_PP0_"]
  set target_flops [list "$sender.u_target_reset_sync.stage_1\$_DFF_PP0_" "$sender.u_target_reset_sync.rst_out_n\$_DFF_PP0_"]

  # the existing selections of the request and of the request's synchronizer
  set request_select [driver [pin_net $request_flop RESET_B]]
  set hold_select [driver [pin_net [lindex $hold_flops 0] RESET_B]]
  foreach select [list $request_select $hold_select] {
    if {[[[$select getInst] getMaster] getName] ne "sg13g2_mux2_1"} {
      error "eco1: [[$select getInst] getName] is no reset selection"
    }
  }
  set target_net [pin_net [lindex $target_flops 0] RESET_B]
  set scan_mode_net [[[$request_select getInst] findITerm S] getNet]
  set fabric_net [fabric_reset_net [pin_net "$sender.state\[0\]\$_DFFE_PP0P_" RESET_B] 3]
  puts "eco1: $sender: fabric reset [$fabric_net getName], target reset [$target_net getName],\
    scan mode [$scan_mode_net getName]"

  foreach select [list $request_select $hold_select] {
    reconnect [[$select getInst] findITerm A1] $fabric_net
  }

  # new selection ahead of the target reset's synchronizer
  set select [odb::dbInst_create $block $select_master "eco1_${name}_target_reset_select"]
  set selected [odb::dbNet_create $block "eco1_${name}_target_reset_n"]
  lappend added [$select getName]
  foreach flop $target_flops {
    reconnect [[instance $flop] findITerm RESET_B] $selected
  }
  reconnect [$select findITerm A0] $target_net
  reconnect [$select findITerm A1] $fabric_net
  reconnect [$select findITerm S] $scan_mode_net
  reconnect [$select findITerm X] $selected

  set x 0
  set y 0
  foreach flop $target_flops {
    set box [[instance $flop] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
  }
  place_new $select $x $y
}

global_connect
check_placement -verbose
foreach net $changed_nets {
  if {[load_count $net] > $max_fanout} {
    error "eco1: [$net getName] drives [load_count $net] pins"
  }
}
puts "eco1: cells added [llength $added]: [join $added { }]"
puts "eco1: fillers removed [llength $removed]: [join $removed { }]"
puts "eco1: nets rerouted [llength $changed_nets]: [join [lmap net $changed_nets { $net getName }] { }]"

# only the changed nets lose their wires and are routed again
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_globally -end_incremental
detailed_route -output_drc $eco_dir/reports/detailed_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1 -verbose 1
check_antennas -report_file $eco_dir/reports/antenna.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set results $eco_dir
report_corners eco1

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_power.v
