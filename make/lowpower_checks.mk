# release 1.3: hand-off views and the project's own checks of the low-power part

# The part's results are read as they stand and never rebuilt from here, so each can be pointed at a
# copy of a run (LP_RESULTS, LP_PARASITICS) while the layout flow rewrites its own folder.
LP_RESULTS ?= $(LP_DIR)
LP_LAYOUT ?= $(LP_RESULTS)/final.def
LP_FINAL_NETLIST ?= $(LP_RESULTS)/final.v
LP_FILLED_GDS ?= $(LP_RESULTS)/filled.gds
LP_SYNTH_NETLIST ?= $(LP_RESULTS)/synth/$(TOP).v
LP_SYNTH_HINTS ?= $(LP_RESULTS)/synth/stages
LP_FLOORPLAN_DEF ?= $(LP_RESULTS)/floorplan.def
LP_PLACED_DEF ?= $(LP_RESULTS)/place.def
LP_STITCH_LOG ?= $(LP_RESULTS)/logs/scan_stitch.log
LP_SPEF_DIR ?= $(LP_PARASITICS)/parasitics
LP_CHECKS_DIR ?= build/lowpower-checks
LP_SPEF_FILES = $(foreach corner,$(VIEWS_CORNERS),$(LP_SPEF_DIR)/$(VIEWS_SPEF_$(corner)).spef)

# $(1): files that the check reads
define lp_inputs
	@for file in $(1); do test -e $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# hand-off views
# Sign-off's [[rebuilt]] entries hold views/lowpower/ to the views in build/lowpower/views.
LP_VIEWS_DIR ?= $(LP_DIR)/views
LP_VIEWS_PARASITICS ?= $(LP_PARASITICS)
LP_VIEWS_SIGNOFF ?= build/signoff-lowpower
LP_VIEWS_VARS = VIEWS_DIR=$(LP_VIEWS_DIR) VIEWS_LAYOUT=$(LP_LAYOUT) VIEWS_GDS=$(LP_FILLED_GDS) \
  VIEWS_SDC_func=$(LP_SDC) VIEWS_SDC_shift=$(LP_SHIFT_SDC) VIEWS_PARASITICS=$(LP_VIEWS_PARASITICS) \
  VIEWS_SIGNOFF=$(LP_VIEWS_SIGNOFF)

.PHONY: lowpower-views lowpower-views-update lowpower-check-views lowpower-test-check-views lowpower-lef-match \
  lowpower-test-lef-match

lowpower-views:
	$(MAKE) --no-print-directory -j 3 views $(LP_VIEWS_VARS)

