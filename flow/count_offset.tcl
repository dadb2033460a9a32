# Count reads at 7.142 ns: each count macro's clock pin arrives early and its 64 read data capture flops
# late. A buffer beside the macro drives its clock pin and, behind two sg13g2_buf_16 stages and eight leaf
# buffers, the capture flops, so that the two branches split there and the whole offset counts as credit
# on the read.
set offset_cell sg13g2_buf_16
set offset_stages 2
set offset_leaf_cell sg13g2_buf_8
set offset_leaf_size 8
set offset_margin 0.02
set offset_latest 2.26
set offset_spread 0.48
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc tree_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# buffers of the tree that an unhooked pin leaves without a load go too
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![tree_buffer $driver] && ![tree_inverter $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc capture_latest {macro_index} {
  lindex [lsort -real [lmap pin [get_pins "u_engine.u_count_bank.g_stage\\\[$macro_index\\\].u_stage.capture*/CLK"] {
    get_property $pin arrival_max_rise }]] end
}

set branch_buffers {}
set offset_cells {}
set taps {}
foreach macro_index {0 1 2 3} {
  set macro [$block findInst u_engine.u_count_$macro_index.u_sram]
  set clock_pin [$macro findITerm A_CLK]
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set flops [get_cells "u_engine.u_count_bank.g_stage\\\[$macro_index\\\].u_stage.capture\\\[*"]
  if {[llength $flops] != 64} {
    error "count_offset: [llength $flops] capture flops found for u_count_$macro_index, expected 64"
  }

  # the buffer beside the macro
  set branch [insert_buffer -buffer_cell $offset_cell -load_pins [get_pins u_engine.u_count_$macro_index.u_sram/A_CLK] \
    -location [list $pin_x $pin_y] -buffer_name count${macro_index}_branch -net_name count${macro_index}_branch]
  set branch_net [$clock_pin getNet]
  lappend branch_buffers $branch

  # capture flops onto the branch
  set old_nets {}
  set places {}
  foreach flop $flops {
    set inst [$block findInst [get_full_name $flop]]
    set iterm [$inst findITerm CLK]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch_net
    lassign [$inst getLocation] x y
    lappend places [list [get_full_name $flop] $x $y]
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }

  # leaves of eight flops along the row of flops
  set leaves {}
  set places [lsort -integer -index 1 [lsort -integer -index 2 $places]]
  set sum_x 0.0
  set sum_y 0.0
  for {set first 0} {$first < 64} {incr first $offset_leaf_size} {
    set group [lrange $places $first [expr {$first + $offset_leaf_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / double([llength $group]) / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend leaves [insert_buffer -buffer_cell $offset_leaf_cell \
      -load_pins [get_pins [lmap place $group { string cat [lindex $place 0] /CLK }]] \
      -location [list $x $y] -buffer_name count${macro_index}_capture_leaf -net_name count${macro_index}_capture_leaf]
  }

  # offset stages from the branch buffer towards the middle of the leaves
  set middle_x [expr {$sum_x / [llength $leaves]}]
  set middle_y [expr {$sum_y / [llength $leaves]}]
  set loads [get_pins [lmap leaf $leaves { string cat [get_full_name $leaf] /A }]]
  set stages {}
  for {set stage $offset_stages} {$stage >= 1} {incr stage -1} {
    set share [expr {($stage - 0.5) / $offset_stages}]
    set buffer [insert_buffer -buffer_cell $offset_cell -load_pins $loads \
      -location [list [expr {$pin_x + ($middle_x - $pin_x) * $share}] [expr {$pin_y + ($middle_y - $pin_y) * $share}]] \
      -buffer_name count${macro_index}_offset_$stage -net_name count${macro_index}_offset_$stage]
    lappend stages $buffer
    set loads [get_pins [get_full_name $buffer]/A]
  }
  lappend offset_cells {*}$leaves {*}$stages
}

# arrivals of the rest of the domain, and the offset each macro got
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the other clk_core sinks; the FIFO macros' write clock pins are on clk_tdc
proc other_arrivals {} {
  set others {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {![string match {u_engine.u_count_?.u_sram/A_CLK} $name] && ![string match {*.u_stage.capture*} $name] &&
        ![string match {u_tag_fifo.u_fifo_*/A_CLK} $name]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        error "count_offset: $name has no clock arrival"
      }
      lappend others [list $arrival $name]
    }
  }
  lsort -real -index 0 $others
}
set others [lmap entry [other_arrivals] { lindex $entry 0 }]
set others_latest [lindex $others end]
# The capture flops should arrive after every other sink, with each macro no earlier than the earliest
# other sink, and within the spread allowed over the whole domain.
set offset [expr {[capture_latest 0] - [late_arrival u_engine.u_count_0.u_sram/A_CLK]}]
set capture_low [expr {max([lindex $others end] + $offset_margin, [lindex $others 0] + $offset)}]
set capture_high [expr {min($offset_latest, [lindex $others 0] + $offset_spread)}]
set capture_target [expr {($capture_low + $capture_high) / 2.0}]
puts [format "count_offset: other clk_core sinks %.3f to %.3f ns, capture flops aimed at %.3f to %.3f ns" \
  [lindex $others 0] [lindex $others end] $capture_low $capture_high]

# Each branch buffer is then fed, through a tap buffer beside the driver of the net it taps so that the
# net's other loads keep their timing, from the clock net nearby that brings the capture flops nearest the
# aim without passing it. Nets of every level within reach are tried, the likeliest first. At a reach of
# 500 um, u_count_1 could only tap a net driven by a sg13g2_inv_4, and its branch arrived about 0.07 ns
# after the other three at sign-off, which set the domain's spread; the sg13g2_inv_16 net that feeds
# u_count_3 lies 509 um from it (runs/grade140-clock-tree.rst, run 10).
set tap_reach 600.0
set tap_tries 12

# how far an arrival of the capture flops lies outside the window aimed at
proc window_miss {arrival} {
  expr {max(0.0, $::capture_low - $arrival, $arrival - $::capture_high)}
}


# Cells of the gated clk_core tree, from the root gate down. The tree may be built of inverters, so only
# nets that carry the clock uninverted may be tapped.
set tree_nets {}
set waiting [list [[[$block findInst u_clock_core.u_root_gate.u_cell] findITerm GCLK] getNet] 0]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting net inverted]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || !([tree_buffer $inst] || [tree_inverter $inst])} {
      continue
    }
    set next_inverted [expr {$inverted ^ [tree_inverter $inst]}]
    if {!$next_inverted} {
      lappend tree_nets [$inst getName]
    }
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend waiting $next $next_inverted
    }
  }
}

