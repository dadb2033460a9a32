set_units -time ns -capacitance pF

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tdc -period 40.0 [get_ports clk_tdc]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan shift: root gates open, band resets taken from the reset ports, flops shift through scan data
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan chains 0 to 5 on clk_core, 6 on clk_tdc, 7 on clk_fab
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$tdc_outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$fab_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$tdc_outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$tdc_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fab_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports keep their functional budgets on the shift clocks
set_input_delay {*}$tdc_outside -max 4.5 [get_ports tag_*]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports tag_*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs
set_output_delay {*}$core_outside -max 4.0 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports stat_*]

# resets
# The tester changes a reset port only within the first 10 ns after the rising edge of its own shift clock,
# as it does the scan inputs. In shift each port drives its domain's reset pins past the release flops and
# synchronizers, so recovery and removal are timed there against that window.
set_input_delay {*}$core_outside -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$tdc_outside -max 10.0 [get_ports rst_tdc_n]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports rst_tdc_n]
set_input_delay {*}$fab_outside -max 10.0 [get_ports rst_fab_n]
set_input_delay {*}$fab_outside -min 0.0 [get_ports rst_fab_n]

# clock domain crossings
# The shift clocks come from three pins and stay asynchronous. Chains never leave their domain, so only the
# functional crossings into the synchronizers' first stages remain, bounded by one shift period. The core and
# TDC reset ports also reach the reset flops of their fabric link senders here, which are bounded the same way.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_fab]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_tdc]