lowpower-views-update: lowpower-views
	@mkdir -p views/lowpower
	cp $(addprefix $(LP_VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/lowpower/

# the view checks, and apart from them their bad inputs
lowpower-check-views:
	$(MAKE) --no-print-directory check-views $(LP_VIEWS_VARS)
	$(MAKE) --no-print-directory lowpower-lef-match

lowpower-test-check-views:
	$(MAKE) --no-print-directory test-check-views $(LP_VIEWS_VARS)
	$(MAKE) --no-print-directory lowpower-test-lef-match

# the part's abstract against release 1.1's: outline, every pin and the obstructions, so that the chip top
# keeps its routing order
LP_LEF ?= $(LP_VIEWS_DIR)/badile_mtc.lef
LP_LEF_REFERENCE := views/badile_mtc.lef
LP_LEF_CASES = $(LP_CHECKS_DIR)/lef-match-cases
LP_LEF_CASE_LIST := lef_moved_pin:pin.tag_valid: lef_keepout_obstruction:candidate:.Metal1 lef_swapped_pins:north.edge
LEF_MATCH := $(PYTHON) scripts/lef_match.py

lowpower-lef-match:
	$(call lp_inputs,$(LP_LEF) $(LP_LEF_REFERENCE))
	@mkdir -p $(LP_CHECKS_DIR)
	@$(LEF_MATCH) --order $(LP_LEF_REFERENCE) $(LP_LEF) > $(LP_CHECKS_DIR)/lef_match.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|lef_match)|rror" $(LP_CHECKS_DIR)/lef_match.log | head -20; exit $$status

# bad copies of the part's abstract, made by the view checks' own case scripts, must each fail on the item named
lowpower-test-lef-match:
	$(call lp_inputs,$(LP_LEF) $(LP_LEF_REFERENCE))
	@rm -rf $(LP_LEF_CASES) && mkdir -p $(LP_LEF_CASES)
	@for entry in $(LP_LEF_CASE_LIST); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  tclsh tests/views/$$case.tcl $(LP_LEF) $(LP_LEF_CASES)/$$case.lef || { echo "$$case: bad copy not written"; exit 1; }; \
	  $(LEF_MATCH) --order $(LP_LEF_REFERENCE) $(LP_LEF_CASES)/$$case.lef > $(LP_LEF_CASES)/$$case.log 2>&1 \
	    && { echo "$$case: lef_match passed a bad abstract"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(LP_LEF_CASES)/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(LP_LEF_CASES)/$$case.log)" -le 2 || { echo "$$case: more failures than the one made"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# own checks
LP_OWN_CHECKS := lowpower-clock-report lowpower-test-clock-report lowpower-check-floorplan \
  lowpower-test-check-floorplan test-lowpower-check-floorplan-outline lowpower-equivalence lowpower-stop-restart-netlist lowpower-gate-trace test-lowpower-gate-trace lowpower-scan-shift lowpower-reset-x \
  lowpower-scan-reset lowpower-test-scan-reset lowpower-reset-pins lowpower-test-reset-pins lowpower-timing-report \
  lowpower-test-timing-report lowpower-pulse-width lowpower-test-pulse-width lowpower-size-by-unit \
  lowpower-test-size-by-unit lowpower-bench-long lowpower-crosstalk-flags test-lowpower-crosstalk-flags
LP_OWN_CHECKS_DIR ?= $(LP_CHECKS_DIR)/own-checks

.PHONY: lowpower-own-checks lowpower-check-floorplan-outline test-lowpower-check-floorplan-outline \
  lowpower-equivalence-placed $(LP_OWN_CHECKS)

lowpower-own-checks:
	@mkdir -p $(LP_OWN_CHECKS_DIR)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LP_OWN_CHECKS)" OWN_CHECKS_DIR=$(LP_OWN_CHECKS_DIR)

# Targets of release 1.0 and 1.1 that are reused below name flow databases as prerequisites, and the rtl in
# the work tree is newer than those databases, so make would synthesize and lay out release 1.0 again.
# Those databases are passed with -o, which leaves them as they are; the part's own files are never
# prerequisites here.
LP_KEEP_ECO := -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/design.json

# clock trees over every flop, gated ones included, with release 1.1's bounds, one session a corner
LP_CLOCK_DIR = $(LP_CHECKS_DIR)/clock-report

lowpower-clock-report:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_SDC) $(LP_SPEF_FILES))
	@rm -rf $(LP_CLOCK_DIR) && mkdir -p $(LP_CLOCK_DIR)
	@printf '%s\n' $(VIEWS_CORNERS) | THREADS=1 CLOCK_DEF=$(LP_LAYOUT) CLOCK_SPEF_DIR=$(LP_SPEF_DIR) FUNC_SDC=$(LP_SDC) \
	  xargs -P 3 -I {} sh -c 'CLOCK_CORNER={} openroad -exit -no_init scripts/clock_report.tcl \
	    > $(LP_CLOCK_DIR)/{}.log 2>&1; echo $$? > $(LP_CLOCK_DIR)/{}.status'
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  grep -E "^(FAIL|clock_report)|Error" $(LP_CLOCK_DIR)/$$corner.log; \
	  [ "$$(cat $(LP_CLOCK_DIR)/$$corner.status)" = 0 ] || { echo "clock_report $$corner: exit $$(cat $(LP_CLOCK_DIR)/$$corner.status)"; status=1; }; \
	done; exit $$status

