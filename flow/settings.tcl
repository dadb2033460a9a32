set design badile_mtc
set results $::env(FLOW_DIR)
set threads $::env(THREADS)
if {[info commands set_thread_count] ne ""} { set_thread_count $threads }

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set window_master RM_IHPSG13_1P_256x64_c2_bm_bist
set count_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters [list $fifo_master $window_master $count_master]
set macro_lefs [lmap master $macro_masters { file join $kit sg13g2_sram lef $master.lef }]
set slow_libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters { file join $kit sg13g2_sram lib ${master}_slow_1p08V_125C.lib }]]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set func_sdc constraints/badile_mtc_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

# floorplan
set target_utilization 0.52
set width_over_height 1.2
set core_margin 10.0
set keepout_size 300.0
set macro_halo 20.0
set macro_channel 40.0
set spine_width 150.0
set root_gate_master sg13g2_slgcp_1
set south_strip 80.0
set band_shares {0.30 0.40 0.30}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_rows 16
set top1_strap_width 2.2
set top1_strap_pitch 37.8
set top2_strap_width 2.2
set top2_strap_pitch 75.6

# scan
set scan_swaps {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_excluded {{(^|\.)stage_1(\\?\[|\$|$)} {(^|\.)u_release_}}
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_tdc 7 clk_fab}
set scan_band_height 40.0

# placement
set place_density 0.60

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
  set cts_buffers [expr {$::env(CTS_BUFFERS) eq "builder" ? {} : $::env(CTS_BUFFERS)}]
}
set cts_cluster_size 8
set cts_cluster_diameter 60
set hold_margin 0.1
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}

# stage databases
proc load_stage {stage} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $::results/$stage.odb
  read_sdc $::func_sdc
  source $::platform/setRC.tcl
}

# the layout tool's own commands, when a hook file is named
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# every endpoint timed, as sign-off asks. Once the port delays follow the tree, the check also lists
# input ports that drive nothing (AHB-Lite inputs that the slave ignores); those are no endpoint of
# any path and are passed over by name, and every other line fails the stage.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# A spare flop (spare_*, the design's own scan flop) holds its clock pin on a tie-low net until a metal-only
# change uses it, so the check lists it as unclocked. It is passed over by name, master and tie cell, and
# every other unclocked flop fails the stage.
proc tied_spare_clock {name} {
  if {![regexp {^(spare_[0-9]+_\w+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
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

proc check_constraints {stage} {
  set file $::results/reports/${stage}_check_setup.rpt
  check_setup -verbose > $file
  set report [open $file]
  set lines [split [string trim [read $report]] "\n"]
  close $report
  set findings {}
  set header ""
  set listed {}
  foreach line [concat $lines [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
      if {$header ne "" && ([llength $listed] > 0 || ![regexp {unconstrained endpoints|unclocked register} $header])} {
        lappend findings $header {*}$listed
      }
      set header $line
      set listed {}
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$header ne "" && [string match "*unconstrained endpoints*" $header] && [unloaded_input [string trim $line]]} {
      continue
    } elseif {$header ne "" && [string match "*unclocked register*" $header] && [tied_spare_clock [string trim $line]]} {
      continue
    } else {
      lappend listed $line
    }
  }
  if {[llength $findings] > 0} {
    puts [join $findings "\n"]
    error "$stage: check_setup finds gaps in the constraints"
  }
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
}
