source flow/settings.tcl

# the specification's clock tree limits
set skew_limit 0.6
set insertion_limit 2.7

set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set macro_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL: clock_report: CLOCK_CORNER is $corner, not slow, typ or fast"
    exit 1
  }
}

# A speed grade adds its own bounds: the credit of each count read, the nominal spread of clk_core and a
# lower insertion limit per clock. They fail only at the corners named and are reported at the others.
set grade_bounds {}
foreach name [concat CLOCK_CREDIT_MIN CLOCK_SPREAD_MAX [lsort [array names ::env CLOCK_INSERTION_MAX_*]]] {
  if {![info exists ::env($name)]} {
    continue
  }
  if {![string is double -strict $::env($name)]} {
    puts "FAIL: clock_report: $name is '$::env($name)', not a figure in ns"
    exit 1
  }
  if {[regexp {^CLOCK_INSERTION_MAX_(.*)} $name -> clock] && $clock ni {clk_core clk_tdc clk_fab}} {
    puts "FAIL: clock_report: $name names no clock of the design"
    exit 1
  }
  dict set grade_bounds $name $::env($name)
}
set bound_corners slow
if {[info exists ::env(CLOCK_BOUND_CORNERS)]} {
  set bound_corners $::env(CLOCK_BOUND_CORNERS)
}
foreach bound_corner $bound_corners {
  if {$bound_corner ni {slow typ fast}} {
    puts "FAIL: clock_report: CLOCK_BOUND_CORNERS names $bound_corner, not slow, typ or fast"
    exit 1
  }
}

# views as sign-off reads them: the platform's where it has one, else the kit's
set lefs [list $tech_lef $cell_lef]
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $macro_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$master.lef
  }
  set lib $platform/lib/${master}_$macro_corner.lib
  if {![file exists $lib]} {
    set lib $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
  }
  lappend lefs $lef
  lappend libs $lib
}

# The parasitics are sign-off's extraction of this corner. The timer sees only parasitics that are read
# as SPEF, and extract_parasitics alone leaves every net without wires.
set spef $::env(CLOCK_SPEF_DIR)/$cell_corner.spef
foreach {what file} [list layout $def SPEF $spef SDC $func_sdc {*}[concat {*}[lmap file [concat $lefs $libs] { list view $file }]]] {
  if {![file readable $file]} {
    puts "FAIL: clock_report: $what $file is missing"
    exit 1
  }
}
puts "clock_report: $corner from $def and $spef"

suppress_message STA 1212
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# The SDC asks for arrivals, and a net keeps the reduced model of that first request, so the
# parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

# a grade's bound, which fails only at the corners named
proc bounded {ok text} {
  if {$::corner in $::bound_corners} {
    result $ok $text
  } else {
    puts "clock_report: $text ([expr {$ok ? "met" : "missed"}], bounded at [join $::bound_corners {, }] only)"
  }
}

# drivers that the SPEF leaves without wires, in whole or in part
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "FAIL: clock_report: can't read report_parasitic_annotation"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# Walk each tree from its port through buffers, inverters and clock gates. Every other load must be a
# register or macro clock pin, so that no sink is left out of the figures.
set tree_cells {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)}
set gate_cells {^sg13g2_(slgcp|lgcp)}
set sink_pins {CLK A_CLK B_CLK}

proc tree_sinks {port} {
  set sinks {}
  set others {}
  set gates {}
  set bare {}
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  set drivers [list $port]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set driver [lindex $drivers 0]
    set nets [lrange $nets 1 end]
    set drivers [lrange $drivers 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $::unannotated $driver]} {
      lappend bare $name
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp $::tree_cells $master] && $lib_pin in {A CLK}} {
        if {[regexp $::gate_cells $master]} {
          lappend gates $cell
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
            lappend drivers [string map {\\ {}} [get_full_name $output]]
          }
        }
      } elseif {$lib_pin in $::sink_pins} {
        lappend sinks $pin
      } else {
        lappend others "[get_full_name $pin] ($master)"
      }
    }
  }
  list $sinks $others $gates $bare
}

proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# arrivals are found only once timing is updated
report_worst_slack -max

