# timing figures of the routed layout, each mode and corner in a session of its own
TIMING_REPORT_DIR ?= build/timing-report
TIMING_REPORT_JOBS ?= 4
TIMING_RUNS ?= func_slow func_typ func_fast shift_slow shift_typ shift_fast
TIMING_SECTIONS ?= setup hold recovery removal bound gating ports resets pulse
TIMING_FIGURES ?= setup hold recovery removal bound gating_setup gating_hold port_setup port_hold reset_recovery \
  reset_removal pulse_high pulse_low
TIMING_DEF ?= $(FLOW_DIR)/final.def
TIMING_SPEF_DIR ?= build/signoff-full/parasitics
TIMING_RESET_LIST ?= constraints/unchecked_reset_pins.txt
PULSE_MIN_PCT ?= 45
TIMING_CASES := build/timing-report-cases

.PHONY: timing-report pulse-width reset-pins test-timing-report test-pulse-width test-reset-pins

# Every session must end with no failure, every log must hold each kind of figure, and every figure
# line must parse, with its value at or above its bound.
timing-report:
	@rm -rf $(TIMING_REPORT_DIR) && mkdir -p $(TIMING_REPORT_DIR)
	@printf '%s\n' $(TIMING_RUNS) | TIMING_DEF=$(TIMING_DEF) TIMING_SPEF_DIR=$(TIMING_SPEF_DIR) \
	  TIMING_SECTIONS="$(TIMING_SECTIONS)" PULSE_MIN_PCT=$(PULSE_MIN_PCT) TIMING_RESET_LIST=$(TIMING_RESET_LIST) \
	  $(if $(TIMING_SDC),TIMING_SDC=$(TIMING_SDC)) $(if $(TIMING_SDC_DIR),TIMING_SDC_DIR=$(TIMING_SDC_DIR)) \
	  $(if $(TIMING_NETLIST),TIMING_NETLIST=$(TIMING_NETLIST)) \
	  xargs -P $(TIMING_REPORT_JOBS) -I RUN sh -c 'TIMING_MODE=$${0%_*} TIMING_CORNER=$${0#*_} \
	    openroad -no_splash -no_init -threads 1 -exit scripts/timing_report.tcl > $(TIMING_REPORT_DIR)/$$0.log 2>&1; \
	    echo "timing_report $$0: exit $$?"' RUN
	@status=0; \
	for run in $(TIMING_RUNS); do \
	  log=$(TIMING_REPORT_DIR)/$$run.log; \
	  grep -E "^FAIL|^Error|^\[ERROR" $$log | head -20; \
	  grep -qE "^timing_report: .* figures, 0 failures$$" $$log || { echo "timing_report $$run: the session failed or did not finish"; status=1; }; \
	  for figure in $(TIMING_FIGURES); do \
	    grep -qP "^figure\t$$figure\t" $$log || { echo "timing_report $$run: no $$figure figure"; status=1; }; \
	  done; \
	done; \
	awk -F'\t' -v csv=$(TIMING_REPORT_DIR)/summary.csv ' \
	  BEGIN { print "mode,corner,section,item,value_ns,bound_ns,where" > csv } \
	  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); mode = run; sub(/_.*/, "", mode); corner = run; sub(/.*_/, "", corner) } \
	  $$1 == "figure" { \
	    if (NF != 6 || $$4 !~ /^-?[0-9]+\.[0-9]+$$/ || $$5 !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print "timing_report " run ": unparsed figure line: " $$0; bad = 1; next } \
	    if ($$4 + 0 < $$5 + 0) { print "timing_report " run ": " $$2 " " $$3 " is " $$4 " ns, under " $$5 " ns"; bad = 1 } \
	    print mode "," corner "," $$2 "," $$3 "," $$4 "," $$5 ",\"" $$6 "\"" > csv \
	  } \
	  END { exit bad }' $(foreach run,$(TIMING_RUNS),$(TIMING_REPORT_DIR)/$(run).log) || status=1; \
	if [ $$status -eq 0 ]; then echo "timing_report: every figure at or above its bound, in $(TIMING_REPORT_DIR)/summary.csv"; fi; \
	exit $$status

# narrowest pulses of the gated clocks, against 45% of each period
pulse-width:
	@$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=build/pulse-width TIMING_SECTIONS=pulse \
	  TIMING_FIGURES="pulse_high pulse_low"

# Asynchronous reset pins without a timed recovery or removal check, each mode and corner, against the
# written list. The table of pins is kept even when a run fails.
RESET_PINS_DIR ?= build/timing-resets/report
reset-pins:
	@status=0; \
	$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(RESET_PINS_DIR) TIMING_SECTIONS=resets \
	  TIMING_FIGURES="reset_recovery reset_removal" || status=1; \
	awk -F'\t' -v table=$(RESET_PINS_DIR)/unchecked.tsv ' \
	  BEGIN { print "run\tpin\tlist\trecovery\tremoval" > table } \
	  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run) } \
	  $$1 == "figure" { print run ": worst " $$2 " " $$4 " ns, " $$6 } \
	  $$1 == "resets" { print run ": " $$4 " reset pins, " $$6 " tied high, " $$8 " tied low, " $$10 " checked, " \
	    $$12 " listed, " $$14 " unlisted, " $$16 " stale entries" } \
	  $$1 == "unchecked" { print run "\t" $$3 "\t" $$4 "\t" $$5 "\t" $$6 > table; print run ": " $$4 " " $$3 } \
	  ' $(foreach run,$(TIMING_RUNS),$(RESET_PINS_DIR)/$(run).log) || status=1; \
	exit $$status

