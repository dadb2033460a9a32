# Core reset release trees. Each release flop reaches the reset pins of its band through its scan-mode
# selection and a tree built here: leaves of sg13g2_buf_8 for up to eight pins near each other, then
# sg13g2_buf_16 levels of up to eight, and one sg13g2_buf_16 beside the selection. The repairs otherwise
# grow chains of sg13g2_buf_1 on these nets, up to 13 deep. The tree's cells and nets are kept from later
# repairs.
set reset_leaf_cell sg13g2_buf_8
set reset_tree_cell sg13g2_buf_16
set reset_fanout 8
set reset_repeater_pitch 400.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/trees.tcl

set reset_cells {}
foreach band {fifo engine count} {
  # the selection behind the release flop, through any buffers
  set selections {}
  set waiting [list [get_nets -of_objects [get_pins "u_core_resets.u_release_$band.q*/Q"]]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend waiting [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend selections $cell
      }
    }
  }
  if {[llength $selections] != 1 || ![string match sg13g2_mux2* [get_property [lindex $selections 0] ref_name]]} {
    error "reset_trees: u_release_$band drives [llength $selections] cells, not one selection"
  }
  set root_pin [get_pins -of_objects [lindex $selections 0] -filter "direction == output"]
  set root [get_nets -of_objects $root_pin]

  # the buffers that the repairs left, and the pins that they serve
  set buffers {}
  set sinks {}
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend buffers [get_full_name $cell]
        lappend waiting [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks [get_full_name $pin]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }

  # leaves, then levels of eight, then the buffer beside the selection
  set loads [lmap name $sinks { concat [list $name] [pin_place [get_pins $name]] }]
  set cell $reset_leaf_cell
  set level 0
  while {1} {
    set next {}
    foreach group [split_pins $loads $reset_fanout] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap place $group { lindex $place 0 }]] \
        -location [middle $group] -buffer_name ${band}_reset_$level -net_name ${band}_reset_$level]
      lappend reset_cells $buffer
      set input [get_pins [get_full_name $buffer]/A]
      lappend next [concat [list [get_full_name $input]] [pin_place $input]]
    }
    set loads $next
    set cell $reset_tree_cell
    incr level
    if {[llength $loads] == 1} {
      break
    }
  }
  lassign [pin_place $root_pin] x y
  set root_buffer [insert_buffer -buffer_cell $reset_tree_cell -net $root \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${band}_reset_root -net_name ${band}_reset_root]
  lappend reset_cells $root_buffer

  # Repeaters on the long way from the root to the band's top buffer, so that no stretch of it is longer
  # than a repeater pitch: switching neighbours could flip the FIFO band's single 1.8 mm wire.
  if {[info exists ::env(RESET_TREE_REPEATERS)] && $::env(RESET_TREE_REPEATERS) eq "1"} {
    set top_pin [lindex $loads 0 0]
    lassign [lrange [lindex $loads 0] 1 2] top_x top_y
    set length [expr {(abs($top_x - $x) + abs($top_y - $y)) / double($dbu)}]
    set repeaters [expr {int(ceil($length / $reset_repeater_pitch)) - 1}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($repeaters + 1)}]
      set repeater [insert_buffer -buffer_cell $reset_tree_cell -load_pins [get_pins $top_pin] \
        -location [list [expr {($x + ($top_x - $x) * $share) / $dbu}] [expr {($y + ($top_y - $y) * $share) / $dbu}]] \
        -buffer_name ${band}_reset_repeater -net_name ${band}_reset_repeater]
      lappend reset_cells $repeater
      set top_pin [get_full_name [get_pins [get_full_name $repeater]/A]]
    }
    puts [format "reset_trees: u_release_$band: %.0f um from the root to the top buffer, %d repeaters" $length $repeaters]
  }
  puts "reset_trees: u_release_$band: [llength $sinks] reset pins, [llength $buffers] buffers removed, $level levels built"
}
set_dont_touch $reset_cells
# Their nets too: the repairs at global route otherwise split the trees' nets behind further buffers,
# down to sg13g2_buf_1, in front of nearly every reset pin.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $reset_cells] -filter "direction == output"]]

# The upper nets run far across the die beside other wires, and the kept nets get no repair: they may be
# routed at double spacing.
if {[info exists ::env(RESET_TREE_SPACING)] && $::env(RESET_TREE_SPACING) eq "1"} {
  create_ndr -name reset_tree_spacing -spacing *2
  set spaced 0
  foreach cell [get_cells $reset_cells] {
    if {[get_property $cell ref_name] ne $reset_tree_cell} {
      continue
    }
    assign_ndr -ndr reset_tree_spacing -net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    incr spaced
  }
  puts "reset_trees: $spaced upper nets at double spacing"
}