# the report's own cases on the part's layout: a count macro clocked from the port, and no parasitics
lowpower-test-clock-report:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_SPEF_FILES))
	$(MAKE) --no-print-directory test-clock-report -o $(LP_CHECKS_DIR)/final.odb FLOW_DIR=$(LP_CHECKS_DIR) \
	  CLOCK_LAYOUT=$(LP_LAYOUT) CLOCK_SPEF_DIR=$(LP_SPEF_DIR) FUNC_SDC=$(LP_SDC) THREADS=1

# floorplan and scan targets on the part's floorplan and placed layouts
LP_FLOORPLAN_DIR = $(LP_CHECKS_DIR)/floorplan
LP_FLOORPLAN_RUN := THREADS=1 openroad -exit -no_init

# the floorplan alone (52% starting utilization, outline, keep-out, macros, pins), as in CI before the
# placement is legal and the chains are stitched
lowpower-check-floorplan-outline:
	$(call lp_inputs,$(LP_FLOORPLAN_DEF))
	@mkdir -p $(LP_FLOORPLAN_DIR)
	@CHECK_STAGE=floorplan CHECK_DEF=$(LP_FLOORPLAN_DEF) $(LP_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	  > $(LP_FLOORPLAN_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|info|check_floorplan)|Error" $(LP_FLOORPLAN_DIR)/floorplan.log; exit $$status

# the part's netlist in release 1.1's outline starts near 47% and must fail the check
LP_OUTLINE_CASE = $(LP_CHECKS_DIR)/cases/release_1_1_outline
test-lowpower-check-floorplan-outline:
	$(call lp_inputs,$(LP_SYNTH_NETLIST) $(LP_SDC))
	@rm -rf $(LP_OUTLINE_CASE) && mkdir -p $(LP_OUTLINE_CASE)/reports
	@FLOW_DIR=$(LP_OUTLINE_CASE) THREADS=4 NETLIST=$(LP_SYNTH_NETLIST) FUNC_SDC=$(LP_SDC) FLOORPLAN_OUTLINE=views/badile_mtc.lef \
	  $(PNR) flow/floorplan.tcl > $(LP_OUTLINE_CASE)/floorplan.log 2>&1 || { echo "$@: the floorplan was not made"; exit 1; }
	@CHECK_STAGE=floorplan CHECK_DEF=$(LP_OUTLINE_CASE)/floorplan.def $(LP_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	  > $(LP_OUTLINE_CASE)/check.log 2>&1 && { echo "$@: check_floorplan passed the part in release 1.1's outline"; exit 1; }; \
	  grep -E "^FAIL: utilization" $(LP_OUTLINE_CASE)/check.log || { echo "$@: the expected failure is missing"; exit 1; }; \
	  echo "release_1_1_outline: failed as expected"

lowpower-check-floorplan: lowpower-check-floorplan-outline
	$(call lp_inputs,$(LP_PLACED_DEF))
	@CHECK_STAGE=placed CHECK_DEF=$(LP_PLACED_DEF) $(LP_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	  > $(LP_FLOORPLAN_DIR)/placed.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check_floorplan)|Error" $(LP_FLOORPLAN_DIR)/placed.log; exit $$status

lowpower-test-check-floorplan:
	$(call lp_inputs,$(LP_PLACED_DEF))
	@rm -rf $(LP_FLOORPLAN_DIR)/cases && mkdir -p $(LP_FLOORPLAN_DIR)/cases
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  CHECK_SOURCE=$(LP_PLACED_DEF) CHECK_DEF=$(LP_FLOORPLAN_DIR)/cases/$$case.def $(LP_FLOORPLAN_RUN) tests/cases/$$case.tcl \
	    > $(LP_FLOORPLAN_DIR)/cases/$$case.make.log 2>&1 || { echo "$$case: bad layout not written"; exit 1; }; \
	  CHECK_STAGE=placed CHECK_DEF=$(LP_FLOORPLAN_DIR)/cases/$$case.def $(LP_FLOORPLAN_RUN) scripts/check_floorplan.tcl \
	    > $(LP_FLOORPLAN_DIR)/cases/$$case.log 2>&1 && { echo "$$case: check_floorplan passed a bad layout"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(LP_FLOORPLAN_DIR)/cases/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# the final netlist against the part's rtl
lowpower-equivalence:
	$(call lp_inputs,$(LP_FINAL_NETLIST) $(LP_LAYOUT) $(LP_SYNTH_HINTS) $(LP_RTL_FILES))
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final EQUIVALENCE_NETLIST=$(LP_FINAL_NETLIST) \
	  EQUIVALENCE_HINTS=$(LP_SYNTH_HINTS) EQUIVALENCE_DIR=$(abspath $(LP_CHECKS_DIR))/equivalence \
	  EQUIVALENCE_LAYOUT=$(LP_LAYOUT) EQUIVALENCE_RTL="$(LP_RTL_FILES)"

# the placed netlist against the part's rtl, for continuous integration
LP_PLACED_NETLIST ?= $(LP_RESULTS)/place.v

lowpower-equivalence-placed:
	$(call lp_inputs,$(LP_PLACED_NETLIST) $(LP_PLACED_DEF) $(LP_SYNTH_HINTS) $(LP_RTL_FILES))
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=place EQUIVALENCE_NETLIST=$(LP_PLACED_NETLIST) \
	  EQUIVALENCE_HINTS=$(LP_SYNTH_HINTS) EQUIVALENCE_DIR=$(abspath $(LP_CHECKS_DIR))/equivalence-placed \
	  EQUIVALENCE_LAYOUT=$(LP_PLACED_DEF) EQUIVALENCE_RTL="$(LP_RTL_FILES)"

# the chains of the part's own stitch report
LP_SCAN_DIR = $(LP_CHECKS_DIR)/scan-shift

lowpower-scan-shift:
	$(call lp_inputs,$(LP_FINAL_NETLIST) $(LP_STITCH_LOG))
	rm -rf $(LP_SCAN_DIR) && mkdir -p $(LP_SCAN_DIR)
	cp $(LP_FINAL_NETLIST) $(LP_SCAN_DIR)/place.v
	cp $(LP_STITCH_LOG) $(LP_SCAN_DIR)/scan_stitch.log
	$(call scan_shift_run,$(LP_SCAN_DIR))
	@cat $(LP_SCAN_DIR)/chains.rpt 2>/dev/null || tail -5 $(LP_SCAN_DIR)/check_chains.log
	@sed -n '/^chain  length/,/^scan shift/p' $(LP_SCAN_DIR)/simulation.log
	@status=0; \
	if [ "$$(cat $(LP_SCAN_DIR)/check_chains.status)" != 0 ] \
	  || ! grep -q '^check_chains: 8 chains traced' $(LP_SCAN_DIR)/check_chains.log; then \
	  echo "$@: chain trace failed, see $(LP_SCAN_DIR)/check_chains.log"; status=1; fi; \
	if [ "$$(cat $(LP_SCAN_DIR)/simulation.status)" != 0 ] \
	  || ! grep -q '^scan shift: 8 chains pass$$' $(LP_SCAN_DIR)/simulation.log; then \
	  echo "$@: simulation failed with exit $$(cat $(LP_SCAN_DIR)/simulation.status), see $(LP_SCAN_DIR)/simulation.log"; status=1; fi; \
	exit $$status

lowpower-reset-x:
	$(call lp_inputs,$(LP_FINAL_NETLIST))
	$(MAKE) --no-print-directory reset-x RESET_X_FILES=$(LP_FINAL_NETLIST) RESET_X_DIR=$(LP_CHECKS_DIR)/reset-x \
	  RESET_X_ARGS=+scan_out_unchecked

# the scan-mode reset case with the part's copy of the case, and the same case on release 1.0's netlist,
# which must fail on the link senders
lowpower-scan-reset:
	$(call lp_inputs,$(LP_FINAL_NETLIST))
	$(MAKE) --no-print-directory eco-scan-reset $(LP_KEEP_ECO) ECO_TEST_SOURCE=$(LP_SOURCE) \
	  ECO_SCAN_NETLIST=$(LP_FINAL_NETLIST) ECO_SCAN_DIR=$(LP_CHECKS_DIR)/scan-reset

lowpower-test-scan-reset:
	$(MAKE) --no-print-directory test-eco-scan-reset $(LP_KEEP_ECO) ECO_TEST_SOURCE=$(LP_SOURCE) \
	  ECO_SCAN_DIR=$(LP_CHECKS_DIR)/scan-reset

# timing of the routed layout on sign-off's parasitics, with the part's constraints and list of
# unchecked reset pins
LP_TIMING_DESIGN = TIMING_DEF=$(LP_LAYOUT) TIMING_SDC_DIR=$(LP_SOURCE)/constraints \
  TIMING_RESET_LIST=$(LP_SOURCE)/constraints/unchecked_reset_pins.txt
LP_TIMING_INPUTS = $(LP_TIMING_DESIGN) TIMING_SPEF_DIR=$(LP_SPEF_DIR)

lowpower-timing-report:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_SDC) $(LP_SHIFT_SDC) $(LP_SPEF_FILES))
	@$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(LP_CHECKS_DIR)/timing-report $(LP_TIMING_INPUTS)

lowpower-pulse-width:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_SDC) $(LP_SHIFT_SDC) $(LP_SPEF_FILES))
	@$(MAKE) --no-print-directory timing-report TIMING_REPORT_DIR=$(LP_CHECKS_DIR)/pulse-width TIMING_SECTIONS=pulse \
	  TIMING_FIGURES="pulse_high pulse_low" $(LP_TIMING_INPUTS)