# Insertion at a sink is the late arrival of the rising edge, with the 5% late derate, counted from the
# edge at the port. It holds the drive of the constraints' driving cell on the port, which the timer puts
# on the port's net.
foreach clock {clk_core clk_tdc clk_fab} {
  lassign [tree_sinks $clock] sinks others gates bare
  result [expr {[llength $others] == 0}] "$clock $corner: every load of the tree is a clock pin ([llength $others] others)"
  foreach other [lrange $others 0 9] {
    puts "  $other"
  }
  result [expr {[llength $bare] == 0}] "$clock $corner: every net of the tree has parasitics ([llength $bare] without)"
  foreach net [lrange $bare 0 9] {
    puts "  $net"
  }
  set root_gates [lmap gate $gates { if {![string match *u_root_gate* [get_full_name $gate]]} continue; set gate }]
  result [expr {[llength $root_gates] == 1}] \
    "$clock $corner: the tree passes one root gate ([join [lmap gate $root_gates { get_full_name $gate }]])"
  set port_arrival [arrival [sta::get_port_pin_error port [get_ports $clock]] max]
  foreach gate $root_gates {
    set gate_in [arrival [get_pins -of_objects $gate -filter "lib_pin_name==CLK"] max]
    set gate_out [arrival [get_pins -of_objects $gate -filter "direction==output"] max]
    puts [format "  root gate %s clock pin %.3f ns, output %.3f ns" [get_full_name $gate] \
      [expr {$gate_in - $port_arrival}] [expr {$gate_out - $port_arrival}]]
  }

  set macro_sinks 0
  set untimed 0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [arrival $pin max]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    set arrival [expr {$arrival - $port_arrival}]
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      incr macro_sinks
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  result [expr {[llength $sinks] > 0 && $untimed == 0}] \
    "$clock $corner: [llength $sinks] sinks, $macro_sinks of them macro clock pins, $untimed without a clock arrival"
  dict set trees $clock $sinks
  dict set tree_gates $clock $gates
  if {$earliest eq ""} {
    if {[dict exists $grade_bounds CLOCK_INSERTION_MAX_$clock]} {
      result 0 "$clock $corner: no latest insertion for the grade's bound"
    }
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_report: %s %s insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $corner [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "  earliest [lindex $earliest 1]"
  puts "  latest [lindex $latest 1]"
  puts [format "  mean arrival at the registers %.3f ns, from which the port budgets count" [mean_clock_arrival $clock]]
  result [expr {$skew <= $skew_limit}] [format "%s %s: skew %.3f ns within %.1f ns" $clock $corner $skew $skew_limit]
  result [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "%s %s: insertion %.3f ns within %.1f ns" $clock $corner [lindex $latest 0] $insertion_limit]
  if {[dict exists $grade_bounds CLOCK_INSERTION_MAX_$clock]} {
    set limit [dict get $grade_bounds CLOCK_INSERTION_MAX_$clock]
    bounded [expr {[lindex $latest 0] <= $limit}] \
      [format "%s %s: latest insertion %.3f ns within the grade's %.2f ns" $clock $corner [lindex $latest 0] $limit]
  }
}

# Every register's clock pin is a sink of a tree, or the clock pin of a gate on it. A spare flop (spare_*,
# the design's own scan flop) is the one exception: its clock pin is on a tie-low net until a metal-only
# change uses it.
proc spare_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![string match spare_* $name] || $inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo" && [[$iterm getMTerm] getName] eq "L_LO"} {
      return 1
    }
  }
  return 0
}

set reached [dict create]
foreach clock {clk_core clk_tdc clk_fab} {
  foreach pin [dict get $trees $clock] {
    dict set reached [get_full_name $pin] 1
  }
  foreach gate [dict get $tree_gates $clock] {
    dict set reached [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]] 1
  }
}
set off_tree {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $reached [get_full_name $pin]]} {
    continue
  }
  if {[spare_flop [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_flops
    continue
  }
  lappend off_tree [get_full_name $pin]
}
result [expr {[llength $off_tree] == 0}] \
  "$corner: every register clock pin is on a tree ([llength $off_tree] on none, $spare_flops spare flops tied low)"
foreach pin [lrange $off_tree 0 9] {
  puts "  $pin"
}

# Count reads at a speed grade. The credit of a read is what sign-off's setup check from the macro's A_CLK
# through A_DOUT to a capture flop of the count stage gains from the clock: the flop's early arrival less
# the macro's late arrival, plus the pessimism removed on their shared tree. It is taken from the timer's
# listing of each path, so that it holds exactly what the check adds up.
proc listed_paths {text launch_pin} {
  set paths {}
  foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    set flop ""
    set edges {}
    set launch ""
    set capture ""
    set pessimism ""
    set slack ""
    foreach line [split $block \n] {
      regexp {^Endpoint: (\S+)} $line -> flop
      regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> pessimism
      regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
      if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $line -> time]} {
        lappend edges $time
      } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+\^ (\S+) \(} $line -> time pin]} {
        if {[llength $edges] == 1 && $pin eq $launch_pin} {
          set launch [expr {$time - [lindex $edges 0]}]
        } elseif {[llength $edges] == 2 && $pin eq "$flop/CLK"} {
          set capture [expr {$time - [lindex $edges 1]}]
        }
      }
    }
    if {[llength $edges] == 2 && $launch ne "" && $capture ne "" && $pessimism ne "" && $slack ne ""} {
      lappend paths [list $flop [expr {$capture + $pessimism - $launch}] $launch $capture $pessimism $slack]
    } else {
      lappend paths [list $flop]
    }
  }
  return $paths
}

