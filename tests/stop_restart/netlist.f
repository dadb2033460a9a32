${STOP_NETLIST}
tests/stop_restart/netlist_clock_paths.sv
-f tests/stop_restart/models.f
-f tests/stop_restart/bench.f
