# release 1.1: the scan-mode reset change as an ECO on the release-1.0 routed database

ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests constraints

.PHONY: eco-source

# the patched copy of the sources, and a design description that names it; files whose content is
# unchanged keep their dates
eco-source: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_PATCHES) eco/design_json.py design.json $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/ && rm -rf $(ECO_SOURCE).new
	$(PYTHON) eco/design_json.py design.json $(ECO_SOURCE) > $@.tmp && mv $@.tmp $@

# the change on the routed release-1.0 database: new cells on filler sites, the changed nets routed again
.PHONY: eco1 eco1-gds eco1-fill eco1-synth

eco1: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb flow/eco1.tcl flow/settings.tcl flow/corners.tcl $(PNR_HOOKS)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_DIR=$(ECO_DIR) $(PNR) flow/eco1.tcl > $(ECO_DIR)/logs/eco1.log 2>&1 || (tail -30 $(ECO_DIR)/logs/eco1.log; exit 1)
	@! grep -E "$(LOG_FAULTS)" $(ECO_DIR)/logs/eco1.log || (echo "eco1: the log above names a fault"; exit 1)
	@grep -E "^eco1: " $(ECO_DIR)/logs/eco1.log | cut -c 1-300

eco1-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)
	@tail -1 $(ECO_DIR)/logs/gds.log

eco1-fill: $(ECO_DIR)/filled.gds
$(ECO_DIR)/filled.gds: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def flow/metal_fill.py
	FILL_THREADS=$(FILL_THREADS) $(PYTHON) flow/metal_fill.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $@ \
	  $(ECO_DIR)/fill_shapes.txt > $(ECO_DIR)/logs/metal_fill.log 2>&1 || (tail -20 $(ECO_DIR)/logs/metal_fill.log; exit 1)
	@grep -E "^metal_fill: (density|[0-9]+ tiles)" $(ECO_DIR)/logs/metal_fill.log

# the patched sources synthesized, only as the reference of the equivalence checks
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

eco1-synth: $(ECO_DIR)/synth/$(TOP).v
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/design.json $(FUNC_SDC) tools/synthesis.tcl
	@mkdir -p $(ECO_DIR)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(ECO_DIR)/synth \
	$(SYNTHESIS) > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/synth.log; exit 1)
	@grep -E "^area|^wns|^tns" $(ECO_DIR)/logs/synth.log

# the hand-off views, built from the ECO's layout
ECO_SIGNOFF := build/signoff-eco1
ECO_PARASITICS := build/signoff-eco1-parasitics
ECO_VIEWS_VARS := VIEWS_LAYOUT=$(ECO_DIR)/final.def VIEWS_GDS=$(ECO_DIR)/filled.gds \
  VIEWS_SDC_func=$(ECO_SOURCE)/constraints/badile_mtc_func.sdc VIEWS_SDC_shift=$(ECO_SOURCE)/constraints/badile_mtc_shift.sdc VIEWS_PARASITICS=$(ECO_PARASITICS) VIEWS_SIGNOFF=$(ECO_SIGNOFF)

.PHONY: eco1-views eco1-check-views

eco1-views:
	$(MAKE) --no-print-directory -j 3 views $(ECO_VIEWS_VARS)

eco1-check-views:
	$(MAKE) --no-print-directory check-views test-check-views $(ECO_VIEWS_VARS)

# The project's own checks on the ECO's layout, netlist and patched sources. The floorplan check reads
# the placed release-1.0 database, which the ECO does not change: it reads placed designs only, and the
# view checks look at the ECO's keep-out.
ECO_OWN_CHECKS := eco1-clock-report test-clock-report check-floorplan test-check-floorplan eco1-equivalence \
  eco1-stop-restart eco1-scan-shift eco1-reset-x eco-scan-reset test-eco-scan-reset eco-formal-sender \
  test-eco-formal-sender timing-report test-timing-report test-reset-pins pulse-width test-pulse-width \
  eco1-size-by-unit test-size-by-unit eco1-bench-long
ECO_OWN_CHECKS_DIR := build/own-checks-eco1

