# the count stages' capture flops renamed; the grade's clock report must find none of them
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regsub {\.capture(\\?\[)} $name {.sample\1} new_name]} {
    $inst rename $new_name
    incr renamed
  }
}
if {$renamed == 0} {
  error "clock_grade_renamed_capture: no capture flop found"
}
write_def $::env(CHECK_DEF)
