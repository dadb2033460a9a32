# the clock report's bounds for the 140 MHz grade: count read credit, nominal spread and clk_core insertion
CLOCK_GRADE_BOUNDS := CLOCK_CREDIT_MIN=0.30 CLOCK_SPREAD_MAX=0.47 CLOCK_INSERTION_MAX_clk_core=2.3
CLOCK_GRADE_CASES := build/clock-grade

.PHONY: test-clock-report-grade

# the report at the slow corner on release 1.1's parasitics and constraints, with the grade's bounds
CLOCK_GRADE_RUN = CLOCK_CORNER=slow CLOCK_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
  FUNC_SDC=$(ECO_SOURCE)/constraints/badile_mtc_func.sdc $(CLOCK_GRADE_BOUNDS) \
  openroad -exit -no_init scripts/clock_report.tcl

# a run that must fail, and the failure that it must report
define clock_grade_case
	@CLOCK_DEF=$(2) $(CLOCK_GRADE_RUN) > $(CLOCK_GRADE_CASES)/$(1).log 2>&1 \
	  && { echo "$(1): clock_report passed a bad input"; exit 1; }; \
	  grep -E "$(3)" $(CLOCK_GRADE_CASES)/$(1).log || { echo "$(1): the expected failure is missing"; exit 1; }; \
	  echo "$(1): failed as expected"
endef

# a layout made from release 1.1's by a script under tests/cases
define clock_grade_layout
	CHECK_SOURCE=$(ECO_DIR)/final.def CHECK_DEF=$(CLOCK_GRADE_CASES)/$(1).def \
	  openroad -exit -no_init tests/cases/$(1).tcl > $(CLOCK_GRADE_CASES)/$(1).make.log 2>&1 \
	  || { echo "$(1): bad layout not written"; exit 1; }
endef

# Release 1.1 clocks its count macros for 8.695 ns, so each of its four count reads must miss the grade's
# credit, and nothing else may fail. Two layouts made from it lose one macro's read data and every capture
# flop's name, and the report must fail where the figures are missing.
test-clock-report-grade: $(ECO_DIR)/final.odb $(ECO_DIR)/design.json
	@mkdir -p $(CLOCK_GRADE_CASES)
	$(call clock_grade_case,release_1.1,$(ECO_DIR)/final.def,^FAIL: clk_core slow: count read credit .* at u_engine.u_count_0.u_sram)
	@test "$$(grep -c '^FAIL: clk_core slow: count read credit [0-9.]* ns at u_engine.u_count_[0-3].u_sram, at least 0.30 ns' \
	  $(CLOCK_GRADE_CASES)/release_1.1.log)" = 4 || { echo "release_1.1: not every count macro's credit failed"; exit 1; }
	@grep -E "^clock_report: 4 failures" $(CLOCK_GRADE_CASES)/release_1.1.log \
	  || { echo "release_1.1: a failure other than the credit"; exit 1; }
	$(call clock_grade_layout,clock_grade_unread_macro)
	$(call clock_grade_case,clock_grade_unread_macro,$(CLOCK_GRADE_CASES)/clock_grade_unread_macro.def,^FAIL: clk_core slow: no timed path from u_engine.u_count_1.u_sram/A_CLK)
	@grep -E "^FAIL: clk_core slow: each capture flop is read from one count macro \(64 from none" \
	  $(CLOCK_GRADE_CASES)/clock_grade_unread_macro.log || { echo "clock_grade_unread_macro: the expected failure is missing"; exit 1; }
	$(call clock_grade_layout,clock_grade_renamed_capture)
	$(call clock_grade_case,clock_grade_renamed_capture,$(CLOCK_GRADE_CASES)/clock_grade_renamed_capture.def,^FAIL: clk_core slow: 0 capture flops)
