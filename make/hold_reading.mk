# hold cells of a routed layout by class and clock branches, release 1.3 unless told otherwise

HOLD_SIGNOFF ?= build/signoff-lowpower
HOLD_DEF ?= build/lowpower/final.def
HOLD_NETLIST ?= $(HOLD_SIGNOFF)/layout/final.v
HOLD_SDC ?= build/lowpower/src/constraints/badile_mtc_func.sdc
HOLD_SPEF ?= $(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
HOLD_OUT ?= build/hold-reading/release-1.3
HOLD_VIEWS := --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),--liberty $(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib --lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
HOLD_CLASSES = $(PYTHON) scripts/hold_classes.py $(HOLD_VIEWS)
HOLD_ARRIVALS = openroad -no_splash -no_init -threads 1 -exit scripts/hold_arrivals.tcl

# release 1.1, read the same way
HOLD_BASE_SIGNOFF ?= $(LP_READING_SIGNOFF)

.PHONY: hold-reading hold-reading-base spare-hold-reading test-hold-reading

hold-reading:
	@mkdir -p $(HOLD_OUT) && rm -f $(HOLD_OUT)/arrivals.tsv $(HOLD_OUT)/classes.txt $(HOLD_OUT)/cells.tsv
	HOLD_DEF=$(HOLD_DEF) HOLD_SDC=$(HOLD_SDC) HOLD_SPEF=$(HOLD_SPEF) HOLD_ARRIVALS=$(HOLD_OUT)/arrivals.tsv \
	  $(HOLD_ARRIVALS) > $(HOLD_OUT)/arrivals.log 2>&1 || { tail -20 $(HOLD_OUT)/arrivals.log; exit 1; }
	@grep -E "^hold_arrivals: [0-9]+ clock pins with an arrival, 0 without" $(HOLD_OUT)/arrivals.log \
	  || { echo "hold_arrivals: the session failed or left clock pins without an arrival"; tail -20 $(HOLD_OUT)/arrivals.log; exit 1; }
	$(HOLD_CLASSES) --def $(HOLD_DEF) --netlist $(HOLD_NETLIST) --arrivals $(HOLD_OUT)/arrivals.tsv \
	  --out $(HOLD_OUT)/classes.txt --table $(HOLD_OUT)/cells.tsv

hold-reading-base:
	@$(MAKE) --no-print-directory hold-reading HOLD_DEF=$(ECO_DIR)/final.def \
	  HOLD_NETLIST=$(HOLD_BASE_SIGNOFF)/layout/final.v HOLD_SDC=$(ECO_DIR)/src/constraints/badile_mtc_func.sdc \
	  HOLD_SPEF=$(HOLD_BASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef HOLD_OUT=build/hold-reading/release-1.1

# release 1.4, read the same way
spare-hold-reading:
	@$(MAKE) --no-print-directory hold-reading HOLD_DEF=$(SP_DIR)/final.def \
	  HOLD_NETLIST=$(SP_SIGNOFF)/layout/final.v HOLD_SPEF=$(SP_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
	  HOLD_OUT=build/hold-reading/release-1.4

# Bad copies of the inputs, each of which must fail with its own message. The unclassed load is a scan
# enable pin, joined to the net of the netlist's first hold cell.
HOLD_CASES := build/hold-reading/cases
test-hold-reading:
	@rm -rf $(HOLD_CASES) && mkdir -p $(HOLD_CASES)
	@test -s $(HOLD_OUT)/arrivals.tsv || { echo "test-hold-reading: run make hold-reading first"; exit 1; }
	awk '/^COMPONENTS/ { start = NR } start && NR > start + 1000 { exit } { print }' $(HOLD_DEF) > $(HOLD_CASES)/cut.def
	awk 'NR == FNR { if (net == "" && $$2 ~ /^hold[0-9]+$$/) inside = 1; \
	    if (inside && match($$0, /\.X\([^)]*\)/)) { net = substr($$0, RSTART + 3, RLENGTH - 4); inside = 0 } next } \
	  !done && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(" net ")"); done = 1 } { print }' \
	  $(HOLD_NETLIST) $(HOLD_NETLIST) > $(HOLD_CASES)/unclassed.v
	head -n 1000 $(HOLD_OUT)/arrivals.tsv > $(HOLD_CASES)/cut.tsv
	@set -e; \
	check() { \
	  name=$$1; expected=$$2; shift 2; \
	  if "$$@" > $(HOLD_CASES)/$$name.log 2>&1; then echo "$$name: passed a bad input"; exit 1; fi; \
	  grep -E "FAIL: .*$$expected" $(HOLD_CASES)/$$name.log > /dev/null \
	    || { echo "$$name: the expected failure is missing"; cat $(HOLD_CASES)/$$name.log; exit 1; }; \
	  echo "$$name: failed as expected"; \
	}; \
	check cut_def "COMPONENTS section has no end|components declared" \
	  $(HOLD_CLASSES) --def $(HOLD_CASES)/cut.def --netlist $(HOLD_NETLIST); \
	check missing_netlist "cannot read the netlist" \
	  $(HOLD_CLASSES) --def $(HOLD_DEF) --netlist $(HOLD_CASES)/none.v; \
	check unclassed_load "load scan enable pin SCE of .* has no class" \
	  $(HOLD_CLASSES) --def $(HOLD_DEF) --netlist $(HOLD_CASES)/unclassed.v; \
	check cut_arrivals "the table has no end line" \
	  $(HOLD_CLASSES) --def $(HOLD_DEF) --netlist $(HOLD_NETLIST) --arrivals $(HOLD_CASES)/cut.tsv; \
	check missing_spef "SPEF .* is missing" env HOLD_DEF=$(HOLD_DEF) HOLD_SDC=$(HOLD_SDC) \
	  HOLD_SPEF=$(HOLD_CASES)/none.spef HOLD_ARRIVALS=$(HOLD_CASES)/none.tsv $(HOLD_ARRIVALS)
