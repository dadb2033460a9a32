rtl/mtc_reset_sync.sv
rtl/mtc_clock_gate.sv
rtl/mtc_release_flop.sv
rtl/mtc_domain_clock.sv
rtl/mtc_core_reset_fanout.sv
tests/unit/clocking/pulse_monitor.sv
tests/unit/clocking/clocking_tb.sv
