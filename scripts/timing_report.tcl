set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# views as sign-off reads them: the platform's where it has one, else the kit's
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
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
    error "timing_report: TIMING_CORNER is $corner, not slow, typ or fast"
  }
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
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

set def build/flow/final.def
if {[info exists ::env(TIMING_DEF)]} {
  set def $::env(TIMING_DEF)
}
set sdc constraints/badile_mtc_$mode.sdc
if {[info exists ::env(TIMING_SDC_DIR)]} {
  set sdc $::env(TIMING_SDC_DIR)/badile_mtc_$mode.sdc
}
if {[info exists ::env(TIMING_SDC)]} {
  set sdc $::env(TIMING_SDC)
}
set spef_dir build/signoff-full/parasitics
if {[info exists ::env(TIMING_SPEF_DIR)]} {
  set spef_dir $::env(TIMING_SPEF_DIR)
}
set spef $spef_dir/$cell_corner.spef
set sections {setup hold recovery removal gating ports bound resets pulse}
if {[info exists ::env(TIMING_SECTIONS)]} {
  set sections $::env(TIMING_SECTIONS)
}
set design [list layout $def]
if {[info exists ::env(TIMING_NETLIST)]} {
  set design [list netlist $::env(TIMING_NETLIST)]
}
foreach {what file} [list {*}$design SDC $sdc SPEF $spef {*}[concat {*}[lmap file [concat $lefs $libs] { list view $file }]]] {
  if {![file readable $file]} {
    puts "FAIL: timing_report: $what $file is missing"
    exit 1
  }
}
puts "timing_report: $mode $corner from [lindex $design 1], $spef and $sdc"

# design, parasitics and constraints, one corner a session
suppress_message STA 1212
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[lindex $design 0] eq "netlist"} {
  read_verilog [lindex $design 1]
  link_design badile_mtc
} else {
  read_def $def
}

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# The SDC counts its port budgets from the built tree, and a net's reduced model is kept from the first
# arrival that it asks for, so the parasitics are read again after it.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef

# results
set failures 0
set figures 0
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
proc label {object} {
  if {$object in {NULL {}}} {
    return -
  }
  get_full_name $object
}
proc figure {section item value bound where} {
  incr ::figures
  puts [join [list figure $section $item $value $bound $where] \t]
  if {![string is double -strict $value]} {
    incr ::failures
    puts "FAIL: $section $item: no figure ($where)"
  } elseif {$value < $bound} {
    incr ::failures
    puts "FAIL: $section $item: $value ns under $bound ns ($where)"
  }
}

# The worst of a search's path ends, as {slack where}. Path ends live only until the next search, so
# they are read at once.
proc worst {ends} {
  set found {}
  foreach end $ends {
    if {$found eq "" || [$end slack] < [lindex $found 0]} {
      set found [list [$end slack] $end]
    }
  }
  if {$found eq ""} {
    return {missing {no timed path}}
  }
  set end [lindex $found 1]
  list [ns [lindex $found 0]] "[label [get_property $end startpoint]] to [label [$end pin]]"
}
proc search {side args} {
  sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}
proc clocked {key} {
  if {![info exists ::worst_end($key)]} {
    return {missing 0 {no timed path}}
  }
  list [ns [lindex $::worst_end($key) 0]] 0 [lindex $::worst_end($key) 1]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[llength $clocks] != 3} {
  puts "FAIL: timing_report: the SDC gives [llength $clocks] clocks, not three"
  exit 1
}

