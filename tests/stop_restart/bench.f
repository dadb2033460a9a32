tb/mtc_model_pkg.sv
tb/mtc_stimulus_pkg.sv
tests/stop_restart/mtc_stop_tb.sv
