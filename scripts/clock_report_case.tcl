source flow/settings.tcl

# One count macro clocked straight from the clock port, ahead of its tree, as a bad layout for the
# clock report: its skew at u_count_0 must then fail. The SPEF of the good layout has no wire to the
# moved pin, so the port's net must fail for its parasitics as well.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set macro [$block findInst u_engine.u_count_0.u_sram]
if {$macro eq "NULL"} {
  error "clock_report_case: u_engine.u_count_0.u_sram is missing"
}
set clock_pin [$macro findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
write_def $::env(CHECK_DEF)
