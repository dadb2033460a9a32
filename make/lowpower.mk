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
