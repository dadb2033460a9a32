# a Metal3 strap of VSS drawn into the keep-out; the abstract must refuse the layout
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMax] - 100 * $dbu}]
set y [expr {[$die yMax] - 100 * $dbu}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal3] $x $y [expr {$x + 20 * $dbu}] [expr {$y + 2 * $dbu}] STRIPE
write_def $::env(CHECK_DEF)