foreach macro_index {0 1 2 3} branch $branch_buffers {
  set branch_input [[$block findInst [get_full_name $branch]] findITerm A]
  set leaf_net [$branch_input getNet]
  set tap [insert_buffer -buffer_cell $offset_cell -load_pins [get_pins [get_full_name $branch]/A] \
    -buffer_name count${macro_index}_tap -net_name count${macro_index}_tap]
  set tap_inst [$block findInst [get_full_name $tap]]
  set tap_input [$tap_inst findITerm A]
  estimate_parasitics -placement
  set behind [expr {[capture_latest $macro_index] - [late_arrival [get_full_name $tap]/A]}]
  lassign [lrange [[[$block findInst u_engine.u_count_$macro_index.u_sram] findITerm A_CLK] getAvgXY] 1 2] pin_x pin_y

  set candidates {}
  foreach name $tree_nets {
    set driver [$block findInst $name]
    if {$driver eq "NULL" || [string match count* $name]} {
      continue
    }
    lassign [$driver getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $tap_reach * $dbu} {
      continue
    }
    set net [output_net $driver]
    if {$net eq "NULL" || $net eq $leaf_net} {
      continue
    }
    set guess [expr {[late_arrival [output_pin $driver]] + $behind}]
    lappend candidates [list [expr {abs($guess - $capture_target)}] $net $driver]
  }

  # Each tap is judged by the spread of the domain that it leaves, the capture flops and macro included.
  set best [list $leaf_net "" 1e9 1e9]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tap_tries - 1}]] {
    lassign $candidate miss net driver
    $tap_input disconnect
    $tap_input connect $net
    lassign [$driver getLocation] x y
    $tap_inst setLocation $x $y
    estimate_parasitics -placement
    set latest [capture_latest $macro_index]
    set now [other_arrivals]
    set slowed [expr {max(0.0, [lindex $now end 0] - $others_latest)}]
    set score [expr {max($latest, [lindex $now end 0]) - min($latest - $offset, [lindex $now 0 0]) + \
      max(0.0, $latest - $offset_latest)}]
    puts [format "count_offset: u_count_%d: from %s, capture flops at %.3f ns, others %.3f ns later (guess %.3f off)" \
      $macro_index [$net getName] $latest $slowed $miss]
    if {$score < [lindex $best 3] || ($score == [lindex $best 3] && $latest < [lindex $best 2])} {
      set best [list $net $driver $latest $score]
    }
  }
  lassign $best net driver latest score
  $tap_input disconnect
  $tap_input connect $net
  lassign [$driver getLocation] x y
  $tap_inst setLocation $x $y
  lappend offset_cells $tap
  dict set taps $macro_index [get_full_name $tap]
  remove_unloaded $leaf_net

  # A second tap buffer halfway to the branch buffer closes a gap of more than half a stage.
  if {$latest < $capture_low - 0.07} {
    estimate_parasitics -placement
    set second [insert_buffer -buffer_cell $offset_cell -load_pins [get_pins [get_full_name $branch]/A] \
      -location [list [expr {($x + $pin_x) / 2.0 / $dbu}] [expr {($y + $pin_y) / 2.0 / $dbu}]] \
      -buffer_name count${macro_index}_tap -net_name count${macro_index}_tap]
    estimate_parasitics -placement
    set later [capture_latest $macro_index]
    if {[window_miss $later] < [window_miss $latest]} {
      lappend offset_cells $second
      set latest $later
    } else {
      set second_inst [$block findInst [get_full_name $second]]
      set second_net [[$second_inst findITerm X] getNet]
      set feed [[$second_inst findITerm A] getNet]
      odb::dbInst_destroy $second_inst
      odb::dbNet_destroy $second_net
      $branch_input connect $feed
    }
  }
  puts [format "count_offset: u_count_%d: capture flops at %.3f ns, fed from %s" $macro_index $latest [$net getName]]
}

