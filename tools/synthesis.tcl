set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
read_lef -tech $env(SYNTH_TECH_LEF)

# design
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top -arrays registers {*}$env(SYNTH_FILES)

# registers keep their source names so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_tdc_n rst_fab_n}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

link_design $top

# root clock gates stay as instantiated, the fabric one is always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns
report_tns
