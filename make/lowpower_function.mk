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
