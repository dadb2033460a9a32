set_units -time ns -capacitance pF

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_tdc -period 10.0 [get_ports clk_tdc]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_tdc]
set_clock_uncertainty -setup 0.600 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.050 [all_clocks]

# functional mode: root gates follow their run flops, band resets follow the release flops
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set tdc_outside [at_mean_arrival clk_tdc]
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# tag bus
set_input_delay {*}$tdc_outside -max 4.5 [get_ports tag_*]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports tag_*]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# status outputs
set_output_delay {*}$core_outside -max 4.0 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports stat_*]

# scan ports carry functional registers at the chain ends, so they get the budgets of the functional
# ports on their clock
set_input_delay {*}$core_outside -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$tdc_outside -max 4.5 [get_ports {scan_in[6]}]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$fab_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$tdc_outside -max 4.5 [get_ports {scan_out[6]}]
set_output_delay {*}$tdc_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fab_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# The reset ports assert asynchronously and release through each domain's mtc_reset_sync. The input delay
# of zero only ties each port to its domain clock for check_setup; the bound of one period of that clock
# governs the path, and hold is meaningless for an asynchronous assertion.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_tdc [get_ports rst_tdc_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_tdc_n]
set_false_path -hold -from [get_ports rst_tdc_n]
set_input_delay 0.0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# clock domain crossings
# The three clocks are asynchronous. Every crossing ends in a two-flop mtc_sync or mtc_reset_sync (Gray
# FIFO pointers, four-phase link handshakes, FIFO-side resets) or is data held stable by such a handshake.
# Each bound is one period of the faster clock, which keeps the bits of a Gray pointer and a held word within
# one capture edge; hold has no meaning between unrelated edges.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_fab]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_tdc]
