# releases 1.5 and 1.6: the part with spare cells and the 140 MHz grade on their own sources with the patch
# in mend/, laid out again by their own flows, in their own folders and sign-off configurations

# release 1.5: release 1.4's flow on release 1.3's sources with mend/lowpower.patch, in release 1.3's
# outline and pins
PART15_SOURCE_DIR := build/part15-source
PART15_DIR := build/part15
PART15_VARS = LP_DIR=$(PART15_SOURCE_DIR) LP_PATCHES="$(LP_PATCHES) mend/lowpower.patch" SP_DIR=$(PART15_DIR) \
  SP_CONFIG=signoff/badile_mtc_15.toml SP_OUT=build/signoff-part15 SP_PARASITICS=build/part15-parasitics \
  SP_CHECKS_DIR=build/part15-checks SP_VIEWS_COMMITTED=views/part15 SP_IMAGE=runs/part15-layout.png \
  BENCH_LONG_MISSES=

# release 1.6: release 1.2's flow on its sources with mend/grade140.patch, in release 1.1's outline and pins
GRADE16_DIR := build/grade16
GRADE16_VARS = GRADE_DIR=$(GRADE16_DIR) GRADE_PATCHES="$(GRADE_PATCHES) mend/grade140.patch" \
  GRADE_CONFIG=signoff/badile_mtc_16.toml GRADE_OUT=build/signoff-grade16 GRADE_PARASITICS=build/grade16-parasitics \
  GRADE_VIEWS_COMMITTED=views/grade16 GRADE_IMAGE=runs/grade16-layout.png \
  GRADE_FUNCTION_CHECKS=lock,design,bench,coverage,mutants BENCH_LONG_MISSES= \
  OWN_CHECK_MISSES_DIR=tests/own_misses/grade16

.PHONY: part15-signoff part15-release grade16-release

# every other target of release 1.4 or 1.2, on the release's sources and results (part15-final,
# part15-own-checks, grade16-signoff and so on)
part15-%:
	$(MAKE) --no-print-directory spare-$* $(PART15_VARS)

grade16-%:
	$(MAKE) --no-print-directory grade140-$* $(GRADE16_VARS)

# Release 1.3's layout is the frozen start. It is built on release 1.3's sources before the part's own
# variables take over.
part15-signoff: $(FLOW_DIR)/final.odb $(LP_DIR)/design.json
	test -f $(SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  || signoff run signoff/badile_mtc.toml --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)
	$(LP_FLOW) final
	$(MAKE) --no-print-directory spare-signoff-layout $(PART15_VARS)

part15-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory part15-signoff \
	  && signoff run signoff/badile_mtc_15.toml --release --out build/signoff-part15-release -j $(SIGNOFF_THREADS); \
	status=$$?; echo "part15-release: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

grade16-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory grade16-signoff \
	  && signoff run signoff/badile_mtc_16.toml --release --out build/signoff-grade16-release -j $(SIGNOFF_THREADS); \
	status=$$?; echo "grade16-release: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# sign-off's function checks of release 1.5's configuration
.PHONY: part15-function
part15-function: $(PART15_SOURCE_DIR)/design.json
	signoff run signoff/badile_mtc_15.toml --only lock,design,bench,coverage,mutants --out build/signoff-part15-function -j 4

# the releases' copies of the sources, made by the rules of releases 1.3 and 1.2 with their own variables
ifneq ($(LP_DIR),$(PART15_SOURCE_DIR))
$(PART15_SOURCE_DIR)/design.json: $(ECO_DIR)/design.json $(LP_PATCHES) mend/lowpower.patch lowpower/design_json.py
	$(MAKE) --no-print-directory $@ $(PART15_VARS)
endif

ifneq ($(GRADE_DIR),$(GRADE16_DIR))
$(GRADE16_DIR)/design.json: $(ECO_DIR)/design.json $(GRADE_PATCHES) mend/grade140.patch grade140/design_json.py
	$(MAKE) --no-print-directory $@ $(GRADE16_VARS)
endif

# the listed misses of the long runs on release 1.5's mended sources, where those runs pass, must fail the
# check; the three runs alone
.PHONY: test-bench-long-misses
test-bench-long-misses: $(PART15_SOURCE_DIR)/design.json
	! $(MAKE) --no-print-directory bench-long BENCH_LONG_DIR=$(BENCH_LONG_DIR)-misses BENCH_LONG_RUNS="restart reset_tdc reset_core" \
	  BENCH_LONG_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART15_SOURCE_DIR)/design.json"))["files"]))')" \
	  > $(BENCH_LONG_DIR)-misses.log 2>&1
	test "$$(grep -c "a listed miss that passed" $(BENCH_LONG_DIR)-misses.log)" = 3
	@echo "test-bench-long-misses: the check failed on the mended sources in all three runs, as expected"

# the listed misses on release 1.6's mended sources, where those runs pass, must fail the check
.PHONY: test-bench-period-misses
test-bench-period-misses: $(GRADE16_DIR)/design.json
	! $(MAKE) --no-print-directory bench-period BENCH_PERIOD_DIR=$(BENCH_PERIOD_DIR)-misses \
	  BENCH_PERIOD_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE16_DIR)/design.json"))["files"]))')" \
	  > $(BENCH_PERIOD_DIR)-misses.log 2>&1
	grep "a listed miss that passed" $(BENCH_PERIOD_DIR)-misses.log
	@echo "test-bench-period-misses: the check failed on the mended sources, as expected"
