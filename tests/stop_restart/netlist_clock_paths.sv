// root gate outputs in a flattened netlist, where hierarchical names are escaped
`define MTC_GCLK_TDC dut.\u_clock_tdc.u_root_gate.u_cell .GCLK
`define MTC_GCLK_CORE dut.\u_clock_core.u_root_gate.u_cell .GCLK
`define MTC_GCLK_FAB dut.\u_clock_fab.u_root_gate.u_cell .GCLK
