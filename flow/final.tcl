source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners fill

write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef

report_clock_skew > $results/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
report_corners final
check_antennas -report_file $results/reports/antenna_final.rpt

save_stage final
