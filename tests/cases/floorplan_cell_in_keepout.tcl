# one standard cell moved into the keep-out; check_floorplan must report it
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 100000}] [expr {[$die yMax] - 100000}]
    break
  }
}
write_def $::env(CHECK_DEF)
