rtl/mtc_pkg.sv
rtl/mtc_sync.sv
rtl/mtc_reset_sync.sv
rtl/mtc_clock_gate.sv
rtl/mtc_domain_clock.sv
rtl/mtc_link_sender.sv
rtl/mtc_link_receiver.sv
rtl/mtc_ahb_slave.sv
tests/unit/clocking/pulse_monitor.sv
tests/unit/host/link_target_model.sv
tests/unit/host/host_tb.sv