# setup, hold, recovery and removal by capturing clock
# Every endpoint's worst path is read once a side. Paths under set_max_delay are the crossing bounds,
# reported on their own.
set path_sections [lmap section {setup hold recovery removal bound} { if {$section ni $sections} continue; set section }]
if {[llength $path_sections]} {
  foreach side {max min} {
    foreach end [search $side] {
      set role [$end check_role]
      if {[$end is_path_delay]} {
        set role bound_$side
      } elseif {$role in {"output setup" "latch setup"}} {
        set role setup
      } elseif {$role in {"output hold" "latch hold"}} {
        set role hold
      }
      set key $role,[label [$end target_clk]]
      dict incr checks($side) $role
      if {![info exists worst_end($key)] || [$end slack] < [lindex $worst_end($key) 0]} {
        set worst_end($key) [list [$end slack] "[label [get_property $end startpoint]] to [label [$end pin]]"]
      }
    }
  }
  puts [join [list checks {*}$checks(max) {*}$checks(min)] \t]
  foreach section [lsearch -all -inline -not $path_sections bound] {
    puts "section $section"
    foreach clock $clocks {
      figure $section $clock {*}[clocked $section,$clock]
    }
  }
  if {"bound" in $sections} {
    puts "section bound"
    set bounded {}
    foreach key [array names worst_end bound_max,*] {
      if {$bounded eq "" || [lindex $worst_end($key) 0] < [lindex $bounded 0]} {
        set bounded $worst_end($key)
      }
    }
    if {$bounded eq ""} {
      figure bound max_delay missing 0 "no bounded path"
    } else {
      figure bound max_delay [ns [lindex $bounded 0]] 0 [lindex $bounded 1]
    }
  }
}

# clock gating at the root gates
# The gates are the three sg13g2_slgcp_1 of mtc_clock_gate. The fabric gate's enable is tied high, so
# it has no gating check and is listed as constant.
set gates [get_cells -quiet u_clock_*.u_root_gate.u_cell]
if {[llength $gates] != 3} {
  puts "FAIL: timing_report: [llength $gates] root gates found, not three"
  exit 1
}
if {"gating" in $sections} {
  puts "section gating"
  foreach gate $gates {
    set enable [get_pins [get_full_name $gate]/GATE]
    set clock [get_name [lindex [get_property [get_pins [get_full_name $gate]/CLK] clocks] 0]]
    set value [sta::pin_sim_logic_value $enable]
    if {$value in {0 1}} {
      puts [join [list constant gating $clock [get_full_name $enable] $value] \t]
      continue
    }
    foreach {section side} {gating_setup max gating_hold min} {
      figure $section $clock {*}[linsert [worst [search $side -to $enable]] 1 0]
    }
  }

  # unit clock gates of the low-power part, worst over each domain's gates; every enable must be timed
  set by_clock {}
  foreach gate [get_cells -quiet *u_gate_*.u_cell] {
    set clock [get_name [lindex [get_property [get_pins [get_full_name $gate]/CLK] clocks] 0]]
    dict lappend by_clock $clock [get_pins [get_full_name $gate]/GATE]
  }
  dict for {clock enables} $by_clock {
    foreach {section side} {gating_setup max gating_hold min} {
      set gated [search $side -to $enables]
      if {[llength $gated] != [llength $enables]} {
        figure $section unit_gates_$clock missing 0 "[llength $gated] of [llength $enables] unit gate enables timed"
      } else {
        figure $section unit_gates_$clock {*}[linsert [worst $gated] 1 0]
      }
    }
  }
}

# port budgets by interface
if {"ports" in $sections} {
  puts "section ports"
  set interfaces [list \
    tag_inputs -from [get_ports tag_*] \
    ahb_inputs -from [get_ports ahb_* -filter "direction == input"] \
    ahb_outputs -to [get_ports ahb_* -filter "direction == output"] \
    stat_outputs -to [get_ports stat_*] \
    scan_inputs -from [get_ports scan_in*] \
    scan_outputs -to [get_ports scan_out*]]
  foreach {interface way ports} $interfaces {
    if {![llength $ports]} {
      figure port_setup $interface missing 0 "no port"
      continue
    }
    foreach {section side} {port_setup max port_hold min} {
      set found [sta::find_timing_paths -path_delay $side $way $ports -group_path_count 1 -endpoint_path_count 1]
      figure $section $interface {*}[linsert [worst $found] 1 0]
    }
  }
}

# asynchronous reset pins without recovery or removal
if {"resets" in $sections} {
  source [file join [file dirname [info script]] reset_pins.tcl]
}

# narrowest gated clock pulses
if {"pulse" in $sections} {
  source [file join [file dirname [info script]] pulse_width.tcl]
}

# worst setup slack by kind of endpoint, for the comparison with the router's timer
if {"classes" in $sections} {
  source [file join [file dirname [info script]] slack_classes.tcl]
  slack_classes sign-off
}

puts "timing_report: $mode $corner: $figures figures, $failures failures"
if {$failures} {
  exit 1
}