lowpower-reset-pins:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_SDC) $(LP_SHIFT_SDC) $(LP_SPEF_FILES))
	@$(MAKE) --no-print-directory reset-pins RESET_PINS_DIR=$(LP_CHECKS_DIR)/reset-pins $(LP_TIMING_INPUTS)

# release 1.0's layout with the part's constraints and list
lowpower-test-reset-pins:
	@$(MAKE) --no-print-directory test-reset-pins TIMING_CASES=$(LP_CHECKS_DIR)/reset-pins-cases \
	  TIMING_SDC_DIR=$(LP_SOURCE)/constraints TIMING_RESET_LIST=$(LP_SOURCE)/constraints/unchecked_reset_pins.txt

# a clk_core period cut to 6 ns, a folder without parasitics, and the level visit gates' enables left
# untimed by a false path
lowpower-test-timing-report: TIMING_CASES = $(LP_CHECKS_DIR)/timing-cases
lowpower-test-timing-report:
	@rm -rf $(TIMING_CASES)/cut_period* $(TIMING_CASES)/no_spef* $(TIMING_CASES)/gate_untimed* && mkdir -p $(TIMING_CASES)
	{ cat $(LP_SDC); echo 'set_false_path -to [get_pins u_engine.u_scheduler.g_level*.g_visit*.u_gate_visit.u_cell/GATE]'; } \
	  > $(TIMING_CASES)/gate_untimed.sdc
	$(call timing_case,gate_untimed,TIMING_RUNS=func_slow TIMING_SECTIONS=gating TIMING_FIGURES="gating_setup gating_hold" $(LP_TIMING_INPUTS) TIMING_SDC=$(TIMING_CASES)/gate_untimed.sdc,FAIL: gating_setup unit_gates_clk_core: no figure)
	sed 's/-name clk_core -period 8.695/-name clk_core -period 6.0/' $(LP_SDC) > $(TIMING_CASES)/cut_period.sdc
	! cmp -s $(LP_SDC) $(TIMING_CASES)/cut_period.sdc
	$(call timing_case,cut_period,TIMING_RUNS=func_slow $(LP_TIMING_INPUTS) TIMING_SDC=$(TIMING_CASES)/cut_period.sdc,FAIL: setup clk_core)
	$(call timing_case,no_spef,TIMING_RUNS=func_slow $(LP_TIMING_DESIGN) TIMING_SPEF_DIR=$(TIMING_CASES)/no_spef,FAIL: timing_report: SPEF $(TIMING_CASES)/no_spef/slow_1p08V_125C.spef is missing)