# $(1): case name, $(2): the words of make's own variables, $(3): the message that must appear
define timing_case
	@echo "$(1): expecting \"$(3)\""
	@! $(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(TIMING_CASES)/$(1) $(2) \
	  > $(TIMING_CASES)/$(1).log 2>&1 || { echo "$(1): the report passed a bad input"; exit 1; }
	@grep -F "$(3)" $(TIMING_CASES)/$(1).log || { echo "$(1): the expected failure is missing"; exit 1; }
	@echo "$(1): failed as expected"
endef

# a clk_core period cut to 6 ns, and a folder without parasitics
test-timing-report:
	@rm -rf $(TIMING_CASES)/cut_period* $(TIMING_CASES)/no_spef* && mkdir -p $(TIMING_CASES)
	sed 's/-name clk_core -period 8.695/-name clk_core -period 6.0/' constraints/badile_mtc_func.sdc > $(TIMING_CASES)/cut_period.sdc
	! cmp -s constraints/badile_mtc_func.sdc $(TIMING_CASES)/cut_period.sdc
	$(call timing_case,cut_period,TIMING_RUNS=func_slow TIMING_SDC=$(TIMING_CASES)/cut_period.sdc,FAIL: setup clk_core)
	$(call timing_case,no_spef,TIMING_RUNS=func_slow TIMING_SPEF_DIR=$(TIMING_CASES)/no_spef,FAIL: timing_report: SPEF $(TIMING_CASES)/no_spef/slow_1p08V_125C.spef is missing)

# a bound of 55%, and a clk_core whose high phase is cut to 3 ns
test-pulse-width:
	@rm -rf $(TIMING_CASES)/pulse_* && mkdir -p $(TIMING_CASES)
	sed 's/-name clk_core -period 8.695/& -waveform {0 3.0}/' constraints/badile_mtc_func.sdc > $(TIMING_CASES)/pulse_duty.sdc
	! cmp -s constraints/badile_mtc_func.sdc $(TIMING_CASES)/pulse_duty.sdc
	$(call timing_case,pulse_bound,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_low PULSE_MIN_PCT=55,FAIL: pulse_low clk_core)
	$(call timing_case,pulse_duty,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_high TIMING_SDC=$(TIMING_CASES)/pulse_duty.sdc,FAIL: pulse_high clk_core)

# The release-1.0 layout must fail in shift on exactly the ten clk_fab reset flops of the two link
# senders, at every corner, and pass in func with the list as it stands. A list without one entry and
# with one that matches nothing must then fail in func on both.
RESET_TEST_DEF ?= $(FLOW_DIR)/final.def
RESET_TEST_SPEF_DIR ?= build/signoff-parasitics/parasitics
RESET_TEST_INPUTS = TIMING_DEF=$(RESET_TEST_DEF) TIMING_SPEF_DIR=$(RESET_TEST_SPEF_DIR) TIMING_SECTIONS=resets \
  TIMING_FIGURES="reset_recovery reset_removal"
test-reset-pins: TIMING_CASES := build/timing-resets/cases
test-reset-pins:
	@rm -rf $(TIMING_CASES)/reset_* && mkdir -p $(TIMING_CASES)
	$(call timing_case,reset_release,TIMING_RUNS="func_slow shift_slow shift_typ shift_fast" $(RESET_TEST_INPUTS),FAIL: resets: u_ahb_slave.u_core_sender.request)
	grep -qE "^timing_report: .* figures, 0 failures$$" $(TIMING_CASES)/reset_release/func_slow.log
	grep -qP "^resets\tfunc\t.*\tunlisted\t0\tstale\t0$$" $(TIMING_CASES)/reset_release/func_slow.log
	@for corner in slow typ fast; do \
	  awk -F'\t' '$$1 == "unchecked" && $$4 == "unlisted" { print $$3 }' $(TIMING_CASES)/reset_release/shift_$$corner.log \
	    | sort | diff - tests/timing/release_shift_unchecked_pins.txt \
	    || { echo "reset_release: shift_$$corner fails on other pins than the link senders' ten"; exit 1; }; \
	done
	@echo "reset_release: shift fails on exactly the ten link sender flops at every corner"
	grep -v u_release_engine $(TIMING_RESET_LIST) > $(TIMING_CASES)/reset_list.txt
	echo "func u_clock_core.u_reset_sync.stage_3*/RESET_B A synchronizer stage that is not in the design." >> $(TIMING_CASES)/reset_list.txt
	$(call timing_case,reset_list,TIMING_RUNS=func_slow $(RESET_TEST_INPUTS) TIMING_RESET_LIST=$(TIMING_CASES)/reset_list.txt,FAIL: resets: u_core_resets.u_release_engine.q)
	@grep -F "(u_clock_core.u_reset_sync.stage_3*/RESET_B) matches no unchecked pin in func" $(TIMING_CASES)/reset_list.log
