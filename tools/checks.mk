# own checks that run the simulator

RESET_X_DIR := build/reset_x
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)
RESET_X_FILES ?= $(RTL_FILES)
RESET_X_RUN := poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top mtc_reset_x_tb --seed 1 --threads 2

.PHONY: reset-x reset-x-fault

# four-state run from x: no control output unknown after reset
reset-x:
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/reset_x/mtc_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(RESET_X_RUN) -f $(RESET_X_DIR)/files.f $(RESET_X_ARGS) > $(RESET_X_DIR)/run.log 2>&1 || (tail -20 $(RESET_X_DIR)/run.log; exit 1)
	grep -q "^RESET-X PASS" $(RESET_X_DIR)/run.log
	grep "^RESET-X" $(RESET_X_DIR)/run.log

# the same check on a copy of the rtl whose active-half flop lost its reset must fail
reset-x-fault:
	rm -rf $(RESET_X_DIR)/fault && mkdir -p $(RESET_X_DIR)/fault/rtl
	cp $(RTL_FILES) $(RESET_X_DIR)/fault/rtl/
	sed -i -f tests/reset_x/unreset_half.sed $(RESET_X_DIR)/fault/rtl/mtc_engine.sv
	! cmp -s rtl/mtc_engine.sv $(RESET_X_DIR)/fault/rtl/mtc_engine.sv
	printf '%s\n' $(addprefix $(RESET_X_DIR)/fault/,$(RTL_FILES)) $(SRAM_MODELS) $(CELL_MODELS) tests/reset_x/mtc_reset_x_tb.sv \
	  > $(RESET_X_DIR)/fault/files.f
	! $(RESET_X_RUN) -f $(RESET_X_DIR)/fault/files.f > $(RESET_X_DIR)/fault/run.log 2>&1
	grep -q "^RESET-X FAIL" $(RESET_X_DIR)/fault/run.log
	@echo "reset-x-fault: the check failed on the unreset flop, as expected"

# stop-and-restart testbench, on the rtl and on a netlist of the flow
STOP_DIR := build/stop_restart
STOP_RUN := poppy sim --top mtc_stop_tb --seed 1 --threads 1 --build-threads 2
STOP_NETLIST ?= $(FLOW_DIR)/place.v
STOP_PERIOD_NS ?= 8.695

# the top-level, stop-and-restart and fifo benches at a second core period
CORE_PERIOD_NS ?= 7.142

.PHONY: stop-restart stop-restart-fault stop-restart-netlist stop-restart-period core-period

core-period: bench-period stop-restart-period unit-fifo-period

stop-restart-period:
	$(MAKE) --no-print-directory stop-restart STOP_PERIOD_NS=$(CORE_PERIOD_NS) STOP_DIR=build/stop_restart_period

stop-restart:
	@mkdir -p $(STOP_DIR)
	printf '%s\n' $(RTL_FILES) -f tests/stop_restart/models.f -f tests/stop_restart/bench.f > $(STOP_DIR)/rtl.f
	$(STOP_RUN) -f $(STOP_DIR)/rtl.f +seed=1 +period_ns=$(STOP_PERIOD_NS) > $(STOP_DIR)/rtl.log 2>&1 || (tail -20 $(STOP_DIR)/rtl.log; exit 1)
	! grep -q "BENCH FAIL" $(STOP_DIR)/rtl.log
	grep -q "^BENCH PASS" $(STOP_DIR)/rtl.log
	grep -iE "core period|narrowest|BENCH" $(STOP_DIR)/rtl.log | tail -8

# a short pulse forced onto the gated core clock must fail the pulse monitor
stop-restart-fault:
	@mkdir -p $(STOP_DIR)
	printf '%s\n' $(RTL_FILES) -f tests/stop_restart/models.f -f tests/stop_restart/bench.f > $(STOP_DIR)/rtl.f
	$(STOP_RUN) -f $(STOP_DIR)/rtl.f +seed=1 +period_ns=$(STOP_PERIOD_NS) +inject=glitch > $(STOP_DIR)/fault.log 2>&1 || true
	grep -q "BENCH FAIL" $(STOP_DIR)/fault.log
	@echo "stop-restart-fault: the pulse monitor failed on the forced glitch, as expected"

