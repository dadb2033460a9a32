source flow/settings.tcl
load_stage scan_swap

set block [ord::get_db_block]

# supplies, sram array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, top metal mesh with the block pins. The rails reach TopMetal1 by via stacks at every
# strap crossing. Metal5 straps stay off the rows, because a strap over a rail blocks that rail's stacks,
# and joined to its rail over the whole length it closes Metal2 to Metal4 to vertical wires.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid: metal5 straps over each macro pick up its metal4 supply pins. Its halo is half the row
# cut, so that the core straps still reach the last rail beside the macro.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set metal5_offset [expr {8 * $row_height - $metal5_strap_width / 2}]
set metal5_spacing [expr {7 * $row_height - $metal5_strap_width}]
set metal5_pitch [expr {$metal5_strap_rows * $row_height}]
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing $metal5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net reaching its pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power_grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "power_grid: $unconnected supply pins are unconnected"
}
check_power_grid -net VDD -error_file $results/reports/power_grid_vdd.rpt
check_power_grid -net VSS -error_file $results/reports/power_grid_vss.rpt

save_stage power_grid
