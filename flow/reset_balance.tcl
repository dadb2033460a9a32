# Reset release flops sit near their domain's root, while most reset pins that they release hang below
# unit clock gates 0.3 to 0.8 ns deeper, so every removal check from them needed delay cells. Their clock
# pins are moved to the mean clock arrival of those pins' flops by a chain of small buffers. Recovery has
# over 6 ns of slack to give. A reset synchronizer's two stages share one chain, so that the path between
# them stays inside one branch.
set balance_cell sg13g2_buf_2
set balance_limit 12
set balance_groups {
  {u_core_resets.u_release_fifo.q*}
  {u_core_resets.u_release_engine.q*}
  {u_core_resets.u_release_count.q*}
  {u_clock_tdc.u_reset_sync.stage_1* u_clock_tdc.u_reset_sync.rst_out_n*}
  {u_clock_fab.u_reset_sync.stage_1* u_clock_fab.u_reset_sync.rst_out_n*}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pins} {
  get_property [lindex $pins end] arrival_max_rise
}

proc clock_pin {cell} {
  get_pins -of_objects $cell -filter "lib_pin_name == CLK"
}

# flops whose reset pins a flop's output reaches through buffers, inverters and selections
proc reset_loads {flop} {
  set flops {}
  set seen {}
  set waiting [list [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[get_full_name $net] in $seen} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "RESET_B"} {
        lappend flops $cell
      } elseif {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] eq ""
                && ![string match RM_* [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend waiting [get_nets -of_objects $output]
        }
      }
    }
  }
  return $flops
}

# A leaf of the tree whose only sink was moved away drives nothing, and goes with its net. The branch
# above it may then drive nothing either, and goes the same way.
proc remove_unloaded_tree_buffer {net} {
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $loads] || [llength [$net getBTerms]]} {
      return
    }
    set above "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![string match clkbuf* [$driver getName]]} {
        error "reset_balance: [$net getName] is left without loads behind [$driver getName], no tree buffer"
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set above [$input getNet]
        }
      }
      puts "reset_balance: [$driver getName] drives nothing once its sink has moved, removed with [$net getName]"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $above
  }
}

estimate_parasitics -placement
set balance_cells {}
foreach group $balance_groups {
  set flops [get_cells $group]
  if {[llength $flops] != [llength $group]} {
    error "reset_balance: [llength $flops] flops found for $group"
  }
  set loads [reset_loads [lindex $flops end]]
  if {[llength $loads] == 0} {
    error "reset_balance: [get_full_name [lindex $flops end]] reaches no reset pin"
  }
  set arrivals [lmap load $loads { clock_arrival [clock_pin $load] }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set clock_pins [lmap flop $flops { clock_pin $flop }]
  set clock_net [[$block findITerm [get_full_name [lindex $clock_pins end]]] getNet]
  foreach pin [lrange $clock_pins 0 end-1] {
    set iterm [$block findITerm [get_full_name $pin]]
    set old_net [$iterm getNet]
    if {$old_net ne $clock_net} {
      $iterm disconnect
      $iterm connect $clock_net
      remove_unloaded_tree_buffer $old_net
    }
  }
  set start [clock_arrival $clock_pins]
  lassign [lrange [[$block findITerm [get_full_name [lindex $clock_pins end]]] getAvgXY] 1 2] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set name [join [lrange [split [lindex $group 0] .] 0 1] _]
  set added 0
  while {[clock_arrival $clock_pins] < $target && $added < $balance_limit} {
    lappend balance_cells [insert_buffer -buffer_cell $balance_cell -load_pins $clock_pins \
      -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    incr added
    estimate_parasitics -placement
  }
  puts [format "reset_balance: %s: %d reset pins, clock %.3f to %.3f ns against their mean %.3f, %d buffers" \
    [lindex $group end] [llength $loads] $start [clock_arrival $clock_pins] $target $added]
}
if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
}
