# Procedures of the buffer trees built by hand (flow/reset_trees.tcl, flow/scan_enable_tree.tcl)

proc pin_place {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lrange [$iterm getAvgXY] 1 2
}

# groups of at most $size pins, split at the median along the longer side
proc split_pins {places size} {
  if {[llength $places] <= $size} {
    return [list $places]
  }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $places]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]
}

proc middle {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / double([llength $group]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / double([llength $group]) / $dbu}]
}
