# release 1.2: hand-off views and the project's own checks of the 140 MHz grade

# The grade's results are read as they stand and never rebuilt from here, so each can be pointed at a
# copy of a run (GRADE_RESULTS, GRADE_PARASITICS) while the layout flow rewrites its own folder.
GRADE_RESULTS ?= $(GRADE_DIR)
GRADE_LAYOUT ?= $(GRADE_RESULTS)/final.def
GRADE_FINAL_NETLIST ?= $(GRADE_RESULTS)/final.v
GRADE_FILLED_GDS ?= $(GRADE_RESULTS)/filled.gds
GRADE_SYNTH_NETLIST ?= $(GRADE_RESULTS)/synth/$(TOP).v
GRADE_SYNTH_HINTS ?= $(GRADE_RESULTS)/synth/stages
GRADE_FLOORPLAN_DEF ?= $(GRADE_RESULTS)/floorplan.def
GRADE_PLACED_DEF ?= $(GRADE_RESULTS)/place.def
GRADE_STITCH_LOG ?= $(GRADE_RESULTS)/logs/scan_stitch.log
GRADE_SPEF_DIR ?= $(GRADE_PARASITICS)/parasitics
GRADE_CHECKS_DIR ?= $(GRADE_DIR)-checks
GRADE_SPEF_FILES = $(foreach corner,$(VIEWS_CORNERS),$(GRADE_SPEF_DIR)/$(VIEWS_SPEF_$(corner)).spef)

# $(1): files that the check reads
define grade_inputs
	@for file in $(1); do test -e $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# hand-off views
# Sign-off's [[rebuilt]] entries hold views/grade140/ to the views in build/grade140/views.
GRADE_VIEWS_DIR ?= $(GRADE_DIR)/views
GRADE_VIEWS_PARASITICS ?= $(GRADE_PARASITICS)
GRADE_VIEWS_SIGNOFF ?= $(GRADE_OUT)
GRADE_VIEWS_COMMITTED ?= views/grade140
GRADE_VIEWS_VARS = VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_LAYOUT=$(GRADE_LAYOUT) VIEWS_GDS=$(GRADE_FILLED_GDS) \
  VIEWS_SDC_func=$(GRADE_SDC) VIEWS_SDC_shift=$(GRADE_SHIFT_SDC) VIEWS_PARASITICS=$(GRADE_VIEWS_PARASITICS) \
  VIEWS_SIGNOFF=$(GRADE_VIEWS_SIGNOFF)

.PHONY: grade140-views grade140-views-update grade140-check-views grade140-test-check-views grade140-lef-match \
  grade140-test-lef-match

grade140-views:
	$(MAKE) --no-print-directory -j 3 views $(GRADE_VIEWS_VARS)

