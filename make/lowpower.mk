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
# (no FLOORPLAN_OUTLINE) with release 1.1's pin order. The unit clock gates are placed at their groups'
# centres with a buffer each (flow/clock_gates.tcl). The tree is built of sg13g2_buf_8 and sg13g2_buf_16:
# from the builder's own cells, mostly inverters, the gated branches took clk_core's insertion to about
# 2.8 ns at the slow corner (runs/lowpower-flow.rst). The reset trees' long root wires get repeaters.
LP_FLOW = CTS_TREE_SKEW=0.3 CTS_USEFUL_SKEW=0 CTS_BUFFERS="sg13g2_buf_8 sg13g2_buf_16" \
  RESET_TREES=1 RESET_TREE_REPEATERS=1 SCAN_ENABLE_TREE=1 CLOCK_GATES=1 PNR_AIM_SHARE=1.01 \
  FLOORPLAN_PIN_ORDER=views/badile_mtc.lef \
  $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) FUNC_SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) SYNTH_RTL="$(LP_RTL_FILES)"

.PHONY: lowpower-synth
lowpower-synth: $(LP_DIR)/design.json
	$(LP_FLOW) synth

LP_STAGES := floorplan scan_swap power_grid global_place scan_stitch place cts global_route antenna detailed_route \
  route_eco fill final gds
.PHONY: $(addprefix lowpower-,$(LP_STAGES))
$(addprefix lowpower-,$(LP_STAGES)): lowpower-%: $(LP_DIR)/design.json
	$(LP_FLOW) $*

.PHONY: lowpower-metal-fill lowpower-parasitics
lowpower-metal-fill: $(LP_DIR)/design.json
	$(LP_FLOW) metal-fill

# sign-off's parasitics of the part's layout
LP_PARASITICS := build/lowpower-parasitics
lowpower-parasitics: $(LP_DIR)/design.json
	signoff run signoff/badile_mtc_lp.toml --only parasitics --out $(LP_PARASITICS) -j $(THREADS)

# the part's flow through global placement with sign-off's early checks and the floorplan check, and the
# trace of the unit gates' clocks on the synthesized netlist, for continuous integration
.PHONY: lowpower-ci-flow
lowpower-ci-flow: $(LP_DIR)/design.json
	$(LP_FLOW) global_place
	signoff run signoff/badile_mtc_lp.toml --early $(LP_DIR)/global_place.def --out build/signoff-lowpower-early -j 4
	$(MAKE) --no-print-directory lowpower-check-floorplan-outline test-lowpower-check-floorplan-outline \
	  LP_CHECKS_DIR=build/lowpower-ci-checks
	$(MAKE) --no-print-directory lowpower-gate-trace test-lowpower-gate-trace GATE_TRACE_NETLIST=$(LP_DIR)/synth/$(TOP).v

# Release 1.3: the part's layout to its filled GDS, sign-off's parasitics, the hand-off views, the own
# checks beside sign-off's recorded run, and the view checks after it
LP_SIGNOFF := build/signoff-lowpower
.PHONY: lowpower-signoff lowpower-release lowpower-extra-drc lowpower-layout-image

lowpower-signoff: $(ECO_DIR)/final.odb $(LP_DIR)/design.json
	test -f $(SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  || signoff run signoff/badile_mtc.toml --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory lowpower-metal-fill
	signoff run signoff/badile_mtc_lp.toml --only parasitics --out $(LP_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory lowpower-views
	@status=0; rm -rf $(LP_OWN_CHECKS_DIR); mkdir -p $(LP_OWN_CHECKS_DIR); \
	$(MAKE) --no-print-directory lowpower-own-checks > $(LP_OWN_CHECKS_DIR)/all.log 2>&1 & \
	signoff run signoff/badile_mtc_lp.toml --out $(LP_SIGNOFF) -j $(SIGNOFF_THREADS) --record || status=1; \
	wait $$!; cat $(LP_OWN_CHECKS_DIR)/all.log; \
	grep -q "^own checks: 0 failed" $(LP_OWN_CHECKS_DIR)/all.log || status=1; \
	$(MAKE) --no-print-directory lowpower-check-views lowpower-test-check-views || status=1; \
	exit $$status

# the part from a clean checkout, release 1.1 first, signed off and then held to the release bars, timed
lowpower-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lowpower-signoff \
	  && signoff run signoff/badile_mtc_lp.toml --release --out build/signoff-lowpower-release -j $(SIGNOFF_THREADS); \
	status=$$?; echo "lowpower-release: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# the kit's extra DRC rules on the part's filled GDS, in a run of their own
lowpower-extra-drc: $(LP_DIR)/design.json
	@test -f $(LP_DIR)/filled.gds || { echo "lowpower-extra-drc: $(LP_DIR)/filled.gds is missing"; exit 1; }
	signoff run signoff/badile_mtc_lp_extra_drc.toml --only drc --out build/signoff-lowpower-extra-drc

# the picture of the part's routed layout
lowpower-layout-image:
	@test -f $(LP_DIR)/final.def || { echo "lowpower-layout-image: $(LP_DIR)/final.def is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(LP_DIR)/final.def IMAGE=$(LP_DIR)/layout.png IMAGE_RESOLUTION=4 IMAGE_ROUTING=1 \
	  openroad -exit -no_init flow/picture.tcl > $(LP_DIR)/logs/image_final.log 2>&1
	convert $(LP_DIR)/layout.png -colors 32 PNG8:runs/lowpower-layout.png