stop-restart-netlist:
	@mkdir -p $(STOP_DIR)
	cp $(STOP_NETLIST) $(STOP_DIR)/netlist.v
	STOP_NETLIST=$(STOP_DIR)/netlist.v $(STOP_RUN) -nospecify -f tests/stop_restart/netlist.f +seed=1 +period_ns=$(STOP_PERIOD_NS) \
	  > $(STOP_DIR)/netlist.log 2>&1 || (tail -20 $(STOP_DIR)/netlist.log; exit 1)
	! grep -q "BENCH FAIL" $(STOP_DIR)/netlist.log
	grep -q "^BENCH PASS" $(STOP_DIR)/netlist.log
	grep -iE "core period|narrowest|BENCH" $(STOP_DIR)/netlist.log | tail -8

# unit benches, each from its own file list, with the kit's cell and SRAM models
UNIT_DIR := build/unit
UNIT_BENCHES := clocking:clocking_tb count:tb_mtc_count_stage engine:tb_mtc_engine fifo:tb_mtc_tag_fifo \
  host:host_tb ingress:tb_mtc_ingress
UNIT_RUN := poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 1 $(SRAM_MODELS) $(CELL_MODELS)

.PHONY: unit unit-fault unit-fifo-period

unit:
	@mkdir -p $(UNIT_DIR)
	@status=0; for entry in $(UNIT_BENCHES); do \
	  name=$${entry%%:*}; top=$${entry#*:}; \
	  if $(UNIT_RUN) -f $$(ls tests/unit/$$name/*.f) --top $$top > $(UNIT_DIR)/$$name.log 2>&1 \
	    && ! grep -qE "FAIL|[1-9][0-9]* failed" $(UNIT_DIR)/$$name.log; then echo "unit $$name: passed"; \
	  else echo "unit $$name: FAILED"; tail -5 $(UNIT_DIR)/$$name.log; status=1; fi; \
	done; exit $$status

# the fifo bench with its read side on a core clock of another period
unit-fifo-period:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) -f tests/unit/fifo/files.f --top tb_mtc_tag_fifo +period_ns=$(CORE_PERIOD_NS) \
	  > $(UNIT_DIR)/fifo-period.log 2>&1 || (tail -20 $(UNIT_DIR)/fifo-period.log; exit 1)
	! grep -qE "FAIL|[1-9][0-9]* failed" $(UNIT_DIR)/fifo-period.log
	grep -E "core clock|passed" $(UNIT_DIR)/fifo-period.log

# the ingress bench on a copy of the rtl whose merge bound ignores tags dropped at a full queue must fail
unit-fault:
	rm -rf $(UNIT_DIR)/fault && mkdir -p $(UNIT_DIR)/fault/rtl
	cp rtl/*.sv $(UNIT_DIR)/fault/rtl/
	sed -i 's/\.seen_valid  (adjusted_valid),/.seen_valid  (adjusted_valid \&\& !(|dropped)),/' $(UNIT_DIR)/fault/rtl/mtc_ingress.sv
	! cmp -s rtl/mtc_ingress.sv $(UNIT_DIR)/fault/rtl/mtc_ingress.sv
	sed 's|^rtl/|$(UNIT_DIR)/fault/rtl/|' tests/unit/ingress/files.f > $(UNIT_DIR)/fault/files.f
	! $(UNIT_RUN) -f $(UNIT_DIR)/fault/files.f --top tb_mtc_ingress > $(UNIT_DIR)/fault/run.log 2>&1
	grep -q "^FAIL silent channel with a full queue" $(UNIT_DIR)/fault/run.log
	@echo "unit-fault: the ingress bench failed on the bound that ignores dropped tags, as expected"

# long runs of the top-level testbench with +length=full, outside sign-off, four at a time
BENCH_LONG_DIR := build/bench-long
BENCH_LONG_RTL ?= $(RTL_FILES)
BENCH_LONG_RUNS := workload wrap overflow swap_clear ingress silent restart reset_tdc reset_core reset_fab \
  random,seed=7 random,seed=11 random,seed=29
# The rtl of releases 1.0 to 1.4 carries the FLUSH and RESTART faults, so these runs are listed misses: each
# must fail, and only with the lines of tests/bench/flush_restart_misses.txt. Releases 1.5 and 1.6, whose
# sources are mended, set the list empty, and every run must pass.
BENCH_LONG_MISSES ?= restart reset_tdc reset_core
BENCH_LONG_SIM := poppy sim -DFUNCTIONAL --timescale 1ns/1ps --top mtc_tb --seed 1 --threads 1 --build-threads 1

.PHONY: bench-long

bench-long:
	@rm -rf $(BENCH_LONG_DIR) && mkdir -p $(BENCH_LONG_DIR)
	@printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_LONG_RTL) tb/mtc_model_pkg.sv tb/mtc_stimulus_pkg.sv tb/mtc_tb.sv \
	  > $(BENCH_LONG_DIR)/files.f
	@start=$$(date +%s); \
	printf '%s\n' $(BENCH_LONG_RUNS) | xargs -P 4 -I RUN sh -c 'begin=$$(date +%s); \
	  $(BENCH_LONG_SIM) -f $(BENCH_LONG_DIR)/files.f +length=full $$(echo +test=RUN | sed "s/,/ +/g") \
	  > $(BENCH_LONG_DIR)/RUN.log 2>&1; echo $$? $$(( $$(date +%s) - begin )) > $(BENCH_LONG_DIR)/RUN.status'; \
	status=0; for run in $(BENCH_LONG_RUNS); do \
	  log=$(BENCH_LONG_DIR)/$$run.log; read code seconds < $(BENCH_LONG_DIR)/$$run.status; \
	  if echo " $(BENCH_LONG_MISSES) " | grep -q " $$run "; then \
	    if grep -q "^BENCH FAIL" $$log && ! grep "^BENCH FAIL" $$log | grep -qvEf $(BENCH_PERIOD_MISS_LINES); then \
	      echo "bench-long $$run: listed miss, fails on the FLUSH and RESTART cases alone ($$(grep -c '^BENCH FAIL' $$log) lines)"; \
	    else echo "bench-long $$run: FAILED, a listed miss that passed or failed otherwise (exit $$code)"; \
	      grep "^BENCH FAIL" $$log | grep -vEf $(BENCH_PERIOD_MISS_LINES) | head -5; status=1; fi; \
	  elif [ "$$code" = 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-long $$run: BENCH PASS in $$seconds s"; \
	  else echo "bench-long $$run: FAILED (exit $$code)"; grep "BENCH FAIL" $$log | head -5; status=1; fi; \
	done; \
	grep -h "^FIGURE\|^workload:" $(BENCH_LONG_DIR)/workload.log; \
	echo "bench-long: $(words $(BENCH_LONG_RUNS)) runs in $$(( $$(date +%s) - start )) s"; exit $$status

# every run of the top-level testbench that sign-off makes, with the core clock at another period
BENCH_PERIOD_DIR := build/bench-period
BENCH_PERIOD_RTL ?= $(RTL_FILES)
BENCH_PERIOD_RUNS := $(shell $(PYTHON) -c 'import json; \
  print(" ".join(",".join(a.lstrip("+").replace("test=", "", 1) for a in p.split()) \
  for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# Release 1.0's rtl carries the FLUSH and RESTART faults, so these runs are listed misses: each must fail,
# and only with the lines of tests/bench/flush_restart_misses.txt.
BENCH_PERIOD_MISSES ?= restart reset_tdc reset_core
BENCH_PERIOD_MISS_LINES := tests/bench/flush_restart_misses.txt

.PHONY: bench-period bench-period-fault

bench-period:
	@test -n "$(BENCH_PERIOD_RUNS)" || (echo "bench-period: no runs read from design.json"; exit 1)
	@rm -rf $(BENCH_PERIOD_DIR) && mkdir -p $(BENCH_PERIOD_DIR)
	@printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_PERIOD_RTL) tb/mtc_model_pkg.sv tb/mtc_stimulus_pkg.sv tb/mtc_tb.sv \
	  > $(BENCH_PERIOD_DIR)/files.f
	@start=$$(date +%s); \
	printf '%s\n' $(BENCH_PERIOD_RUNS) | xargs -P 4 -I RUN sh -c 'begin=$$(date +%s); \
	  $(BENCH_LONG_SIM) -f $(BENCH_PERIOD_DIR)/files.f $$(echo +test=RUN | sed "s/,/ +/g") +period_ns=$(CORE_PERIOD_NS) \
	  > $(BENCH_PERIOD_DIR)/RUN.log 2>&1; echo $$? $$(( $$(date +%s) - begin )) > $(BENCH_PERIOD_DIR)/RUN.status'; \
	status=0; for run in $(BENCH_PERIOD_RUNS); do \
	  log=$(BENCH_PERIOD_DIR)/$$run.log; read code seconds < $(BENCH_PERIOD_DIR)/$$run.status; \
	  if echo " $(BENCH_PERIOD_MISSES) " | grep -q " $$run "; then \
	    if grep -q "^BENCH FAIL" $$log && ! grep "^BENCH FAIL" $$log | grep -qvEf $(BENCH_PERIOD_MISS_LINES); then \
	      echo "bench-period $$run at $(CORE_PERIOD_NS) ns: listed miss, fails on the FLUSH and RESTART cases alone ($$(grep -c '^BENCH FAIL' $$log) lines)"; \
	    else echo "bench-period $$run at $(CORE_PERIOD_NS) ns: FAILED, a listed miss that passed or failed otherwise (exit $$code)"; \
	      grep "^BENCH FAIL" $$log | grep -vEf $(BENCH_PERIOD_MISS_LINES) | head -5; status=1; fi; \
	  elif [ "$$code" = 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-period $$run at $(CORE_PERIOD_NS) ns: BENCH PASS in $$seconds s"; \
	  else echo "bench-period $$run at $(CORE_PERIOD_NS) ns: FAILED (exit $$code)"; grep "BENCH FAIL" $$log | head -5; status=1; fi; \
	done; \
	grep -h "^FIGURE" $(BENCH_PERIOD_DIR)/workload.log || status=1; \
	echo "bench-period: $(words $(BENCH_PERIOD_RUNS)) runs in $$(( $$(date +%s) - start )) s"; exit $$status

# the reset release check on a copy of the rtl whose fabric sees each domain reset six edges late must fail
bench-period-fault:
	rm -rf $(BENCH_PERIOD_DIR)/fault && mkdir -p $(BENCH_PERIOD_DIR)/fault/rtl
	cp $(RTL_FILES) $(BENCH_PERIOD_DIR)/fault/rtl/
	sed -i -f tests/bench/late_release.sed $(BENCH_PERIOD_DIR)/fault/rtl/mtc_link_sender.sv
	! cmp -s rtl/mtc_link_sender.sv $(BENCH_PERIOD_DIR)/fault/rtl/mtc_link_sender.sv
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(BENCH_PERIOD_DIR)/fault/,$(RTL_FILES)) \
	  tb/mtc_model_pkg.sv tb/mtc_stimulus_pkg.sv tb/mtc_tb.sv > $(BENCH_PERIOD_DIR)/fault/files.f
	$(BENCH_LONG_SIM) -f $(BENCH_PERIOD_DIR)/fault/files.f +test=reset_core +period_ns=$(CORE_PERIOD_NS) \
	  > $(BENCH_PERIOD_DIR)/fault/run.log 2>&1 || true
	grep -q "^BENCH FAIL: reset_core: STATUS 0x[0-9a-f]* still shows the core reset" $(BENCH_PERIOD_DIR)/fault/run.log
	@echo "bench-period-fault: the release check failed on the late reset copy, as expected"
