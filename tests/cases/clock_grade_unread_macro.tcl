# u_count_1's read data left unconnected; the grade's clock report must find no count read from it
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set macro [[ord::get_db_block] findInst u_engine.u_count_1.u_sram]
if {$macro eq "NULL"} {
  error "clock_grade_unread_macro: u_engine.u_count_1.u_sram is missing"
}
foreach iterm [$macro getITerms] {
  if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
    $iterm disconnect
  }
}
write_def $::env(CHECK_DEF)
