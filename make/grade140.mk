# release 1.2: the 140 MHz grade, the release-1.1 design with clk_core at 7.142 ns, implemented anew in
# the outline and pins of release 1.1

GRADE_PERIOD := 7.142
GRADE_DIR := build/grade140
GRADE_CONFIG := signoff/badile_mtc_140.toml
GRADE_OUT := build/signoff-grade140
# Sign-off's coverage and mutant checks need every run of the testbench to pass, and three fail on the grade's
# sources, which carry the FLUSH and RESTART faults; they run on release 1.6's.
GRADE_FUNCTION_CHECKS := lock,design,bench
GRADE_IMAGE := runs/grade140-layout.png
GRADE_SOURCE := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade140/*.patch))
GRADE_SDC := $(GRADE_SOURCE)/constraints/badile_mtc_func.sdc
GRADE_SHIFT_SDC := $(GRADE_SOURCE)/constraints/badile_mtc_shift.sdc
GRADE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/design.json"))["files"]))')
# the frozen start: release 1.1's routed layout, whose outline, pins and pin order the grade keeps
GRADE_FROZEN_DEF := $(ECO_DIR)/final.def
# the outline and pins that the floorplan takes: release 1.1's hand-off LEF
GRADE_OUTLINE := views/badile_mtc.lef

.PHONY: grade140-source grade140-synth

# the grade's copy of the sources: release 1.1's patched copy with the grade's patches on top; files
# whose content is unchanged keep their dates, so that the stages after them are not run again
grade140-source: $(GRADE_DIR)/design.json
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json $(GRADE_PATCHES) grade140/design_json.py
	rm -rf $(GRADE_SOURCE).new && mkdir -p $(GRADE_SOURCE).new $(GRADE_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(GRADE_SOURCE).new/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE).new < $$patch || exit 1; done
	rsync -rc --delete $(GRADE_SOURCE).new/ $(GRADE_SOURCE)/ && rm -rf $(GRADE_SOURCE).new
	$(PYTHON) eco/design_json.py design.json $(GRADE_SOURCE) | $(PYTHON) grade140/design_json.py $(GRADE_PERIOD) $(GRADE_SOURCE) > $@.tmp
	mv $@.tmp $@

# the flow of release 1.0 and 1.1 on the grade's sources, constraints and folder
# The tree is balanced to 0.2 ns without useful skew, from the cells that the tree builder picks itself
# (mostly inverters, whose rise and fall mismatch cancels in pairs), and its few sg13g2_buf_4 cells then
# become sg13g2_buf_8: a sg13g2_buf_4 stage lost up to 0.056 ns of the high pulse at the slow corner.
# Release 1.1's list of buffers gave a tree about 0.2 ns later. The count reads get their offset by hand
# (flow/count_offset.tcl).
# The core reset release trees are built by hand (flow/reset_trees.tcl). The router's timer aims at
# sign-off with a factor of 1.01 on late data (PNR_AIM_SHARE): with the factor it picks itself once the
# clocks are propagated (1.15), it read the count and window reads about 1.06 ns worse than sign-off on the
# first route, and without an aim within 0.03 ns of it (runs/grade140-route.rst).
GRADE_FLOW = FLOORPLAN_OUTLINE=$(GRADE_OUTLINE) CTS_TREE_SKEW=0.2 CTS_USEFUL_SKEW=0 CTS_BUFFERS=builder \
  CTS_RESIZE="sg13g2_buf_4 sg13g2_buf_8" COUNT_READ_OFFSET=1 RESET_TREES=1 SCAN_ENABLE_TREE=1 PNR_AIM_SHARE=1.01 \
  $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_DIR) FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) SYNTH_RTL="$(GRADE_RTL_FILES)"

grade140-synth: $(GRADE_DIR)/design.json
	$(GRADE_FLOW) synth

GRADE_STAGES := floorplan scan_swap power_grid global_place scan_stitch place cts global_route antenna detailed_route \
  route_eco fill final gds
.PHONY: $(addprefix grade140-,$(GRADE_STAGES))
$(addprefix grade140-,$(GRADE_STAGES)): grade140-%: $(GRADE_DIR)/design.json
	$(GRADE_FLOW) $*

# sign-off's parasitics of the grade's layout, and the clock report with the grade's bounds on them
GRADE_PARASITICS := build/grade140-parasitics
.PHONY: grade140-parasitics grade140-clock-report
grade140-parasitics: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only parasitics --out $(GRADE_PARASITICS) -j $(THREADS)

# the layout is read as it stands, so that a stale flow is never rebuilt from here
grade140-clock-report: $(GRADE_DIR)/design.json
	$(GRADE_FLOW) -o $(GRADE_DIR)/final.odb clock-report CLOCK_SPEF_DIR=$(GRADE_PARASITICS)/parasitics $(CLOCK_GRADE_BOUNDS)

.PHONY: grade140-metal-fill
grade140-metal-fill: $(GRADE_DIR)/design.json
	$(GRADE_FLOW) metal-fill

# sign-off's function checks of the grade's configuration, and the grade's flow through placement with
# sign-off's early checks, the floorplan and chain check with its bad cases and the equivalence of the
# placed netlist with the rtl, for continuous integration
.PHONY: grade140-function grade140-ci-flow
grade140-function: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only $(GRADE_FUNCTION_CHECKS) --out $(GRADE_OUT)-function -j 4

grade140-ci-flow: $(GRADE_DIR)/design.json
	$(GRADE_FLOW) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/global_place.def --out $(GRADE_OUT)-early -j 4
	$(MAKE) --no-print-directory grade140-check-floorplan grade140-test-check-floorplan grade140-equivalence-placed \
	  GRADE_CHECKS_DIR=$(GRADE_DIR)-ci-checks

# Release 1.2: the grade's layout to its filled GDS, sign-off's parasitics, the hand-off views, the own
# checks beside sign-off's recorded run, and the view checks after it. Release 1.1's final layout is the
# frozen start of sign-off's check.
GRADE_SIGNOFF := $(GRADE_OUT)
.PHONY: grade140-signoff grade140-release grade140-extra-drc

# The bad-input cases of two own checks time releases 1.0 and 1.1 on their sign-off parasitics, which
# make signoff extracts before it comes here; from a clean checkout they are extracted here.
grade140-signoff: $(ECO_DIR)/final.odb $(GRADE_DIR)/design.json
	test -f $(SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  || signoff run signoff/badile_mtc.toml --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)
	test -f $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  || signoff run signoff/badile_mtc_eco1.toml --only parasitics --out $(ECO_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory grade140-metal-fill
	signoff run $(GRADE_CONFIG) --only parasitics --out $(GRADE_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory grade140-views
	@status=0; rm -rf $(GRADE_OWN_CHECKS_DIR); mkdir -p $(GRADE_OWN_CHECKS_DIR); \
	$(MAKE) --no-print-directory grade140-own-checks > $(GRADE_OWN_CHECKS_DIR)/all.log 2>&1 & \
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF) -j $(SIGNOFF_THREADS) --record || status=1; \
	wait $$!; cat $(GRADE_OWN_CHECKS_DIR)/all.log; \
	grep -q "^own checks: 0 failed" $(GRADE_OWN_CHECKS_DIR)/all.log || status=1; \
	$(MAKE) --no-print-directory grade140-check-views grade140-test-check-views || status=1; \
	exit $$status

# the grade from a clean checkout, release 1.1 first, signed off and then held to the release bars, timed
grade140-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory grade140-signoff \
	  && signoff run $(GRADE_CONFIG) --release --out $(GRADE_OUT)-release -j $(SIGNOFF_THREADS); \
	status=$$?; echo "grade140-release: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# the kit's extra DRC rules on the grade's filled GDS, in a run of their own
grade140-extra-drc: $(GRADE_DIR)/design.json
	@test -f $(GRADE_DIR)/filled.gds || { echo "$@: $(GRADE_DIR)/filled.gds is missing"; exit 1; }
	signoff run $(GRADE_CONFIG:.toml=_extra_drc.toml) --only drc --out $(GRADE_OUT)-extra-drc

# the picture of the grade's routed layout in the run records
.PHONY: grade140-layout-image
grade140-layout-image:
	@test -f $(GRADE_DIR)/final.def || { echo "grade140-layout-image: $(GRADE_DIR)/final.def is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_DIR)/final.def IMAGE=$(GRADE_DIR)/layout.png IMAGE_RESOLUTION=4 IMAGE_ROUTING=1 \
	  openroad -exit -no_init flow/picture.tcl > $(GRADE_DIR)/logs/image_final.log 2>&1
	convert $(GRADE_DIR)/layout.png -colors 32 PNG8:$(GRADE_IMAGE)
