# tag_valid moved from the north edge to the south edge; check_floorplan must report the pin side
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm tag_valid] getBPins] 0]
set box [$pin getBBox]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([[$block getDieArea] xMax]) / 4}]
foreach shape [$pin getBoxes] {
  set layer [$shape getTechLayer]
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm tag_valid]]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED
write_def $::env(CHECK_DEF)