# a bound of 55%, and a clk_core whose high phase is cut to 3 ns
lowpower-test-pulse-width: TIMING_CASES = $(LP_CHECKS_DIR)/timing-cases
lowpower-test-pulse-width:
	@rm -rf $(TIMING_CASES)/pulse_* && mkdir -p $(TIMING_CASES)
	sed 's/-name clk_core -period 8.695/& -waveform {0 3.0}/' $(LP_SDC) > $(TIMING_CASES)/pulse_duty.sdc
	! cmp -s $(LP_SDC) $(TIMING_CASES)/pulse_duty.sdc
	$(call timing_case,pulse_bound,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_low PULSE_MIN_PCT=55 $(LP_TIMING_INPUTS),FAIL: pulse_low clk_core)
	$(call timing_case,pulse_duty,TIMING_RUNS=func_typ TIMING_SECTIONS=pulse TIMING_FIGURES=pulse_high TIMING_SDC=$(TIMING_CASES)/pulse_duty.sdc $(LP_TIMING_INPUTS),FAIL: pulse_high clk_core)

# the fill's effect on timing, bounded on the part's layout and fill as on release 1.1
# The bound reads both modes' constraints from constraints/ in its working folder, so it runs in a folder
# of links whose constraints/ is the part's copy, and every file it is given has an absolute path.
LP_FILL_SHAPES ?= $(LP_RESULTS)/fill_shapes.txt
LP_FILL_BOUND_DIR ?= build/fill-bound-lowpower
LP_FILL_BOUND_FOLDER = $(LP_FILL_BOUND_DIR)/work

