source views/scripts/settings.tcl
package require json

set mode $::env(VIEWS_MODE)
set corner slow
set sdc $::env(CHECK_SDC)
set report $::env(CHECK_REPORT)
set out $::env(CHECK_OUT)

set failures 0
set passes 0
proc result {ok text} {
  if {$ok} {
    incr ::passes
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

# sign-off's figures, and the layout and constraints they were made from
set file [open $report]
set signoff [json::json2dict [read $file]]
close $file
foreach path [list $layout [dict get $modes $mode]] {
  set hash [lindex [exec sha256sum $path] 0]
  set ran [expr {[dict exists $signoff inputs $path] ? [dict get $signoff inputs $path] : "none"}]
  result [expr {$hash eq $ran}] "$report was made from this $path"
}
set expected {}
dict for {name check} [dict get $signoff checks] {
  if {![dict exists $check items]} continue
  foreach item [dict get $check items] {
    set label [dict get $item name]
    if {[regexp "^(\[a-z_\]+)/$mode/[dict get $corner_names $corner]\$" $label -> kind] && $name eq "slack"} {
      if {![regexp {^(-?[0-9.]+) ns} [dict get $item text] -> value]} {
        error "check_timing: no slack in '[dict get $item text]'"
      }
      dict set expected $kind $value
    }
  }
}
if {[dict size $expected] == 0} {
  error "check_timing: $report has no slack of $mode at $corner"
}

# the views alone: netlist, parasitics and constraints
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $views/badile_mtc.v
link_design $design
read_spef $views/badile_mtc_$corner.spef
set ::badile_mtc_corner $corner
read_sdc $sdc

# analysis as sign-off runs it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A driver without parasitics counts only where its net has a load: unread inputs and unused macro
# outputs have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "check_timing: can't read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    error "check_timing: report_parasitic_annotation names $name, which is no pin or port"
  }
  if {[llength $net] == 0} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
result [expr {[llength $unannotated] == 0}] "parasitics on every loaded net ([llength $unannotated] without: [lrange $unannotated 0 4])"

set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set tolerance [expr {0.02 * $period}]

# worst slack of each kind, named as sign-off names them
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    if {[[$end pin] is_top_level_port]} {
      set role output_[expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [get_full_name [$end pin]]]
    }
  }
}

set file [open $out w]
dict for {kind entry} $worst {
  lassign $entry slack pin
  puts $file [format "%s %.4f %s" $kind $slack $pin]
}
close $file

dict for {kind value} $expected {
  if {$kind eq "pulse_width"} {
    puts "not compared: pulse_width, which sign-off computes itself"
    continue
  }
  if {![dict exists $worst $kind]} {
    result 0 "$kind/$mode: sign-off gives $value ns, the views time no such check"
    continue
  }
  lassign [dict get $worst $kind] slack pin
  result [expr {abs($slack - $value) <= $tolerance}] \
    [format "%s/%s at %s: %.4f ns from the views, %.4f ns at sign-off, %.4f apart (at most %.4f, 2%% of %.3f ns), %s" \
      $kind $mode $corner $slack $value [expr {abs($slack - $value)}] $tolerance $period $pin]
}
dict for {kind entry} $worst {
  if {![dict exists $expected $kind]} {
    result 0 "$kind/$mode: the views time it ([lindex $entry 0] ns), sign-off gives no figure"
  }
}

puts "check_timing $mode: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
