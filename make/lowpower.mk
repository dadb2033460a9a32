# release 1.3: the low-power part, release 1.1's design with clock gates on the register groups that load
# rarely, laid out anew in its own outline at 52% starting utilization

LP_DIR := build/lowpower
LP_SOURCE := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_SDC := $(LP_SOURCE)/constraints/badile_mtc_func.sdc
LP_SHIFT_SDC := $(LP_SOURCE)/constraints/badile_mtc_shift.sdc
LP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/design.json"))["files"]))')
# the frozen start of sign-off's check: release 1.1's routed layout, whose ports and pin order the part keeps
LP_FROZEN_DEF := $(ECO_DIR)/final.def

.PHONY: lowpower-source

# the part's copy of the sources: release 1.1's patched copy with the part's patches on top; files whose
# content is unchanged keep their dates, so that the stages after them are not run again
lowpower-source: $(LP_DIR)/design.json
$(LP_DIR)/design.json: $(ECO_DIR)/design.json $(LP_PATCHES) lowpower/design_json.py
	rm -rf $(LP_SOURCE).new && mkdir -p $(LP_SOURCE).new $(LP_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(LP_SOURCE).new/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SOURCE).new < $$patch || exit 1; done
	rsync -rc --delete $(LP_SOURCE).new/ $(LP_SOURCE)/ && rm -rf $(LP_SOURCE).new
	$(PYTHON) eco/design_json.py design.json $(LP_SOURCE) | $(PYTHON) lowpower/design_json.py $(LP_SOURCE) > $@.tmp
	mv $@.tmp $@

# The flow of the grade on the part's sources, constraints and folder, in an outline of the part's own
# (no FLOORPLAN_OUTLINE). The unit clock gates are placed at their groups' centres with a buffer each
# (flow/clock_gates.tcl). The tree comes from the cells that the builder picks itself, whose inverter pairs
# keep the high pulse that the gates narrow.
LP_FLOW = CTS_TREE_SKEW=0.3 CTS_USEFUL_SKEW=0 CTS_BUFFERS=builder CTS_RESIZE="sg13g2_buf_4 sg13g2_buf_8" \
  RESET_TREES=1 SCAN_ENABLE_TREE=1 CLOCK_GATES=1 PNR_AIM_SHARE=1.01 FLOORPLAN_PIN_ORDER=views/badile_mtc.lef \
  $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) FUNC_SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) SYNTH_RTL="$(LP_RTL_FILES)"

.PHONY: lowpower-synth
lowpower-synth: $(LP_DIR)/design.json
	$(LP_FLOW) synth

LP_STAGES := floorplan scan_swap power_grid global_place scan_stitch place cts global_route antenna detailed_route \
  route_eco fill final gds
.PHONY: $(addprefix lowpower-,$(LP_STAGES))
$(addprefix lowpower-,$(LP_STAGES)): lowpower-%: $(LP_DIR)/design.json
	$(LP_FLOW) $*
