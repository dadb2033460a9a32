source views/scripts/settings.tcl

read_layout

# filler cells carry no signal and are left out of both netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: left out $physical"

write_verilog -remove_cells $physical $views/badile_mtc.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/badile_mtc_power.v
