# release 1.1 readings for the low-power part: power by register group, repair cells, crosstalk flags

LP_MEASURE_DIR ?= build/lp-measure
LP_READING_SIGNOFF ?= build/signoff-eco1
LP_GRADE_DIR ?= build/grade140
LP_VIEWS := --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),--liberty $(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib --lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
LP_POWER_RUN = $(PYTHON) scripts/power_by_group.py --report $(LP_READING_SIGNOFF)/report.json \
  --activity $(LP_READING_SIGNOFF)/activity/activity.tcl --netlist $(LP_READING_SIGNOFF)/layout/final.v $(LP_VIEWS)
LP_REPAIR_RUN = $(PYTHON) tools/repair_cells.py --netlist $(LP_READING_SIGNOFF)/layout/final.v $(LP_VIEWS)
LP_READING_DEF ?= $(ECO_DIR)/final.def
LP_READING_LOGS ?= $(FLOW_DIR)/logs
LP_REPAIR_LOGS = $(foreach step,global_place place cts global_route route_eco,--log $(LP_READING_LOGS)/$(step).log)
LP_CROSSTALK_NAMED := _009710_ net37409

.PHONY: lowpower-power-reading lowpower-repair-reading lowpower-crosstalk-reading test-lowpower-measure

# sign-off's power run of release 1.1 is read as it stands, never rebuilt from here
lowpower-power-reading:
	@mkdir -p $(LP_MEASURE_DIR)
	$(LP_POWER_RUN) --instances $(LP_READING_SIGNOFF)/power/instances.tsv \
	  --out $(LP_MEASURE_DIR)/power.txt --flops $(LP_MEASURE_DIR)/flops.tsv

lowpower-repair-reading:
	@mkdir -p $(LP_MEASURE_DIR)
	$(LP_REPAIR_RUN) --def $(LP_READING_DEF) $(LP_REPAIR_LOGS) --out $(LP_MEASURE_DIR)/repair.txt

# the nets named here are those that the grade's logs name (cts and route_eco)
lowpower-crosstalk-reading:
	@mkdir -p $(LP_MEASURE_DIR)/crosstalk
	CROSSTALK_ODB=$(LP_GRADE_DIR)/final.odb CROSSTALK_OUT=$(LP_MEASURE_DIR)/crosstalk/nets.tsv \
	  $(PNR) tools/crosstalk_nets.tcl > $(LP_MEASURE_DIR)/crosstalk/nets.log 2>&1
	$(PYTHON) scripts/net_coupling.py --nets $(LP_MEASURE_DIR)/crosstalk/nets.tsv --spef $(LP_GRADE_DIR)/final.spef \
	  $(foreach net,$(LP_CROSSTALK_NAMED),--named $(net)) --out $(LP_MEASURE_DIR)/crosstalk/coupling.txt

# bad copies of the inputs, each of which must fail with its own message
LP_CASES := $(LP_MEASURE_DIR)/cases
test-lowpower-measure:
	@rm -rf $(LP_CASES) && mkdir -p $(LP_CASES)
	head -c 7000000 $(LP_READING_SIGNOFF)/power/instances.tsv > $(LP_CASES)/cut.tsv
	head -n 100000 $(LP_READING_SIGNOFF)/power/instances.tsv > $(LP_CASES)/short.tsv
	sed '5s/\t[^\t]*$$/\tnan/' $(LP_READING_SIGNOFF)/power/instances.tsv > $(LP_CASES)/nan.tsv
	head -n 1000000 $(LP_GRADE_DIR)/final.spef > $(LP_CASES)/cut.spef
	awk '/^COMPONENTS/ { start = NR } start && NR > start + 1000 { exit } { print }' $(ECO_DIR)/final.def > $(LP_CASES)/cut.def
	@set -e; \
	check() { \
	  name=$$1; expected=$$2; shift 2; \
	  if "$$@" > $(LP_CASES)/$$name.log 2>&1; then echo "$$name: passed a bad input"; exit 1; fi; \
	  grep -E "FAIL: .*$$expected" $(LP_CASES)/$$name.log > /dev/null \
	    || { echo "$$name: the expected failure is missing"; cat $(LP_CASES)/$$name.log; exit 1; }; \
	  echo "$$name: failed as expected"; \
	}; \
	check power_missing "cannot read the instance power table" $(LP_POWER_RUN) --instances $(LP_CASES)/none.tsv; \
	check power_cut "the last line is cut off|fields, expected 6" $(LP_POWER_RUN) --instances $(LP_CASES)/cut.tsv; \
	check power_short "netlist instances have no row" $(LP_POWER_RUN) --instances $(LP_CASES)/short.tsv; \
	check power_nan "NaN|don.t add up" $(LP_POWER_RUN) --instances $(LP_CASES)/nan.tsv; \
	check repair_cut "COMPONENTS section has no end|components declared" $(LP_REPAIR_RUN) --def $(LP_CASES)/cut.def; \
	check repair_missing "cannot read the DEF" $(LP_REPAIR_RUN) --def $(LP_CASES)/none.def; \
	check coupling_cut "is not in|ends inside net" $(PYTHON) scripts/net_coupling.py \
	  --nets $(LP_MEASURE_DIR)/crosstalk/nets.tsv --spef $(LP_CASES)/cut.spef; \
	check coupling_missing "cannot read the net list" $(PYTHON) scripts/net_coupling.py \
	  --nets $(LP_CASES)/none.tsv --spef $(LP_GRADE_DIR)/final.spef
