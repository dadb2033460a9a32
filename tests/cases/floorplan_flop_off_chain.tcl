# a design flop taken off its chain: the next flop's scan data pin takes the net before it, and its own
# scan data pin is tied low; check_floorplan must report it
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set bypassed ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_data [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$scan_data eq "NULL" || $output eq "NULL"} {
    continue
  }
  set next ""
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    continue
  }
  $next disconnect
  $next connect $scan_data
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] off_chain_tie]
  set tie_net [odb::dbNet_create $block off_chain_tie_net]
  [$tie findITerm L_LO] connect $tie_net
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $tie_net
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set bypassed [$inst getName]
  break
}
if {$bypassed eq ""} {
  error "floorplan_flop_off_chain: no chained design flop found"
}
puts "floorplan_flop_off_chain: $bypassed taken off its chain"
write_def $::env(CHECK_DEF)