grade140-views-update: grade140-views
	@mkdir -p $(GRADE_VIEWS_COMMITTED)
	cp $(addprefix $(GRADE_VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(GRADE_VIEWS_COMMITTED)/

# the view checks, and apart from them their bad inputs
grade140-check-views:
	$(MAKE) --no-print-directory check-views $(GRADE_VIEWS_VARS)
	$(MAKE) --no-print-directory grade140-lef-match

grade140-test-check-views:
	$(MAKE) --no-print-directory test-check-views $(GRADE_VIEWS_VARS)
	$(MAKE) --no-print-directory grade140-test-lef-match

# the grade's abstract against release 1.1's: outline, every pin and the obstructions, so that the chip top
# can take either grade in the same place
GRADE_LEF ?= $(GRADE_VIEWS_DIR)/badile_mtc.lef
GRADE_LEF_REFERENCE := views/badile_mtc.lef
GRADE_LEF_CASES = $(GRADE_CHECKS_DIR)/lef-match-cases
GRADE_LEF_CASE_LIST := lef_moved_pin:pin.tag_valid: lef_keepout_obstruction:OBS.Metal3:
LEF_MATCH := $(PYTHON) scripts/lef_match.py

grade140-lef-match:
	$(call grade_inputs,$(GRADE_LEF) $(GRADE_LEF_REFERENCE))
	@mkdir -p $(GRADE_CHECKS_DIR)
	@$(LEF_MATCH) $(GRADE_LEF_REFERENCE) $(GRADE_LEF) > $(GRADE_CHECKS_DIR)/lef_match.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|lef_match)|rror" $(GRADE_CHECKS_DIR)/lef_match.log | head -20; exit $$status

# bad copies of the grade's abstract, made by the view checks' own case scripts, must each fail on the item named
grade140-test-lef-match:
	$(call grade_inputs,$(GRADE_LEF) $(GRADE_LEF_REFERENCE))
	@rm -rf $(GRADE_LEF_CASES) && mkdir -p $(GRADE_LEF_CASES)
	@for entry in $(GRADE_LEF_CASE_LIST); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  tclsh tests/views/$$case.tcl $(GRADE_LEF) $(GRADE_LEF_CASES)/$$case.lef || { echo "$$case: bad copy not written"; exit 1; }; \
	  $(LEF_MATCH) $(GRADE_LEF_REFERENCE) $(GRADE_LEF_CASES)/$$case.lef > $(GRADE_LEF_CASES)/$$case.log 2>&1 \
	    && { echo "$$case: lef_match passed a bad abstract"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(GRADE_LEF_CASES)/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(GRADE_LEF_CASES)/$$case.log)" -le 2 || { echo "$$case: more failures than the one made"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# own checks
GRADE_OWN_CHECKS := grade140-clock-bounds grade140-test-clock-report grade140-check-floorplan \
  grade140-test-check-floorplan grade140-equivalence grade140-stop-restart grade140-scan-shift grade140-reset-x \
  grade140-scan-reset grade140-test-scan-reset grade140-reset-pins grade140-test-reset-pins grade140-timing-report \
  grade140-test-timing-report grade140-pulse-width grade140-test-pulse-width grade140-size-by-unit \
  grade140-test-size-by-unit grade140-bench-long
GRADE_OWN_CHECKS_DIR ?= $(GRADE_CHECKS_DIR)/own-checks

.PHONY: grade140-own-checks $(GRADE_OWN_CHECKS)

grade140-own-checks:
	@mkdir -p $(GRADE_OWN_CHECKS_DIR)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(GRADE_OWN_CHECKS)" OWN_CHECKS_DIR=$(GRADE_OWN_CHECKS_DIR)

# Targets of release 1.0 and 1.1 that are reused below name flow databases as prerequisites, and the rtl in
# the work tree is newer than those databases, so make would synthesize and lay out release 1.0 again.
# Those databases are passed with -o, which leaves them as they are; the grade's own files are never
# prerequisites here.
GRADE_KEEP_ECO := -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/design.json

# clock trees with the grade's bounds, one session a corner
GRADE_CLOCK_DIR = $(GRADE_CHECKS_DIR)/clock-report

grade140-clock-bounds:
	$(call grade_inputs,$(GRADE_LAYOUT) $(GRADE_SDC) $(GRADE_SPEF_FILES))
	@rm -rf $(GRADE_CLOCK_DIR) && mkdir -p $(GRADE_CLOCK_DIR)
	@printf '%s\n' $(VIEWS_CORNERS) | THREADS=1 CLOCK_DEF=$(GRADE_LAYOUT) CLOCK_SPEF_DIR=$(GRADE_SPEF_DIR) FUNC_SDC=$(GRADE_SDC) \
	  $(CLOCK_GRADE_BOUNDS) xargs -P 3 -I {} sh -c 'CLOCK_CORNER={} openroad -exit -no_init scripts/clock_report.tcl \
	    > $(GRADE_CLOCK_DIR)/{}.log 2>&1; echo $$? > $(GRADE_CLOCK_DIR)/{}.status'
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  grep -E "^(FAIL|clock_report)|Error" $(GRADE_CLOCK_DIR)/$$corner.log; \
	  [ "$$(cat $(GRADE_CLOCK_DIR)/$$corner.status)" = 0 ] || { echo "clock_report $$corner: exit $$(cat $(GRADE_CLOCK_DIR)/$$corner.status)"; status=1; }; \
	done; exit $$status

# the report's own cases, on release 1.1's layout with the grade's bounds
grade140-test-clock-report:
	$(MAKE) --no-print-directory test-clock-report-grade $(GRADE_KEEP_ECO) CLOCK_GRADE_CASES=$(GRADE_CHECKS_DIR)/clock-grade-cases THREADS=1

# floorplan and scan targets on the grade's floorplan and placed layouts
GRADE_FLOORPLAN_DIR = $(GRADE_CHECKS_DIR)/floorplan
GRADE_FLOORPLAN_RUN := THREADS=1 openroad -exit -no_init

grade140-check-floorplan:
	$(call grade_inputs,$(GRADE_FLOORPLAN_DEF) $(GRADE_PLACED_DEF))
	@mkdir -p $(GRADE_FLOORPLAN_DIR)
	@CHECK_STAGE=floorplan CHECK_DEF=$(GRADE_FLOORPLAN_DEF) $(GRADE_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	  > $(GRADE_FLOORPLAN_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|info|check_floorplan)|Error" $(GRADE_FLOORPLAN_DIR)/floorplan.log; exit $$status
	@CHECK_STAGE=placed CHECK_DEF=$(GRADE_PLACED_DEF) $(GRADE_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	  > $(GRADE_FLOORPLAN_DIR)/placed.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check_floorplan)|Error" $(GRADE_FLOORPLAN_DIR)/placed.log; exit $$status

grade140-test-check-floorplan:
	$(call grade_inputs,$(GRADE_PLACED_DEF))
	@rm -rf $(GRADE_FLOORPLAN_DIR)/cases && mkdir -p $(GRADE_FLOORPLAN_DIR)/cases
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  CHECK_SOURCE=$(GRADE_PLACED_DEF) CHECK_DEF=$(GRADE_FLOORPLAN_DIR)/cases/$$case.def $(GRADE_FLOORPLAN_RUN) tests/cases/$$case.tcl \
	    > $(GRADE_FLOORPLAN_DIR)/cases/$$case.make.log 2>&1 || { echo "$$case: bad layout not written"; exit 1; }; \
	  CHECK_STAGE=placed CHECK_DEF=$(GRADE_FLOORPLAN_DIR)/cases/$$case.def $(GRADE_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	    > $(GRADE_FLOORPLAN_DIR)/cases/$$case.log 2>&1 && { echo "$$case: check_floorplan passed a bad layout"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(GRADE_FLOORPLAN_DIR)/cases/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# the final netlist against the grade's rtl
grade140-equivalence:
	$(call grade_inputs,$(GRADE_FINAL_NETLIST) $(GRADE_LAYOUT) $(GRADE_SYNTH_HINTS) $(GRADE_RTL_FILES))
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final EQUIVALENCE_NETLIST=$(GRADE_FINAL_NETLIST) \
	  EQUIVALENCE_HINTS=$(GRADE_SYNTH_HINTS) EQUIVALENCE_DIR=$(abspath $(GRADE_CHECKS_DIR))/equivalence \
	  EQUIVALENCE_LAYOUT=$(GRADE_LAYOUT) EQUIVALENCE_RTL="$(GRADE_RTL_FILES)"

# the placed netlist against the grade's rtl, for continuous integration
GRADE_PLACED_NETLIST ?= $(GRADE_RESULTS)/place.v

.PHONY: grade140-equivalence-placed
grade140-equivalence-placed:
	$(call grade_inputs,$(GRADE_PLACED_NETLIST) $(GRADE_PLACED_DEF) $(GRADE_SYNTH_HINTS) $(GRADE_RTL_FILES))
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=place EQUIVALENCE_NETLIST=$(GRADE_PLACED_NETLIST) \
	  EQUIVALENCE_HINTS=$(GRADE_SYNTH_HINTS) EQUIVALENCE_DIR=$(abspath $(GRADE_CHECKS_DIR))/equivalence-placed \
	  EQUIVALENCE_LAYOUT=$(GRADE_PLACED_DEF) EQUIVALENCE_RTL="$(GRADE_RTL_FILES)"

# simulations of the final netlist
grade140-stop-restart:
	$(call grade_inputs,$(GRADE_FINAL_NETLIST))
	$(MAKE) --no-print-directory stop-restart-netlist STOP_NETLIST=$(GRADE_FINAL_NETLIST) STOP_DIR=$(GRADE_CHECKS_DIR)/stop-restart \
	  STOP_PERIOD_NS=$(GRADE_PERIOD)

# the chains of the grade's own stitch report
GRADE_SCAN_DIR = $(GRADE_CHECKS_DIR)/scan-shift

grade140-scan-shift:
	$(call grade_inputs,$(GRADE_FINAL_NETLIST) $(GRADE_STITCH_LOG))
	rm -rf $(GRADE_SCAN_DIR) && mkdir -p $(GRADE_SCAN_DIR)
	cp $(GRADE_FINAL_NETLIST) $(GRADE_SCAN_DIR)/place.v
	cp $(GRADE_STITCH_LOG) $(GRADE_SCAN_DIR)/scan_stitch.log
	$(call scan_shift_run,$(GRADE_SCAN_DIR))
	@cat $(GRADE_SCAN_DIR)/chains.rpt 2>/dev/null || tail -5 $(GRADE_SCAN_DIR)/check_chains.log
	@sed -n '/^chain  length/,/^scan shift/p' $(GRADE_SCAN_DIR)/simulation.log
	@status=0; \
	if [ "$$(cat $(GRADE_SCAN_DIR)/check_chains.status)" != 0 ] \
	  || ! grep -q '^check_chains: 8 chains traced' $(GRADE_SCAN_DIR)/check_chains.log; then \
	  echo "$@: chain trace failed, see $(GRADE_SCAN_DIR)/check_chains.log"; status=1; fi; \
	if [ "$$(cat $(GRADE_SCAN_DIR)/simulation.status)" != 0 ] \
	  || ! grep -q '^scan shift: 8 chains pass$$' $(GRADE_SCAN_DIR)/simulation.log; then \
	  echo "$@: simulation failed with exit $$(cat $(GRADE_SCAN_DIR)/simulation.status), see $(GRADE_SCAN_DIR)/simulation.log"; status=1; fi; \
	exit $$status

grade140-reset-x:
	$(call grade_inputs,$(GRADE_FINAL_NETLIST))
	$(MAKE) --no-print-directory reset-x RESET_X_FILES=$(GRADE_FINAL_NETLIST) RESET_X_DIR=$(GRADE_CHECKS_DIR)/reset-x \
	  RESET_X_ARGS=+scan_out_unchecked

# the scan-mode reset case with the grade's copy of the case, and the same case on release 1.0's netlist,
# which must fail on the link senders
grade140-scan-reset:
	$(call grade_inputs,$(GRADE_FINAL_NETLIST))
	$(MAKE) --no-print-directory eco-scan-reset $(GRADE_KEEP_ECO) ECO_TEST_SOURCE=$(GRADE_SOURCE) \
	  ECO_SCAN_NETLIST=$(GRADE_FINAL_NETLIST) ECO_SCAN_DIR=$(GRADE_CHECKS_DIR)/scan-reset

grade140-test-scan-reset:
	$(MAKE) --no-print-directory test-eco-scan-reset $(GRADE_KEEP_ECO) ECO_TEST_SOURCE=$(GRADE_SOURCE) \
	  ECO_SCAN_DIR=$(GRADE_CHECKS_DIR)/scan-reset

# timing of the routed layout on sign-off's parasitics, with the grade's constraints and list of
# unchecked reset pins
GRADE_TIMING_DESIGN = TIMING_DEF=$(GRADE_LAYOUT) TIMING_SDC_DIR=$(GRADE_SOURCE)/constraints \
  TIMING_RESET_LIST=$(GRADE_SOURCE)/constraints/unchecked_reset_pins.txt
GRADE_TIMING_INPUTS = $(GRADE_TIMING_DESIGN) TIMING_SPEF_DIR=$(GRADE_SPEF_DIR)

grade140-timing-report:
	$(call grade_inputs,$(GRADE_LAYOUT) $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(GRADE_SPEF_FILES))
	@$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(GRADE_CHECKS_DIR)/timing-report $(GRADE_TIMING_INPUTS)

grade140-pulse-width:
	$(call grade_inputs,$(GRADE_LAYOUT) $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(GRADE_SPEF_FILES))
	@$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(GRADE_CHECKS_DIR)/pulse-width TIMING_SECTIONS=pulse \
	  TIMING_FIGURES="pulse_high pulse_low" $(GRADE_TIMING_INPUTS)

grade140-reset-pins:
	$(call grade_inputs,$(GRADE_LAYOUT) $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(GRADE_SPEF_FILES))
	@$(MAKE) --no-print-directory reset-pins RESET_PINS_DIR=$(GRADE_CHECKS_DIR)/reset-pins $(GRADE_TIMING_INPUTS)

# release 1.0's layout with the grade's constraints and list
grade140-test-reset-pins:
	@$(MAKE) --no-print-directory test-reset-pins TIMING_CASES=$(GRADE_CHECKS_DIR)/reset-pins-cases \
	  TIMING_SDC_DIR=$(GRADE_SOURCE)/constraints TIMING_RESET_LIST=$(GRADE_SOURCE)/constraints/unchecked_reset_pins.txt

# a clk_core period cut to 6 ns, and a folder without parasitics
grade140-test-timing-report: TIMING_CASES = $(GRADE_CHECKS_DIR)/timing-cases
grade140-test-timing-report:
	@rm -rf $(TIMING_CASES)/cut_period* $(TIMING_CASES)/no_spef* && mkdir -p $(TIMING_CASES)
	sed 's/^set core_period $(GRADE_PERIOD)$$/set core_period 6.0/' $(GRADE_SDC) > $(TIMING_CASES)/cut_period.sdc
	! cmp -s $(GRADE_SDC) $(TIMING_CASES)/cut_period.sdc
	$(call timing_case,cut_period,TIMING_RUNS=func_slow $(GRADE_TIMING_INPUTS) TIMING_SDC=$(TIMING_CASES)/cut_period.sdc,FAIL: setup clk_core)
	$(call timing_case,no_spef,TIMING_RUNS=func_slow $(GRADE_TIMING_DESIGN) TIMING_SPEF_DIR=$(TIMING_CASES)/no_spef,FAIL: timing_report: SPEF $(TIMING_CASES)/no_spef/slow_1p08V_125C.spef is missing)

# a bound of 55%, and a clk_core whose high phase is cut to 3 ns
grade140-test-pulse-width: TIMING_CASES = $(GRADE_CHECKS_DIR)/timing-cases
grade140-test-pulse-width:
	@rm -rf $(TIMING_CASES)/pulse_* && mkdir -p $(TIMING_CASES)
	sed 's/-name clk_core -period \$$core_period/& -waveform {0 3.0}/' $(GRADE_SDC) > $(TIMING_CASES)/pulse_duty.sdc
	! cmp -s $(GRADE_SDC) $(TIMING_CASES)/pulse_duty.sdc
	$(call timing_case,pulse_bound,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_low PULSE_MIN_PCT=55 $(GRADE_TIMING_INPUTS),FAIL: pulse_low clk_core)
	$(call timing_case,pulse_duty,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_high TIMING_SDC=$(TIMING_CASES)/pulse_duty.sdc $(GRADE_TIMING_INPUTS),FAIL: pulse_high clk_core)

# the fill's effect on timing, bounded on the grade's layout and fill as on release 1.1
# The bound reads both modes' constraints from constraints/ in its working folder, so it runs in a folder
# of links whose constraints/ is the grade's copy, and every file it is given has an absolute path.
GRADE_FILL_SHAPES ?= $(GRADE_RESULTS)/fill_shapes.txt
GRADE_FILL_BOUND_DIR ?= build/fill-bound-$(notdir $(GRADE_DIR))
GRADE_FILL_BOUND_FOLDER = $(GRADE_FILL_BOUND_DIR)/work

.PHONY: grade140-fill-timing-bound
grade140-fill-timing-bound:
	$(call grade_inputs,$(GRADE_LAYOUT) $(GRADE_FILL_SHAPES) $(GRADE_SDC) $(GRADE_SHIFT_SDC))
	@rm -rf $(GRADE_FILL_BOUND_DIR) && mkdir -p $(GRADE_FILL_BOUND_FOLDER)
	@ln -s $(abspath flow scripts tools $(GRADE_SOURCE)/constraints) $(GRADE_FILL_BOUND_FOLDER)/
	$(MAKE) --no-print-directory fill-timing-bound -o $(FILLED_GDS) FILL_BOUND_DIR=$(abspath $(GRADE_FILL_BOUND_DIR))/bound \
	  FILL_BOUND_LAYOUT=$(abspath $(GRADE_LAYOUT)) FILL_BOUND_SHAPES_FILE=$(abspath $(GRADE_FILL_SHAPES)) \
	  FILL_BOUND_OPENROAD="env -C $(GRADE_FILL_BOUND_FOLDER) $(FILL_BOUND_OPENROAD)"

# size by unit of the grade's synthesis and layout, the netlist beside the layout's DEF; the bad copies
# are made from the grade's synthesized netlist, which -o keeps make from synthesizing again
grade140-size-by-unit:
	$(call grade_inputs,$(GRADE_SYNTH_NETLIST) $(basename $(GRADE_LAYOUT)).v $(GRADE_LAYOUT))
	$(MAKE) --no-print-directory size-by-unit SIZE_SYNTH=$(GRADE_SYNTH_NETLIST) SIZE_LAYOUT=$(basename $(GRADE_LAYOUT)) \
	  SIZE_DIR=$(GRADE_CHECKS_DIR)/size

grade140-test-size-by-unit:
	$(call grade_inputs,$(GRADE_SYNTH_NETLIST))
	$(MAKE) --no-print-directory test-size-by-unit -o $(GRADE_SYNTH_NETLIST) NETLIST=$(GRADE_SYNTH_NETLIST) SIZE_DIR=$(GRADE_CHECKS_DIR)/size

# the long runs of the top-level testbench on the grade's rtl at its period; the bench gives tags per
# second at 115 MHz, and the grade's figure follows from the ratio of periods
grade140-bench-long:
	$(call grade_inputs,$(GRADE_RTL_FILES))
	@$(MAKE) --no-print-directory bench-long BENCH_LONG_RTL="$(GRADE_RTL_FILES)" BENCH_LONG_DIR=$(GRADE_CHECKS_DIR)/bench-long \
	  BENCH_LONG_SIM="$(BENCH_LONG_SIM) +period_ns=$(GRADE_PERIOD)"
	@rate=$$(sed -n 's/^FIGURE ktags_per_s \([0-9]*\)$$/\1/p' $(GRADE_CHECKS_DIR)/bench-long/workload.log); \
	test -n "$$rate" || { echo "$@: no throughput figure in workload.log"; exit 1; }; \
	echo "ktags_per_s $$rate at 115 MHz, $$(awk "BEGIN { printf \"%.0f\", $$rate * 8.695 / $(GRADE_PERIOD) }") at 140 MHz"