if {[dict exists $grade_bounds CLOCK_CREDIT_MIN] || [dict exists $grade_bounds CLOCK_SPREAD_MAX]} {
  # count macros and the flops that capture their read data
  set count_macros [get_cells -quiet -hierarchical -filter "ref_name==$count_master"]
  set capture_flops {}
  foreach cell [get_cells -quiet -hierarchical u_engine.u_count_bank.*capture*] {
    if {[regexp {\.capture\[\d+\]} [get_full_name $cell]] \
      && [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"] ne ""} {
      lappend capture_flops $cell
    }
  }
  result [expr {[llength $count_macros] > 0}] "clk_core $corner: [llength $count_macros] count macros ($count_master)"
  result [expr {[llength $capture_flops] > 0}] "clk_core $corner: [llength $capture_flops] capture flops in the count stages"
  set capture_inputs {}
  if {$capture_flops ne ""} {
    set capture_inputs [get_pins -of_objects $capture_flops -filter "lib_pin_name==D"]
  }

  set count_reads {}
  set read_from {}
  set read_paths 0
  foreach macro $count_macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name==A_CLK"]
    set bits [llength [get_pins -of_objects $macro -filter "direction==output"]]
    set paths {}
    if {$capture_inputs ne "" && $clock_pin ne ""} {
      sta::redirect_string_begin
      report_checks -from $clock_pin -to $capture_inputs -path_delay max -group_path_count [llength $capture_inputs] \
        -endpoint_path_count 1 -format full_clock_expanded -digits 5 -no_line_splits
      set paths [listed_paths [sta::redirect_string_end] $name/A_CLK]
    }
    set read [lmap path $paths { if {[llength $path] == 1} continue; set path }]
    if {$paths eq ""} {
      result 0 "clk_core $corner: no timed path from $name/A_CLK to a capture flop"
      continue
    }
    result [expr {[llength $paths] == $bits && [llength $read] == $bits}] \
      "clk_core $corner: $name reads into [llength $paths] capture flops for $bits data bits, [expr {[llength $paths] - [llength $read]}] paths without their figures"
    foreach path $paths {
      dict lappend read_from [lindex $path 0] $name
      incr read_paths
    }
    if {$read eq ""} {
      continue
    }
    dict set count_reads $name [lmap path $read { lindex $path 0 }]

    lassign [lindex [lsort -real -index 1 $read] 0] flop credit launch capture pessimism slack
    set text [format "clk_core %s: count read credit %.3f ns at %s" $corner $credit $name]
    if {[dict exists $grade_bounds CLOCK_CREDIT_MIN]} {
      set limit [dict get $grade_bounds CLOCK_CREDIT_MIN]
      bounded [expr {$credit >= $limit}] [format "%s, at least %.2f ns" $text $limit]
    } else {
      puts "clock_report: $text"
    }
    puts [format "  worst at %s: capture clock %.3f ns early, macro clock %.3f ns late, pessimism removal %.3f ns, setup slack %.3f ns" \
      $flop $capture $launch $pessimism $slack]
  }
  if {$capture_flops ne ""} {
    set unread [lmap flop $capture_flops { if {[dict exists $read_from [get_full_name $flop]]} continue; get_full_name $flop }]
    result [expr {$unread eq "" && $read_paths == [dict size $read_from]}] \
      "clk_core $corner: each capture flop is read from one count macro ([llength $unread] from none, [expr {$read_paths - [dict size $read_from]}] more than once)"
    foreach flop [lrange $unread 0 9] {
      puts "  $flop"
    }
  }

  # nominal arrivals, the same tree without the derates
  set sinks [dict get $trees clk_core]
  unset_timing_derate
  sta::find_timing_cmd 1
  set port_arrival [arrival [sta::get_port_pin_error port [get_ports clk_core]] max]
  set nominal {}
  foreach pin $sinks {
    set arrival [arrival $pin max]
    if {$arrival ne ""} {
      dict set nominal [get_full_name $pin] [expr {$arrival - $port_arrival}]
    }
  }
  result [expr {$sinks ne "" && [dict size $nominal] == [llength $sinks]}] \
    "clk_core $corner: [llength $sinks] sinks, [expr {[llength $sinks] - [dict size $nominal]}] without a nominal clock arrival"
  set order [lsort -real -stride 2 -index 1 $nominal]
  if {$order ne ""} {
    lassign [lrange $order 0 1] earliest_pin earliest
    lassign [lrange $order end-1 end] latest_pin latest
    set text [format "clk_core %s: nominal spread %.3f ns, %.3f to %.3f ns" $corner [expr {$latest - $earliest}] $earliest $latest]
    if {[dict exists $grade_bounds CLOCK_SPREAD_MAX]} {
      set limit [dict get $grade_bounds CLOCK_SPREAD_MAX]
      bounded [expr {$latest - $earliest <= $limit}] [format "%s, within %.2f ns" $text $limit]
    } else {
      puts "clock_report: $text"
    }
    puts "  earliest $earliest_pin"
    puts "  latest $latest_pin"
  }

  # Offset of each count read, nominal, and the sinks that are not between the earliest count macro and
  # the latest capture flop. These are reported and not bounded.
  set count_pins {}
  foreach macro $count_macros {
    dict set count_pins [get_full_name $macro]/A_CLK macro
  }
  foreach flop $capture_flops {
    dict set count_pins [get_full_name $flop]/CLK capture
  }
  set missing [dict filter $count_pins script {pin role} { expr {![dict exists $nominal $pin]} }]
  result [expr {[dict size $missing] == 0}] \
    "clk_core $corner: every count macro and capture flop is a sink of the tree ([dict size $missing] clock pins not)"
  foreach pin [lrange [dict keys $missing] 0 9] {
    puts "  $pin"
  }
  foreach {name flops} $count_reads {
    set pins [concat $name/A_CLK [lmap flop $flops { string cat $flop /CLK }]]
    if {[lmap pin $pins { if {[dict exists $nominal $pin]} continue; set pin }] ne ""} {
      continue
    }
    set macro_arrival [dict get $nominal $name/A_CLK]
    set flop_arrivals [lsort -real [lmap pin [lrange $pins 1 end] { dict get $nominal $pin }]]
    puts [format "clock_report: clk_core %s: %s clock %.3f ns, capture flops %.3f to %.3f ns, nominal offset %.3f to %.3f ns" \
      $corner $name $macro_arrival [lindex $flop_arrivals 0] [lindex $flop_arrivals end] \
      [expr {[lindex $flop_arrivals 0] - $macro_arrival}] [expr {[lindex $flop_arrivals end] - $macro_arrival}]]
  }
  set macro_arrivals [lmap {pin role} $count_pins { if {$role ne "macro" || ![dict exists $nominal $pin]} continue; dict get $nominal $pin }]
  set capture_arrivals [lmap {pin role} $count_pins { if {$role ne "capture" || ![dict exists $nominal $pin]} continue; dict get $nominal $pin }]
  if {$macro_arrivals ne "" && $capture_arrivals ne ""} {
    set first [tcl::mathfunc::min {*}$macro_arrivals]
    set last [tcl::mathfunc::max {*}$capture_arrivals]
    set outside {}
    foreach {pin arrival} $order {
      if {![dict exists $count_pins $pin] && ($arrival < $first || $arrival > $last)} {
        lappend outside $pin $arrival
      }
    }
    puts [format "clock_report: clk_core %s: %d of %d other sinks outside %.3f to %.3f ns, the earliest count macro clock and the latest capture flop" \
      $corner [expr {[llength $outside] / 2}] [expr {[dict size $nominal] - [dict size $count_pins] + [dict size $missing]}] $first $last]
    if {[llength $outside] > 12} {
      set outside [concat [lrange $outside 0 5] [lrange $outside end-5 end]]
    }
    foreach {pin arrival} $outside {
      puts [format "  %.3f ns %s" $arrival $pin]
    }
  }
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: every figure within its limit"
