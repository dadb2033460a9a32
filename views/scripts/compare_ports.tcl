lassign $argv corner netlist_file model_file

proc load {path} {
  set found {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    dict set found [lrange $line 0 1] [lrange $line 2 end]
  }
  close $file
  if {[dict size $found] == 0} {
    error "compare_ports: $path is empty"
  }
  return $found
}
set netlist [load $netlist_file]
set model [load $model_file]

set failures 0
set worst {}
set faults {}
dict for {key entry} $netlist {
  lassign $key port check
  set entry [lassign $entry direction]
  set kind "$direction $check"
  if {![dict exists $model $key]} {
    lappend faults "$port $check missing from the model"
    continue
  }
  set other [lrange [dict get $model $key] 1 end]
  if {$entry eq "none" || $other eq "none"} {
    if {$entry ne $other} {
      lappend faults "$port $check: netlist $entry, model $other"
    }
    dict incr unconstrained $kind
    continue
  }
  lassign $entry slack period role note
  set apart [expr {abs($slack - [lindex $other 0])}]
  if {$note eq "bound"} {
    puts [format "not compared: %s %s %s, bounded by set_max_delay -ignore_clock_latency, which the model's arcs, insertion included, can't follow (netlist %.4f ns, model %.4f ns)" \
      $corner $port $check $slack [lindex $other 0]]
    continue
  }
  set limit [expr {0.02 * $period}]
  if {$limit <= 0.0} {
    error "compare_ports: no clock period for $port $check"
  }
  if {$apart > $limit} {
    lappend faults [format "%s %s: netlist %.4f ns, model %.4f ns, %.4f apart (at most %.4f)" $port $check $slack [lindex $other 0] $apart $limit]
  }
  if {![dict exists $worst $kind] || $apart > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $apart $limit $port $slack [lindex $other 0]]
  }
  dict incr compared $kind
}
foreach key [dict keys $model] {
  if {![dict exists $netlist $key]} {
    lappend faults "[join $key] in the model only"
  }
}

foreach kind {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst $kind]} {
    puts "FAIL: $corner $kind: no port compared"
    incr failures
    continue
  }
  lassign [dict get $worst $kind] apart limit port slack other
  puts [format "%s: %s %s, %d ports compared (%d more unconstrained in both), the farthest %s: netlist %.4f ns, model %.4f ns, %.4f apart" \
    [expr {$apart <= $limit ? "pass" : "FAIL"}] $corner $kind [dict get $compared $kind] \
    [expr {[dict exists $unconstrained $kind] ? [dict get $unconstrained $kind] : 0}] $port $slack $other $apart]
}
foreach fault $faults {
  puts "FAIL: $corner $fault"
  incr failures
}
puts "compare_ports $corner: [llength $faults] ports apart"
if {$failures > 0} {
  exit 1
}
