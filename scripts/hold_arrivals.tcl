set def $::env(HOLD_DEF)
set sdc $::env(HOLD_SDC)
set spef $::env(HOLD_SPEF)
set out $::env(HOLD_ARRIVALS)

# fast corner views as sign-off reads them: the platform's where it has one, else the kit's
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/$master.lef
  }
  set lib $platform/lib/${master}_fast_1p32V_m55C.lib
  if {![file exists $lib]} {
    set lib $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
  lappend lefs $lef
  lappend libs $lib
}
foreach {what file} [list layout $def SDC $sdc SPEF $spef {*}[concat {*}[lmap file [concat $lefs $libs] { list view $file }]]] {
  if {![file readable $file]} {
    puts "FAIL: hold_arrivals: $what $file is missing"
    exit 1
  }
}
puts "hold_arrivals: fast corner from $def, $spef and $sdc"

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
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# register and macro clock pins
# A macro's clock pins are also among the register clock pins, so each pin is kept once by name.
set sinks [concat [all_registers -clock_pins] [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]]
if {[llength $sinks] == 0} {
  puts "FAIL: hold_arrivals: no clock pins found"
  exit 1
}

# outputs of the tree's buffers and gates, where launch and capture paths part
foreach master {sg13g2_buf_* sg13g2_slgcp_1} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $master" *] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] == 1} {
      lappend sinks $pin
    }
  }
}
report_worst_slack -min

# early and late arrivals with the constraints' derates, then nominal ones without them
foreach clock {clk_core clk_tdc clk_fab} {
  set port($clock) [sta::get_port_pin_error port [get_ports $clock]]
}
# a spare flop's clock pin sits on its island's tie-low net until a metal-only change uses it
proc tied_spare {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(spare_[0-9]+_flop)/CLK$} $name -> instance]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set unclocked 0
set spares 0
foreach pin $sinks {
  if {[tied_spare $pin]} {
    incr spares
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [string map {\\ {}} [get_full_name $pin]]
  set early [arrival $pin min]
  set late [arrival $pin max]
  set start [arrival $port($clock) min]
  if {$early eq "" || $late eq "" || $start eq ""} {
    incr unclocked
    continue
  }
  set row($name) [list $pin $clock [expr {$early - $start}] [expr {$late - [arrival $port($clock) max]}]]
}
unset_timing_derate
sta::find_timing_cmd 1
set stream [open $out.part w]
puts $stream [join {pin clock nominal_ns early_ns late_ns} \t]
set written 0
foreach name [lsort [array names row]] {
  lassign $row($name) pin clock early late
  set nominal [expr {[arrival $pin max] - [arrival $port($clock) max]}]
  puts $stream [join [list $name $clock [format %.4f $nominal] [format %.4f $early] [format %.4f $late]] \t]
  incr written
}
puts $stream end
close $stream
file rename -force $out.part $out
puts "hold_arrivals: $written clock pins with an arrival, $unclocked without one clock or an arrival, $spares spare flops' tied clock pins left out"
