source flow/settings.tcl
source flow/corners.tcl

set step $::env(FILL_BOUND_STEP)
set bound_dir $::env(FILL_BOUND_DIR)
set def $::env(FILL_BOUND_DEF)
if {![file readable $def]} {
  error "fill_timing_bound: $def is missing"
}

proc read_layout {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $::def
}

# total wire capacitance of every net in a SPEF, by net name
proc net_caps {file} {
  set names {}
  set caps {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign $line - index cap
      dict set caps [dict get $names $index] $cap
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  close $in
  if {[dict size $caps] == 0} {
    error "fill_timing_bound: no net in $file"
  }
  return $caps
}

switch $step {
  extract {
    set case $::env(FILL_BOUND_CASE)
    read_layout
    set tech [ord::get_db_tech]

    # cut resistances as sign-off sets them before its extraction
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      [$tech findLayer $layer] setResistance $ohms
    }

    # The fill joins one grounded net, so that every shape's coupling goes to ground. Floating fill
    # couples a wire to ground through its own series capacitance, so it adds less than this.
    if {$case eq "fill"} {
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      set net [odb::dbNet_create $block metal_fill]
      $net setSpecial
      $net setSigType GROUND
      set wire [odb::dbSWire_create $net ROUTED]
      set shapes 0
      set in [open $::env(FILL_BOUND_SHAPES)]
      while {[gets $in line] >= 0} {
        lassign $line name left bottom right top
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          error "fill_timing_bound: no layer $name"
        }
        odb::dbSBox_create $wire $layer [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
          [expr {round($right * $dbu)}] [expr {round($top * $dbu)}] NONE
        incr shapes
      }
      close $in
      if {$shapes == 0} {
        error "fill_timing_bound: no fill shape in $::env(FILL_BOUND_SHAPES)"
      }
      puts "fill_timing_bound: $shapes fill shapes on the grounded net"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $bound_dir/$case.spef
    puts "fill_timing_bound: extracted $case"
  }

  compare {
    set base [net_caps $bound_dir/base.spef]
    set filled [net_caps $bound_dir/fill.spef]
    set base_total 0.0
    set filled_total 0.0
    set ratios {}
    dict for {name cap} $base {
      if {![dict exists $filled $name]} {
        error "fill_timing_bound: net $name is missing from the filled extraction"
      }
      set base_total [expr {$base_total + $cap}]
      set filled_total [expr {$filled_total + [dict get $filled $name]}]
      if {$cap > 0} {
        lappend ratios [expr {[dict get $filled $name] / $cap - 1.0}]
      }
    }
    set ratios [lsort -real $ratios]
    set count [llength $ratios]
    puts [format "fill_timing_bound: wire capacitance %.1f pF, %.1f pF with fill (+%.1f%%); per net median +%.1f%%,\
      90th percentile +%.1f%%, 99th +%.1f%%, largest +%.1f%%, over %d nets" \
      $base_total $filled_total [expr {100 * ($filled_total / $base_total - 1)}] \
      [expr {100 * [lindex $ratios [expr {$count / 2}]]}] [expr {100 * [lindex $ratios [expr {$count * 9 / 10}]]}] \
      [expr {100 * [lindex $ratios [expr {$count * 99 / 100}]]}] [expr {100 * [lindex $ratios end]}] $count]

    foreach mode {func shift} {
      foreach {corner check} {slow setup fast hold} {
        foreach case {base fill} {
          set slacks($case) {}
          set in [open $bound_dir/${mode}_${corner}_${case}.slacks]
          while {[gets $in line] >= 0} {
            lassign $line pin slack
            if {![dict exists $slacks($case) $pin] || $slack < [dict get $slacks($case) $pin]} {
              dict set slacks($case) $pin $slack
            }
          }
          close $in
          if {[dict size $slacks($case)] == 0} {
            error "fill_timing_bound: no endpoint in $mode $corner $case"
          }
          set worst($case) [tcl::mathfunc::min {*}[dict values $slacks($case)]]
        }
        set loss 0.0
        set lost_at ""
        dict for {pin slack} $slacks(base) {
          if {![dict exists $slacks(fill) $pin]} {
            error "fill_timing_bound: endpoint $pin is missing from the filled timing"
          }
          set change [expr {[dict get $slacks(fill) $pin] - $slack}]
          if {$change < $loss} {
            set loss $change
            set lost_at $pin
          }
        }
        set lost_slacks [expr {$lost_at eq "" ? "" : [format " (%.4f to %.4f ns)" [dict get $slacks(base) $lost_at] \
          [dict get $slacks(fill) $lost_at]]}]
        puts [format "fill_timing_bound: %s %s at %s, worst slack %.4f ns, %.4f ns with fill (%+.4f); largest loss %.4f ns\
          at %s%s, over %d endpoints" $mode $check $corner $worst(base) $worst(fill) [expr {$worst(fill) - $worst(base)}] \
          $loss [expr {$lost_at eq "" ? "none" : $lost_at}] $lost_slacks [dict size $slacks(base)]]
      }
    }
  }

  time {
    set case $::env(FILL_BOUND_CASE)
    set corner $::env(FILL_BOUND_CORNER)
    set mode $::env(FILL_BOUND_MODE)
    set sdc [dict get {func constraints/badile_mtc_func.sdc shift constraints/badile_mtc_shift.sdc} $mode]
    set spef $bound_dir/$case.spef

    # Liberty as sign-off reads it: the platform's view where it has one, else the kit's
    set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      set lib $platform/lib/${master}_$macro_corner.lib
      if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
      }
      read_liberty $lib
    }
    read_layout

    # the sequence of sign-off's timing: parasitics before and again after the constraints, whose port
    # budgets ask for clock arrivals
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $spef

    # worst slack of every endpoint, setup at the slow corner and hold at the fast one
    set side [dict get {slow max fast min} $corner]
    set out [open $bound_dir/${mode}_${corner}_${case}.slacks w]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $out "[get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]]"
    }
    close $out
    report_checks -path_delay $side -group_path_count 1 -digits 4 > $bound_dir/${mode}_${corner}_${case}.rpt
    puts "fill_timing_bound: timed $mode $corner $case"
  }

  default {
    error "fill_timing_bound: FILL_BOUND_STEP is $step, not extract, compare or time"
  }
}