.PHONY: lowpower-fill-timing-bound
lowpower-fill-timing-bound:
	$(call lp_inputs,$(LP_LAYOUT) $(LP_FILL_SHAPES) $(LP_SDC) $(LP_SHIFT_SDC))
	@rm -rf $(LP_FILL_BOUND_DIR) && mkdir -p $(LP_FILL_BOUND_FOLDER)
	@ln -s $(abspath flow scripts tools $(LP_SOURCE)/constraints) $(LP_FILL_BOUND_FOLDER)/
	$(MAKE) --no-print-directory fill-timing-bound -o $(FILLED_GDS) FILL_BOUND_DIR=$(abspath $(LP_FILL_BOUND_DIR))/bound \
	  FILL_BOUND_LAYOUT=$(abspath $(LP_LAYOUT)) FILL_BOUND_SHAPES_FILE=$(abspath $(LP_FILL_SHAPES)) \
	  FILL_BOUND_OPENROAD="env -C $(LP_FILL_BOUND_FOLDER) $(FILL_BOUND_OPENROAD)"

# size by unit of the part's synthesis and layout, the netlist beside the layout's DEF; the bad copies
# are made from the part's synthesized netlist, which -o keeps make from synthesizing again
lowpower-size-by-unit:
	$(call lp_inputs,$(LP_SYNTH_NETLIST) $(basename $(LP_LAYOUT)).v $(LP_LAYOUT))
	$(MAKE) --no-print-directory size-by-unit SIZE_SYNTH=$(LP_SYNTH_NETLIST) SIZE_LAYOUT=$(basename $(LP_LAYOUT)) \
	  SIZE_DIR=$(LP_CHECKS_DIR)/size

lowpower-test-size-by-unit:
	$(call lp_inputs,$(LP_SYNTH_NETLIST))
	$(MAKE) --no-print-directory test-size-by-unit -o $(LP_SYNTH_NETLIST) NETLIST=$(LP_SYNTH_NETLIST) SIZE_DIR=$(LP_CHECKS_DIR)/size

# the long runs of the top-level testbench on the part's rtl
lowpower-bench-long:
	$(call lp_inputs,$(LP_RTL_FILES))
	@$(MAKE) --no-print-directory bench-long BENCH_LONG_RTL="$(LP_RTL_FILES)" BENCH_LONG_DIR=$(LP_CHECKS_DIR)/bench-long
