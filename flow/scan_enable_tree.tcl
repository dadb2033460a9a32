# Scan enable tree. The placement repair grows the scan_en net, which case analysis holds constant in
# both modes and no timing repair sees, into chains of sg13g2_buf_1 up to 59 deep on the grade (37 on
# release 1.0). This script takes out every buffer and inverter behind the port, the port buffer among
# them, and builds a tree of its own: leaves of sg13g2_buf_4 for up to eight scan enable pins near each
# other (the repairs' fanout limit), sg13g2_buf_8 levels of up to eight above them, sg13g2_buf_16 levels
# above those, and a sg13g2_buf_16 at the port as its port buffer. Its cells and nets are then kept from
# later repairs.
set scan_leaf_cell sg13g2_buf_4
set scan_leaf_fanout 8
set scan_mid_cell sg13g2_buf_8

# The part with spare cells drives the leaves with sg13g2_buf_2 and the level above with sg13g2_buf_4. The
# net is constant in both modes, so only the slew and load limits bind, and the 2,304 smaller cells give
# up about 13,000 um2 to the spare islands.
if {[info exists ::env(SCAN_ENABLE_CELLS)] && $::env(SCAN_ENABLE_CELLS) ne ""} {
  lassign $::env(SCAN_ENABLE_CELLS) scan_leaf_cell scan_mid_cell
}
set scan_top_cell sg13g2_buf_16
set scan_fanout 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/trees.tcl

proc scan_is_buffer {master} { string match sg13g2_buf_* $master }
proc scan_is_inverter {master} { string match sg13g2_inv_* $master }

set port_net [[$block findBTerm scan_en] getNet]
set root $port_net

# the buffers and inverters behind the port, and the pins that they serve with their polarity
set old_cells {}
set old_nets {}
set sinks {}
set waiting [list [list $root 0]]
while {[llength $waiting]} {
  set waiting [lassign $waiting item]
  lassign $item net inversions
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_buffer $master]} {
      lappend old_cells $inst
      set output [[$inst findITerm X] getNet]
      lappend old_nets $output
      lappend waiting [list $output $inversions]
    } elseif {[scan_is_inverter $master]} {
      lappend old_cells $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend waiting [list $output [expr {1 - $inversions}]]
    } else {
      if {$inversions} {
        error "scan_enable_tree: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] == 0} {
  error "scan_enable_tree: scan_en reaches no pin"
}

# every pin onto the port's net, the old cells and their nets out
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# leaves, then levels of eight, then the port buffer
set loads {}
foreach iterm $sinks {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
}
set scan_cells {}
set scan_nets {}
set cell $scan_leaf_cell
set size $scan_leaf_fanout
set level 0
while {1} {
  set next {}
  foreach group [split_pins $loads $size] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap place $group { lindex $place 0 }]] \
      -location [middle $group] -buffer_name scan_enable_$level -net_name scan_enable_$level]
    lappend scan_cells $buffer
    lappend scan_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    set input [get_pins [get_full_name $buffer]/A]
    lappend next [concat [list [get_full_name $input]] [pin_place $input]]
  }
  set loads $next
  set cell [expr {$level == 0 ? $scan_mid_cell : $scan_top_cell}]
  set size $scan_fanout
  incr level
  if {[llength $loads] == 1} {
    break
  }
}
lassign [lrange [[$block findBTerm scan_en] getFirstPinLocation] 1 2] x y
set top [insert_buffer -buffer_cell $scan_top_cell -net [get_nets [$root getName]] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_enable_port -net_name scan_enable_port]
lappend scan_cells $top
lappend scan_nets [get_nets -of_objects [get_pins [get_full_name $top]/X]]
set_dont_touch $scan_cells
set_dont_touch $scan_nets
puts "scan_enable_tree: [llength $sinks] scan enable pins, [llength $old_cells] buffers and inverters removed, $level levels built, [llength $scan_cells] buffers"
