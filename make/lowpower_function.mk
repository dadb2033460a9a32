# function checks of the low-power part on its gated sources: the locked testbench and the four-state reset
# check. Sign-off's coverage and mutant checks need every run of the testbench to pass, and three fail on
# these sources, which carry the FLUSH and RESTART faults; they run on release 1.5's (part15-function).

LP_FUNCTION_DIR := build/signoff-lowpower-function
LP_RESET_X_DIR := build/lp-reset-x

.PHONY: lowpower-function lowpower-reset-x-rtl lowpower-reset-x-rtl-fault

lowpower-function: $(LP_DIR)/design.json
	signoff run signoff/badile_mtc_lp.toml --only lock,design,bench --out $(LP_FUNCTION_DIR) -j 4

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

# Unit benches on the gated sources. The part's tests patch connects the new scan_en inputs and adds the
# clock gate and reset select wrappers to the file lists, and changes no check of a bench.
LP_UNIT_DIR := build/lp-unit

.PHONY: lowpower-unit-tests lowpower-unit-tests-fault

lowpower-unit-tests: $(LP_DIR)/design.json
	$(call unit_copy_benches,$(LP_SOURCE),$(LP_UNIT_DIR),$(UNIT_BENCHES),$(UNIT_RUN),)
	$(call unit_copy_verdict,$(LP_UNIT_DIR),$(UNIT_BENCHES))

# Two copies of the gated sources must fail their benches: one whose count stage loads every queue entry
# at each push, and one whose scheduler loads both channels' newest bins at a visit of either.
LP_UNIT_FAULT_DIR := $(LP_UNIT_DIR)/fault
LP_UNIT_QUEUE_SED := 's/(push \&\& write_pointer == POINTER_BITS.(entry)),/(push),/'
LP_UNIT_VISIT_SED := 's/\.enable     (visit_slot\[level\]\[channel\]),/.enable     (|visit_slot[level]),/'

# $(1): case, $(2): rtl file, $(3): sed expression, $(4): bench as name:top, $(5): what the log must show
define lp_unit_fault
	rm -rf $(LP_UNIT_FAULT_DIR)/$(1) && mkdir -p $(LP_UNIT_FAULT_DIR)/$(1)/copy
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tests $(LP_UNIT_FAULT_DIR)/$(1)/copy/
	sed -i $(3) $(LP_UNIT_FAULT_DIR)/$(1)/copy/rtl/$(2)
	test "$$(diff $(LP_SOURCE)/rtl/$(2) $(LP_UNIT_FAULT_DIR)/$(1)/copy/rtl/$(2) | grep -c '^>')" = 1
	$(call unit_copy_benches,$(LP_UNIT_FAULT_DIR)/$(1)/copy,$(LP_UNIT_FAULT_DIR)/$(1)/run,$(4),$(UNIT_RUN),)
	@grep -qx $(firstword $(subst :, ,$(4))) $(LP_UNIT_FAULT_DIR)/$(1)/run/failed 2>/dev/null \
	  || { echo "$@: the $(firstword $(subst :, ,$(4))) bench passed the $(1) copy"; exit 1; }
	@grep -m 1 -E "$(5)" $(LP_UNIT_FAULT_DIR)/$(1)/run/$(firstword $(subst :, ,$(4))).log \
	  || { echo "$@: the $(1) copy did not fail on $(5)"; exit 1; }
endef

lowpower-unit-tests-fault: $(LP_DIR)/design.json
	$(call lp_unit_fault,queue,mtc_count_stage.sv,$(LP_UNIT_QUEUE_SED),$(filter count:%,$(UNIT_BENCHES)),^ERROR: address)
	$(call lp_unit_fault,visit,mtc_scheduler.sv,$(LP_UNIT_VISIT_SED),$(filter engine:%,$(UNIT_BENCHES)),counts differ in half)
	@echo "$@: both copies failed their benches, as expected"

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

# Sign-off's mutant 31 of the gated sources is release 1.1's mutant 32 on the gated slave, whose FLUSH leaves
# link_op as it was. The miter and sed scripts of eco-formal-mutant32 run on the gated slave, which brings its
# clock gates and a model of their cell, with scan_en tied low. The mutant must be proved equal at the slave's
# ports, and the copy whose FLUSH sets OP_SWAP must fail. That copy differs at the ports only through field_op,
# a register behind u_gate_field, so its failure also shows that the gates open.
LP_MUTANT_DIR ?= build/lp-mutant31-gated
LP_MUTANT_RTL = $(ECO_MUTANT_RTL) mtc_clock_gate.sv
LP_MUTANT_SOURCES := tests/formal/slave_flush_mutant

.PHONY: lowpower-formal-mutant31 test-lowpower-formal-mutant31

# $(1): sed script of the copy, $(2): folder, $(3): the status that passes
define lp_gated_slave_mutant
	rm -rf $(2) && mkdir -p $(2)
	cp $(addprefix $(LP_SOURCE)/rtl/,$(LP_MUTANT_RTL)) $(LP_MUTANT_SOURCES)/sg13g2_slgcp_1.sv \
	  $(LP_MUTANT_SOURCES)/slave_flush_mutant_gated.sby $(2)/
	sed -f $(LP_MUTANT_SOURCES)/gated_miter.sed $(LP_MUTANT_SOURCES)/miter.sv > $(2)/miter.sv
	test "$$(grep -c "scan_en(1'b0)" $(2)/miter.sv)" -eq 2
	sed -f $(LP_MUTANT_SOURCES)/$(1).sed $(2)/mtc_ahb_slave.sv > $(2)/slave_mutant.sv
	test "$$(diff $(2)/mtc_ahb_slave.sv $(2)/slave_mutant.sv | grep -c '^[<>]')" -ge 3
	cd $(2) && start=$$(date +%s); timeout $(LP_SURVIVOR_TIMEOUT) sby -f slave_flush_mutant_gated.sby > sby.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 slave_flush_mutant_gated/status 2>/dev/null); \
	  echo "slave_flush_mutant_gated $(1): $${result:-no status} after $$(( $$(date +%s) - start )) s"; \
	  test "$$result" = $(3)
endef

lowpower-formal-mutant31: $(LP_DIR)/design.json
	$(call lp_gated_slave_mutant,mutant,$(LP_MUTANT_DIR)/mutant,PASS)

test-lowpower-formal-mutant31: $(LP_DIR)/design.json
	$(call lp_gated_slave_mutant,control,$(LP_MUTANT_DIR)/control,FAIL)
	@echo "$@: the gated copy whose FLUSH sends OP_SWAP failed, as expected"