# Smaller tap buffers bring the capture flops of the earlier macros nearer the latest ones, which narrows
# the spread between the earliest macro and the latest capture flop.
estimate_parasitics -placement
set capture_top [tcl::mathfunc::max {*}[lmap macro_index {0 1 2 3} { capture_latest $macro_index }]]
foreach macro_index {0 1 2 3} {
  set tap [dict get $taps $macro_index]
  set best [list [get_property [get_cells $tap] ref_name] [capture_latest $macro_index]]
  foreach cell {sg13g2_buf_8 sg13g2_buf_4} {
    replace_cell [get_cells $tap] $cell
    estimate_parasitics -placement
    set latest [capture_latest $macro_index]
    if {$latest <= $capture_top + 0.005 && $latest > [lindex $best 1]} {
      set best [list $cell $latest]
    }
  }
  replace_cell [get_cells $tap] [lindex $best 0]
  puts [format "count_offset: u_count_%d: tap %s, capture flops at %.3f ns" $macro_index [lindex $best 0] [lindex $best 1]]
}

set_dont_touch [concat $branch_buffers $offset_cells]

# The repairs that follow may otherwise spend skew on the tree (they moved sinks up to 0.28 ns later behind
# the capture flops), so every cell and net of the clk_core tree is kept as it stands.
set kept_cells {}
set kept_nets {}
set waiting [list [[$block findBTerm clk_core] getNet]]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting net]
  lappend kept_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || !([tree_buffer $inst] || [tree_inverter $inst] || [string match *u_root_gate* [$inst getName]])} {
      continue
    }
    lappend kept_cells [$inst getName]
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend waiting $next
    }
  }
}
set_dont_touch [concat [get_cells $kept_cells] [get_nets $kept_nets]]
puts "count_offset: [llength $kept_cells] cells and [llength $kept_nets] nets of the clk_core tree kept"
estimate_parasitics -placement
set others [other_arrivals]
puts [format "count_offset: other clk_core sinks now %.3f to %.3f ns (%s)" [lindex $others 0 0] [lindex $others end 0] [lindex $others end 1]]
foreach macro_index {0 1 2 3} {
  set macro_arrival [late_arrival u_engine.u_count_$macro_index.u_sram/A_CLK]
  set capture_arrivals [lsort -real [lmap pin [get_pins "u_engine.u_count_bank.g_stage\\\[$macro_index\\\].u_stage.capture*/CLK"] {
    get_property $pin arrival_max_rise }]]
  puts [format "count_offset: u_count_%d: macro %.3f ns, capture flops %.3f to %.3f ns" $macro_index $macro_arrival \
    [lindex $capture_arrivals 0] [lindex $capture_arrivals end]]
}