.PHONY: eco1-own-checks eco1-clock-report eco1-equivalence eco1-stop-restart eco1-scan-shift eco1-reset-x \
  eco1-size-by-unit eco1-bench-long

eco1-own-checks:
	@mkdir -p $(ECO_OWN_CHECKS_DIR)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_CHECKS_DIR=$(ECO_OWN_CHECKS_DIR) \
	  TIMING_DEF=$(ECO_DIR)/final.def TIMING_SPEF_DIR=$(ECO_PARASITICS)/parasitics TIMING_SDC_DIR=$(ECO_SOURCE)/constraints \
	  CLOCK_LAYOUT=$(ECO_DIR)/final.def

eco1-equivalence: $(ECO_DIR)/final.odb $(ECO_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=final EQUIVALENCE_NETLIST=$(ECO_DIR)/final.v \
	  EQUIVALENCE_HINTS=$(ECO_DIR)/synth/stages EQUIVALENCE_DIR=$(realpath $(ECO_DIR))/equivalence \
	  EQUIVALENCE_LAYOUT=$(ECO_DIR)/final.odb EQUIVALENCE_RTL="$(ECO_RTL_FILES)"

eco1-stop-restart: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory stop-restart-netlist STOP_NETLIST=$(ECO_DIR)/final.v STOP_DIR=build/stop-restart-eco1

eco1-scan-shift: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/scan-eco1

# the four-state reset check on the routed netlist, with the scan outputs left out
eco1-reset-x: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory reset-x RESET_X_FILES=$(ECO_DIR)/final.v RESET_X_DIR=build/reset-x-eco1 \
	  RESET_X_ARGS=+scan_out_unchecked

eco1-size-by-unit: $(ECO_DIR)/final.odb $(ECO_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory size-by-unit SIZE_SYNTH=$(ECO_DIR)/synth/$(TOP).v SIZE_LAYOUT=$(ECO_DIR)/final \
	  SIZE_DIR=build/size-eco1

eco1-bench-long: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory bench-long BENCH_LONG_RTL="$(ECO_RTL_FILES)" BENCH_LONG_DIR=build/bench-long-eco1

eco1-clock-report: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT=$(ECO_DIR)/final.def LOGS=$(ECO_DIR)/logs

# sign-off's checks of the patched sources and the testbench, for continuous integration
# the kit's extra DRC rules on the filled GDS of release 1.1, which a release run of over 10,000 cells leaves out
.PHONY: eco1-extra-drc
eco1-extra-drc: $(ECO_DIR)/filled.gds
	signoff run signoff/badile_mtc_eco1_extra_drc.toml --only drc --out build/signoff-eco1-extra-drc

.PHONY: eco1-function
eco1-function: $(ECO_DIR)/design.json
	signoff run signoff/badile_mtc_eco1.toml --only design,bench --out build/signoff-eco1-function -j 4

# the picture of the routed layout in the run records, from the ECO's layout
.PHONY: eco1-layout-image
eco1-layout-image: $(ECO_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/final.def IMAGE=$(ECO_DIR)/layout.png IMAGE_RESOLUTION=4 IMAGE_ROUTING=1 \
	  openroad -exit -no_init flow/picture.tcl > $(ECO_DIR)/logs/image_final.log 2>&1
	convert $(ECO_DIR)/layout.png -colors 32 PNG8:runs/layout.png

# the fill's effect on timing, bounded on the ECO's layout and fill as on release 1.0's
.PHONY: eco1-fill-timing-bound
eco1-fill-timing-bound:
	@test -f $(ECO_DIR)/fill_shapes.txt || { echo "eco1-fill-timing-bound: $(ECO_DIR)/fill_shapes.txt is missing"; exit 1; }
	$(MAKE) --no-print-directory fill-timing-bound FILL_BOUND_DIR=build/fill-bound-eco1 FILL_BOUND_LAYOUT=$(ECO_DIR)/final.def \
	  FILL_BOUND_SHAPES_FILE=$(ECO_DIR)/fill_shapes.txt
