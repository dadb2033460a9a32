include tools/tools.mk

TOP := badile_mtc
LANES ?= 8
THREADS := 8
FLOW_DIR := build/flow
ECO_DIR := build/eco
PYTHON ?= python3

# sources in the order of design.json, else rtl/ with the package first
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/mtc_pkg.sv $(filter-out rtl/mtc_pkg.sv,$(wildcard rtl/*.sv))
endif
RTL_FILES += $(EXTRA_RTL)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
FUNC_SDC := constraints/badile_mtc_func.sdc
SHIFT_SDC := constraints/badile_mtc_shift.sdc

# warnings that must stop the flow: a constraint that matches nothing
LOG_FAULTS := WARNING STA-[0-9]+\].*not found

NETLIST := $(FLOW_DIR)/synth/$(TOP).v
STAGES := floorplan scan_swap power_grid global_place scan_stitch place
LOGS := $(FLOW_DIR)/logs

export THREADS FLOW_DIR PNR_HOOKS FUNC_SDC

.PHONY: all synth $(STAGES) cts global_route antenna detailed_route route_eco fill final gds signoff clock-report \
  test-clock-report layout-image ci-flow equivalence early check-floorplan test-check-floorplan images clean-flow
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(NETLIST)

# a change of LANES alone must synthesize again
LANES_STAMP := $(FLOW_DIR)/synth/lanes_$(LANES)
$(LANES_STAMP):
	@mkdir -p $(dir $@) && rm -f $(FLOW_DIR)/synth/lanes_* && touch $@

# the sources synthesized: those of design.json, or a grade's copy
SYNTH_RTL ?= $(RTL_FILES)
$(NETLIST): $(SYNTH_RTL) $(FUNC_SDC) tools/synthesis.tcl $(LANES_STAMP)
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_RTL)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(FLOW_DIR)/synth \
	$(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E "^area|^wns|^tns" $(LOGS)/synth.log

# layout stages, each from the database of the one before
define stage
$(1): $(FLOW_DIR)/$(1).odb
$(FLOW_DIR)/$(1).odb: $(2) flow/$(1).tcl flow/settings.tcl $(FUNC_SDC) $(PNR_HOOKS)
	@mkdir -p $(LOGS) $(FLOW_DIR)/reports
	NETLIST=$(NETLIST) $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@! grep -E "$(LOG_FAULTS)" $(LOGS)/$(1).log || (echo "$(1): the log above names a fault"; exit 1)
endef

$(eval $(call stage,floorplan,$(NETLIST) $(FLOORPLAN_OUTLINE) $(FLOORPLAN_PIN_ORDER)))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call stage,power_grid,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call stage,global_place,$(FLOW_DIR)/power_grid.odb flow/gate_groups.tcl))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call stage,place,$(FLOW_DIR)/scan_stitch.odb flow/reset_trees.tcl flow/trees.tcl flow/clock_gates.tcl \
  flow/spare_cells.tcl))

$(eval $(call stage,cts,$(FLOW_DIR)/place.odb flow/corners.tcl flow/count_offset.tcl flow/scan_enable_tree.tcl flow/trees.tcl \
  flow/reset_balance.tcl))
$(eval $(call stage,global_route,$(FLOW_DIR)/cts.odb flow/corners.tcl))
$(eval $(call stage,antenna,$(FLOW_DIR)/global_route.odb flow/corners.tcl))
$(eval $(call stage,detailed_route,$(FLOW_DIR)/antenna.odb flow/corners.tcl))
$(eval $(call stage,route_eco,$(FLOW_DIR)/detailed_route.odb flow/corners.tcl flow/count_offset_eco.tcl))
$(eval $(call stage,fill,$(FLOW_DIR)/route_eco.odb flow/corners.tcl))
$(eval $(call stage,final,$(FLOW_DIR)/fill.odb flow/corners.tcl))

# the routed layout with the kit's cell layouts, merged in KLayout
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py $(FLOW_DIR)/final.def $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

# skew and insertion delay of each tree over every sink, at the three corners, on sign-off's parasitics
CLOCK_SPEF_DIR ?= $(TIMING_SPEF_DIR)
CLOCK_LAYOUT ?= $(FLOW_DIR)/final.def
clock-report: $(FLOW_DIR)/final.odb
	@status=0; for corner in slow typ fast; do \
	  CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) openroad -exit -no_init \
	    scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|clock_report)|Error" $(LOGS)/clock_report_$$corner.log; \
	done; exit $$status

# a count macro clocked from the port, and a folder without parasitics
test-clock-report: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/cases
	CHECK_SOURCE=$(CLOCK_LAYOUT) CHECK_DEF=$(FLOW_DIR)/cases/clock_early_macro.def \
	  openroad -exit -no_init scripts/clock_report_case.tcl > $(FLOW_DIR)/cases/clock_early_macro.make.log 2>&1
	@CLOCK_DEF=$(FLOW_DIR)/cases/clock_early_macro.def CLOCK_CORNER=slow CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) openroad -exit -no_init \
	  scripts/clock_report.tcl > $(FLOW_DIR)/cases/clock_early_macro.log 2>&1 && { echo "clock_report passed a bad layout"; exit 1; }; \
	  grep -E "^FAIL: clk_core slow: skew" $(FLOW_DIR)/cases/clock_early_macro.log || { echo "the expected failure is missing"; exit 1; }; \
	  grep -E "^FAIL: clk_core slow: every net of the tree has parasitics" $(FLOW_DIR)/cases/clock_early_macro.log \
	    || { echo "the expected failure is missing"; exit 1; }; \
	  echo "clock_early_macro: failed as expected"
	@CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_CORNER=slow CLOCK_SPEF_DIR=$(FLOW_DIR)/cases/no_spef openroad -exit -no_init \
	  scripts/clock_report.tcl > $(FLOW_DIR)/cases/clock_no_spef.log 2>&1 && { echo "clock_report passed without parasitics"; exit 1; }; \
	  grep -E "^FAIL: clock_report: SPEF .* is missing" $(FLOW_DIR)/cases/clock_no_spef.log || { echo "the expected failure is missing"; exit 1; }; \
	  echo "clock_no_spef: failed as expected"

# Release 1.0 is rebuilt to its filled GDS and the release-1.1 ECO is applied to its routed database. The
# hand-off views and the project's own checks follow the ECO, whose sign-off runs beside those checks and
# records its figures; release 1.0 is then signed off again, the views are checked against the ECO's
# sign-off, then the 140 MHz grade (release 1.2) is built and signed off the same way, then the
# low-power part (release 1.3), and last the part with spare cells (release 1.4).
SIGNOFF_THREADS := 8
SIGNOFF_PARASITICS := build/signoff-parasitics
OWN_CHECKS_DIR := build/own-checks
OWN_CHECKS := clock-report test-clock-report check-floorplan test-check-floorplan equivalence-final \
  stop-restart-final scan-shift-final timing-report test-timing-report pulse-width test-pulse-width \
  size-by-unit test-size-by-unit bench-long

.PHONY: own-checks equivalence-final stop-restart-final scan-shift-final release

signoff: $(FLOW_DIR)/filled.gds $(ECO_DIR)/filled.gds $(ECO_DIR)/synth/$(TOP).v
	signoff run signoff/badile_mtc.toml --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)
	signoff run signoff/badile_mtc_eco1.toml --only parasitics --out $(ECO_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory eco1-views
	@status=0; rm -rf $(ECO_OWN_CHECKS_DIR); mkdir -p $(ECO_OWN_CHECKS_DIR); \
	$(MAKE) --no-print-directory eco1-own-checks > $(ECO_OWN_CHECKS_DIR)/all.log 2>&1 & \
	signoff run signoff/badile_mtc_eco1.toml --out $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) --record || status=1; \
	wait $$!; cat $(ECO_OWN_CHECKS_DIR)/all.log; \
	grep -q "^own checks: 0 failed" $(ECO_OWN_CHECKS_DIR)/all.log || status=1; \
	signoff run signoff/badile_mtc.toml --out build/signoff-full -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory eco1-check-views || status=1; \
	$(MAKE) --no-print-directory grade140-signoff || status=1; \
	$(MAKE) --no-print-directory lowpower-signoff || status=1; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	$(MAKE) --no-print-directory part15-signoff || status=1; \
	$(MAKE) --no-print-directory grade16-signoff || status=1; \
	exit $$status

# Each own check logs to its own file; the last line counts the failures. A release may list misses: a
# file OWN_CHECK_MISSES_DIR/<check>.txt gives the reason and figures in comments and the lines that the check
# prints when it fails as listed (scripts/listed_miss.py). A listed miss counts as failed when the check
# passes or fails in any other way.
OWN_CHECK_MISSES_DIR ?=
own-checks:
	@failed=0; missed=0; for target in $(OWN_CHECKS); do \
	  start=$$(date +%s); log=$(OWN_CHECKS_DIR)/$$target.log; miss=$(OWN_CHECK_MISSES_DIR)/$$target.txt; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then result=passed; else result=failed; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ -n "$(OWN_CHECK_MISSES_DIR)" ] && [ -f $$miss ]; then \
	    if [ $$result = failed ] && $(PYTHON) scripts/listed_miss.py $$miss $$log > $$log.miss 2>&1; then \
	      echo "own check $$target: listed miss ($$miss, $$seconds s)"; grep -v '^#' $$miss | sed 's/^/  listed: /'; \
	      missed=$$((missed + 1)); \
	    else [ $$result = passed ] && how="passed" || how="failed otherwise"; \
	      echo "own check $$target: FAILED, a listed miss that $$how ($$seconds s)"; cat $$log.miss 2>/dev/null; \
	      tail -15 $$log; failed=$$((failed + 1)); fi; \
	  elif [ $$result = passed ]; then echo "own check $$target: passed ($$seconds s)"; \
	  else echo "own check $$target: FAILED ($$seconds s)"; tail -15 $$log; failed=$$((failed + 1)); fi; \
	done; echo "own checks: $$failed failed of $(words $(OWN_CHECKS)), $$missed listed misses"

# the listed misses' judge on bad logs, and a listed miss that passes, must fail
.PHONY: test-own-check-misses
OWN_MISS_TEST_DIR := build/own-check-misses
test-own-check-misses:
	@rm -rf $(OWN_MISS_TEST_DIR) && mkdir -p $(OWN_MISS_TEST_DIR)/misses $(OWN_MISS_TEST_DIR)/checks
	printf '%s\n' '# a case' '^FAIL: bound A 2\.309 ns$$' '^run slow: exit 1$$' > $(OWN_MISS_TEST_DIR)/miss.txt
	printf '%s\n' 'pass: bound B' 'FAIL: bound A 2.309 ns' 'run slow: exit 1' 'make[1]: *** [x] Error 1' > $(OWN_MISS_TEST_DIR)/as-listed.log
	$(PYTHON) scripts/listed_miss.py $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/as-listed.log
	printf '%s\n' 'FAIL: bound A 2.309 ns' 'FAIL: bound C 0.511 ns' 'run slow: exit 1' > $(OWN_MISS_TEST_DIR)/extra.log
	! $(PYTHON) scripts/listed_miss.py $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/extra.log
	printf '%s\n' 'FAIL: bound A 2.311 ns' 'run slow: exit 1' > $(OWN_MISS_TEST_DIR)/other-figure.log
	! $(PYTHON) scripts/listed_miss.py $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/other-figure.log
	printf '%s\n' 'run slow: exit 134' > $(OWN_MISS_TEST_DIR)/crash.log
	! $(PYTHON) scripts/listed_miss.py $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/crash.log
	! $(PYTHON) scripts/listed_miss.py $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/missing.log
	cp $(OWN_MISS_TEST_DIR)/miss.txt $(OWN_MISS_TEST_DIR)/misses/readme-table-check.txt
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=readme-table-check OWN_CHECKS_DIR=$(OWN_MISS_TEST_DIR)/checks \
	  OWN_CHECK_MISSES_DIR=$(OWN_MISS_TEST_DIR)/misses > $(OWN_MISS_TEST_DIR)/own-checks.log 2>&1
	grep -q "^own checks: 1 failed of 1, 0 listed misses$$" $(OWN_MISS_TEST_DIR)/own-checks.log
	@echo "test-own-check-misses: the judge failed on the extra line, the other figure, the crash and the missing log, and a listed miss that passed failed, as expected"

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final

stop-restart-final:
	$(MAKE) --no-print-directory stop-restart-netlist STOP_NETLIST=$(FLOW_DIR)/final.v

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_DIR=build/scan-final

# the release bars of release 1.1 after a passing sign-off: nothing may be open
release: signoff
	signoff run signoff/badile_mtc_eco1.toml --release --out build/signoff-release -j $(SIGNOFF_THREADS)

# equivalence of a layout netlist with the rtl, scan held off and scan outputs removed on both sides
EQUIVALENCE_STAGE ?= place
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/$(EQUIVALENCE_STAGE).v
EQUIVALENCE_HINTS ?= $(FLOW_DIR)/synth/stages
EQUIVALENCE_LAYOUT ?= $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_DIR ?= $(realpath $(dir $(FLOW_DIR)))/$(notdir $(FLOW_DIR))/equivalence
EQUIVALENCE_THREADS := 4

# $(1): the folder of the check
define equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist
	grep -q '^ *scan_out,$$' $(EQUIVALENCE_NETLIST)
	sed -e '/^module $(TOP) (/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	  $(EQUIVALENCE_NETLIST) > $(1)/netlist/netlist.v
	cp -r $(EQUIVALENCE_HINTS) $(1)/hints
endef

.PHONY: equivalence-fault

equivalence: $(EQUIVALENCE_LAYOUT)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR))
	$(call prove_equivalence,$(EQUIVALENCE_DIR),netlist/netlist.v,0)

# the same check on a copy of the netlist whose gate behind ahb_hresp has another function must end not equivalent
equivalence-fault: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)-fault)
	tclsh tools/equivalence_fault.tcl $(EQUIVALENCE_DIR)-fault/netlist/netlist.v $(EQUIVALENCE_DIR)-fault/netlist/fault.v ahb_hresp
	$(call prove_equivalence,$(EQUIVALENCE_DIR)-fault,netlist/fault.v,1)

# sign-off's early checks on the placed layout, in a folder of their own
early: $(FLOW_DIR)/place.odb
	signoff run signoff/badile_mtc.toml --early $(FLOW_DIR)/place.def --out build/signoff-early

# floorplan and scan targets, and the check seen failing on bad layouts
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1; status=$$?; grep -E "^(FAIL|info|check_floorplan)|Error" $(LOGS)/check_floorplan.log; exit $$status
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/place.def openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LOGS)/check_placed.log 2>&1; status=$$?; grep -E "^(FAIL|check_floorplan)|Error" $(LOGS)/check_placed.log; exit $$status

FLOORPLAN_CASES := floorplan_moved_pin:pins.on.their.edges floorplan_cell_in_keepout:no.cell.in.the.keep-out \
  floorplan_flop_off_chain:every.scan.flop.is.in.a.chain

test-check-floorplan: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  CHECK_SOURCE=$(FLOW_DIR)/place.def CHECK_DEF=$(FLOW_DIR)/cases/$$case.def \
	    openroad -exit -no_init tests/cases/$$case.tcl > $(FLOW_DIR)/cases/$$case.make.log 2>&1 || { echo "$$case: bad layout not written"; exit 1; }; \
	  CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/cases/$$case.def openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/cases/$$case.log 2>&1 && { echo "$$case: check_floorplan passed a bad layout"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(FLOW_DIR)/cases/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

ci-flow: place equivalence early check-floorplan test-check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.gds $(FLOW_DIR)/synth $(FLOW_DIR)/equivalence

# pictures of the floorplan and the placement
images: $(FLOW_DIR)/place.odb
	for stage in floorplan place; do \
	  QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$$stage.def IMAGE=$(FLOW_DIR)/$$stage.png \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/image_$$stage.log 2>&1 || exit 1; \
	done

include tools/checks.mk

# fill, views and timing checks of the final layout
include $(wildcard make/*.mk)

# continuous integration: every target runs, and the last line counts them
# Five lanes side by side: the function checks of release 1.0 (up to 4 threads), the flows with their checks
# (8 threads), the checks of the release-1.1 sources (up to 4 threads), those of the 140 MHz grade (up to 4
# threads) and those of the low-power part (up to 4 threads). The frozen releases' coverage and mutants run in make signoff, within their whole sign-off.
TEST_LANE_FUNCTION := signoff-function unit unit-fault reset-x reset-x-fault stop-restart stop-restart-fault core-period \
  bench-period-fault test-bench-period-misses bench-long test-bench-long-misses test-own-check-misses lowpower-unit-tests lowpower-unit-tests-fault part15-function
TEST_LANE_FLOW := ci-flow equivalence-fault scan-shift test-scan-shift lowpower-ci-flow readme-table-check test-readme-table
TEST_LANE_TAKEN := spare-ci-flow grade140-ci-flow
TEST_LANE_REPAIRED := part15-ci-flow grade16-ci-flow
TEST_LANE_ECO := eco1-function eco-formal-sender test-eco-formal-sender eco-formal-mutant32 test-eco-formal-mutant32 \
  lowpower-stop-restart test-lowpower-stop-restart-gates lowpower-stop-restart-fault
TEST_LANE_GRADE := grade140-function grade140-unit-fifo grade140-unit-tests grade140-unit-fifo-fault grade140-bench-fault \
  grade16-function
TEST_LANE_LOWPOWER := lowpower-function lowpower-formal-enables test-lowpower-formal-enables lowpower-reset-x-rtl \
  lowpower-reset-x-rtl-fault lowpower-formal-mutant31 test-lowpower-formal-mutant31 lowpower-equivalence-packed \
  lowpower-equivalence-packed-fault
TEST_DIR := build/test

signoff-function:
	signoff run signoff/badile_mtc.toml --only lock,design,bench --out build/signoff-function -j 4

# each target logs to its own file; a failing one prints its tail, and the last line counts them
# The patched copies of the sources, which lanes share, are made first: two lanes making them at once
# raced on the same folder.
test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory $(ECO_DIR)/design.json $(GRADE_DIR)/design.json $(LP_DIR)/design.json \
	  $(PART15_SOURCE_DIR)/design.json $(GRADE16_DIR)/design.json > $(TEST_DIR)/sources.log 2>&1 \
	  || { echo "test: the patched sources were not made"; tail -15 $(TEST_DIR)/sources.log; exit 1; }
	@for lane in "$(TEST_LANE_FUNCTION)" "$(TEST_LANE_FLOW)" "$(TEST_LANE_ECO)" "$(TEST_LANE_GRADE)" "$(TEST_LANE_LOWPOWER)" \
	  "$(TEST_LANE_TAKEN)" "$(TEST_LANE_REPAIRED)"; do \
	  ( for target in $$lane; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$target > $(TEST_DIR)/$$target.log 2>&1; then \
	        echo passed > $(TEST_DIR)/$$target.status; echo "test $$target: passed ($$(( $$(date +%s) - start )) s)"; \
	      else echo failed > $(TEST_DIR)/$$target.status; echo "test $$target: FAILED ($$(( $$(date +%s) - start )) s)"; \
	        tail -15 $(TEST_DIR)/$$target.log; fi; \
	    done ) & \
	done; wait
	@passed=0; failed=0; \
	for target in $(TEST_LANE_FUNCTION) $(TEST_LANE_FLOW) $(TEST_LANE_ECO) $(TEST_LANE_GRADE) $(TEST_LANE_LOWPOWER) \
	  $(TEST_LANE_TAKEN) $(TEST_LANE_REPAIRED); do \
	  if [ "$$(cat $(TEST_DIR)/$$target.status 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test $$target: FAILED or not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include tools/scan.mk
include tools/crosstalk_flags.mk

# small picture of the routed layout for the run records
layout-image: runs/layout.png
runs/layout.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/final.def IMAGE=$(FLOW_DIR)/layout.png IMAGE_RESOLUTION=4 IMAGE_ROUTING=1 \
	  openroad -exit -no_init flow/picture.tcl > $(LOGS)/image_final.log 2>&1
	convert $(FLOW_DIR)/layout.png -colors 32 PNG8:$@
