# function checks of the low-power part on its gated sources: the locked testbench with coverage and
# mutants, and the four-state reset check

LP_FUNCTION_DIR := build/signoff-lowpower-function
LP_RESET_X_DIR := build/lp-reset-x

.PHONY: lowpower-function lowpower-reset-x-rtl lowpower-reset-x-rtl-fault

lowpower-function: $(LP_DIR)/design.json
	signoff run signoff/badile_mtc_lp.toml --only lock,design,bench,coverage,mutants --out $(LP_FUNCTION_DIR) -j 4

# lowpower-reset-x runs the same check on the part's final netlist
lowpower-reset-x-rtl: $(LP_DIR)/design.json
	$(MAKE) --no-print-directory reset-x RESET_X_FILES="$(LP_RTL_FILES)" RESET_X_DIR=$(LP_RESET_X_DIR)

# the gated sources with the active-half flop left unreset must fail it
lowpower-reset-x-rtl-fault: $(LP_DIR)/design.json
	rm -rf $(LP_RESET_X_DIR)/fault && mkdir -p $(LP_RESET_X_DIR)/fault
	cp $(LP_RTL_FILES) $(LP_RESET_X_DIR)/fault/
	sed -i -f tests/reset_x/unreset_half.sed $(LP_RESET_X_DIR)/fault/mtc_engine.sv
	! cmp -s $(LP_SOURCE)/rtl/mtc_engine.sv $(LP_RESET_X_DIR)/fault/mtc_engine.sv
	printf '%s\n' $(addprefix $(LP_RESET_X_DIR)/fault/,$(notdir $(LP_RTL_FILES))) $(SRAM_MODELS) $(CELL_MODELS) \
	  tests/reset_x/mtc_reset_x_tb.sv > $(LP_RESET_X_DIR)/fault/files.f
	! $(RESET_X_RUN) -f $(LP_RESET_X_DIR)/fault/files.f > $(LP_RESET_X_DIR)/fault/run.log 2>&1
	grep -q "^RESET-X FAIL" $(LP_RESET_X_DIR)/fault/run.log
	@echo "$@: the check failed on the unreset flop of the gated sources, as expected"

# Survivors of sign-off's mutant draw on the gated sources that are not release 1.1's, each proved equal at
# the ports of its module on release 1.1's source, with the mutation carried over by a sed script; a control
# copy with a real fault at the same place must fail. merge_hold: the merge's output flag held at 1 where the
# output register is not free, where it is 1 already. count_high_enable: the count-high gate open at a link
# completion in any state, where completions come only in LINK.
LP_SURVIVOR_DIR := build/lp-survivors
LP_SURVIVOR_SOURCES := tests/formal/clock_gate_enables/survivors
LP_SURVIVOR_TIMEOUT ?= 1800

.PHONY: lowpower-formal-survivors test-lowpower-formal-survivors

# $(1): folder, $(2): sed script of the mutant or its control, $(3): the status that passes
define lp_merge_survivor
	rm -rf $(1) && mkdir -p $(1)
	cp $(ECO_SOURCE)/rtl/mtc_merge.sv $(LP_SURVIVOR_SOURCES)/merge_miter.sv $(LP_SURVIVOR_SOURCES)/merge_hold.sby $(1)/
	sed -f $(LP_SURVIVOR_SOURCES)/$(2).sed $(1)/mtc_merge.sv > $(1)/mtc_merge_mutant.sv
	test "$$(diff $(1)/mtc_merge.sv $(1)/mtc_merge_mutant.sv | grep -c '^[<>]')" -ge 3
	cd $(1) && timeout $(LP_SURVIVOR_TIMEOUT) sby -f merge_hold.sby > sby.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 merge_hold/status 2>/dev/null); \
	  grep "summary: Elapsed clock" sby.log | sed 's/.*summary: //'; echo "$(2): $${result:-no status}"; \
	  test "$$result" = $(3)
endef

define lp_slave_survivor
	rm -rf $(1) && mkdir -p $(1)
	cp $(addprefix $(ECO_SOURCE)/rtl/,$(ECO_MUTANT_RTL)) tests/formal/slave_flush_mutant/miter.sv \
	  tests/formal/slave_flush_mutant/slave_flush_mutant.sby $(1)/
	sed -f $(LP_SURVIVOR_SOURCES)/$(2).sed $(1)/mtc_ahb_slave.sv > $(1)/slave_mutant.sv
	test "$$(diff $(1)/mtc_ahb_slave.sv $(1)/slave_mutant.sv | grep -c '^[<>]')" -ge 4
	cd $(1) && timeout $(LP_SURVIVOR_TIMEOUT) sby -f slave_flush_mutant.sby > sby.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 slave_flush_mutant/status 2>/dev/null); \
	  grep "summary: Elapsed clock" sby.log | sed 's/.*summary: //'; echo "$(2): $${result:-no status}"; \
	  test "$$result" = $(3)
endef

lowpower-formal-survivors: $(ECO_DIR)/design.json
	$(call lp_merge_survivor,$(LP_SURVIVOR_DIR)/merge_hold,merge_hold,PASS)
	$(call lp_slave_survivor,$(LP_SURVIVOR_DIR)/count_high_enable,count_high_enable,PASS)

test-lowpower-formal-survivors: $(ECO_DIR)/design.json
	$(call lp_merge_survivor,$(LP_SURVIVOR_DIR)/merge_hold_control,merge_hold_control,FAIL)
	$(call lp_slave_survivor,$(LP_SURVIVOR_DIR)/count_high_enable_control,count_high_enable_control,FAIL)
	@echo "$@: both controls failed, as expected"
