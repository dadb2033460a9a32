# release 1.4: the low-power part laid out again in release 1.3's outline and pins, with islands of spare
# cells and with the hold repair that the clock gates caused removed at its cause

SP_DIR := build/spare
SP_CONFIG := signoff/badile_mtc_sp.toml
SP_OUT := build/signoff-spare
SP_VIEWS_COMMITTED := views/spare
SP_IMAGE := runs/spare-layout.png
# release 1.3's routed layout, the start of sign-off's frozen check
SP_FROZEN_DEF := $(LP_DIR)/final.def

# Release 1.3's flow on the same sources and constraints, in release 1.3's outline with its pins taken shape
# for shape from its abstract. Scan chains are stitched by clock gate group, the release flops' clock pins
# are moved to their loads' mean arrival, spare islands go in after global placement, and the scan enable
# tree is built of smaller cells.
SP_FLOW = CTS_TREE_SKEW=0.3 CTS_USEFUL_SKEW=0 CTS_BUFFERS="sg13g2_buf_8 sg13g2_buf_16" \
  RESET_TREES=1 RESET_TREE_REPEATERS=1 SCAN_ENABLE_TREE=1 CLOCK_GATES=1 PNR_AIM_SHARE=1.01 \
  FLOORPLAN_OUTLINE=views/lowpower/badile_mtc.lef SCAN_STITCH_GROUPS=1 RESET_RELEASE_BALANCE=1 SPARE_CELLS=1 \
  SCAN_ENABLE_CELLS="sg13g2_buf_2 sg13g2_buf_4" \
  $(MAKE) --no-print-directory FLOW_DIR=$(SP_DIR) FUNC_SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) SYNTH_RTL="$(LP_RTL_FILES)"

SP_STAGES := synth $(LP_STAGES)
.PHONY: $(addprefix spare-,$(SP_STAGES)) spare-metal-fill spare-parasitics spare-ci-flow
$(addprefix spare-,$(SP_STAGES)): spare-%: $(LP_DIR)/design.json
	$(SP_FLOW) $*

spare-metal-fill: $(LP_DIR)/design.json
	$(SP_FLOW) metal-fill

SP_PARASITICS := build/spare-parasitics
spare-parasitics: $(LP_DIR)/design.json
	signoff run $(SP_CONFIG) --only parasitics --out $(SP_PARASITICS) -j $(THREADS)

# the part's flow through placement with sign-off's early checks, and on the placed layout the spare
# islands' distance check, the floorplan and chain check and the equivalence of the placed netlist with the
# rtl, each check with its bad cases, for continuous integration
spare-ci-flow: $(LP_DIR)/design.json
	$(SP_FLOW) place
	signoff run $(SP_CONFIG) --early $(SP_DIR)/global_place.def --out $(SP_OUT)-early -j 4
	$(MAKE) --no-print-directory spare-distance test-spare-distance SPARE_DEF=$(SP_DIR)/place.def \
	  SPARE_CHECKS_DIR=$(SP_DIR)-ci-checks
	$(MAKE) --no-print-directory lowpower-check-floorplan lowpower-test-check-floorplan lowpower-equivalence-placed \
	  LP_RESULTS=$(SP_DIR) LP_CHECKS_DIR=$(SP_DIR)-ci-checks

# The part's own checks are release 1.3's, pointed at the part's results, parasitics and folders.
SP_CHECKS_DIR := build/spare-checks
SP_SIGNOFF := $(SP_OUT)
SP_CHECK_VARS = LP_RESULTS=$(SP_DIR) LP_PARASITICS=$(SP_PARASITICS) LP_CHECKS_DIR=$(SP_CHECKS_DIR) \
  LP_VIEWS_DIR=$(SP_DIR)/views LP_VIEWS_SIGNOFF=$(SP_SIGNOFF) LP_LEF_REFERENCE=views/lowpower/badile_mtc.lef \
  LP_STOP_DIR=build/spare-stop LP_STOP_DEFAULT_NETLIST=$(SP_DIR)/final.v GATE_TRACE_NETLIST=$(SP_DIR)/final.v \
  CROSSTALK_LOG=$(SP_DIR)/logs/route_eco.log SPARE_DEF=$(SP_DIR)/final.def SPARE_RESULTS=$(SP_DIR) \
  SPARE_CHECKS_DIR=$(SP_CHECKS_DIR)/spare SPARE_SPEF_DIR=$(SP_PARASITICS)/parasitics
SP_OWN_CHECKS := $(LP_OWN_CHECKS) spare-distance test-spare-distance test-spare-chain-trace test-spare-clock-report \
  test-spare-reset-pins

.PHONY: spare-views spare-views-update spare-own-checks spare-check-views spare-test-check-views spare-signoff \
  spare-release spare-extra-drc spare-layout-image

spare-views:
	$(MAKE) --no-print-directory lowpower-views $(SP_CHECK_VARS)

spare-views-update: spare-views
	@mkdir -p $(SP_VIEWS_COMMITTED)
	cp $(addprefix $(SP_DIR)/views/,$(VIEWS_COMMITTED)) $(SP_VIEWS_COMMITTED)/

spare-check-views:
	$(MAKE) --no-print-directory lowpower-check-views $(SP_CHECK_VARS)

spare-test-check-views:
	$(MAKE) --no-print-directory lowpower-test-check-views $(SP_CHECK_VARS)

spare-own-checks:
	@mkdir -p $(SP_CHECKS_DIR)/own-checks
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SP_OWN_CHECKS)" OWN_CHECKS_DIR=$(SP_CHECKS_DIR)/own-checks \
	  $(SP_CHECK_VARS)

# Release 1.4: release 1.3's layout for the frozen start, the part's layout to its filled GDS, sign-off's
# parasitics, the hand-off views, the own checks beside sign-off's recorded run, and the view checks. The bad
# cases of the scan-mode reset case and of the reset-pin list read release 1.0's netlist, layout and
# parasitics, which a clean checkout builds first.
spare-signoff: $(FLOW_DIR)/final.odb $(LP_DIR)/design.json
	test -f $(SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  || signoff run signoff/badile_mtc.toml --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)
	$(LP_FLOW) final
	$(MAKE) --no-print-directory spare-signoff-layout

# the part's layout to its filled GDS and on through its sign-off, once the frozen start is built
.PHONY: spare-signoff-layout
spare-signoff-layout:
	$(MAKE) --no-print-directory spare-metal-fill
	signoff run $(SP_CONFIG) --only parasitics --out $(SP_PARASITICS) -j $(THREADS)
	$(MAKE) --no-print-directory spare-views
	@status=0; rm -rf $(SP_CHECKS_DIR)/own-checks; mkdir -p $(SP_CHECKS_DIR)/own-checks; \
	$(MAKE) --no-print-directory spare-own-checks > $(SP_CHECKS_DIR)/own-checks/all.log 2>&1 & \
	signoff run $(SP_CONFIG) --out $(SP_SIGNOFF) -j $(SIGNOFF_THREADS) --record || status=1; \
	wait $$!; cat $(SP_CHECKS_DIR)/own-checks/all.log; \
	grep -q "^own checks: 0 failed" $(SP_CHECKS_DIR)/own-checks/all.log || status=1; \
	$(MAKE) --no-print-directory spare-check-views spare-test-check-views || status=1; \
	exit $$status

# the part from a clean checkout, release 1.3's layout first, signed off and then held to the release bars,
# timed
spare-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory spare-signoff \
	  && signoff run $(SP_CONFIG) --release --out $(SP_OUT)-release -j $(SIGNOFF_THREADS); \
	status=$$?; echo "spare-release: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# the kit's extra DRC rules on the part's filled GDS, in a run of their own
spare-extra-drc: $(LP_DIR)/design.json
	@test -f $(SP_DIR)/filled.gds || { echo "$@: $(SP_DIR)/filled.gds is missing"; exit 1; }
	signoff run $(SP_CONFIG:.toml=_extra_drc.toml) --only drc --out $(SP_OUT)-extra-drc

spare-layout-image:
	@test -f $(SP_DIR)/final.def || { echo "spare-layout-image: $(SP_DIR)/final.def is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(SP_DIR)/final.def IMAGE=$(SP_DIR)/layout.png IMAGE_RESOLUTION=4 IMAGE_ROUTING=1 \
	  openroad -exit -no_init flow/picture.tcl > $(SP_DIR)/logs/image_final.log 2>&1
	convert $(SP_DIR)/layout.png -colors 32 PNG8:$(SP_IMAGE)

# Both cases of the stop-and-restart bench on the part's final netlist, side by side, and every unit gate
# pulsed over the two logs. The own checks run the standard case alone.
SP_STOP_CASES_DIR := $(SP_DIR)-stop-cases
SP_STOP_CASE_RUNS := $(addprefix spare-stop-netlist-case-,$(LP_STOP_CASES))
.PHONY: spare-stop-restart-netlist-cases $(SP_STOP_CASE_RUNS)

spare-stop-restart-netlist-cases:
	@test -e $(SP_DIR)/final.v || { echo "$@: $(SP_DIR)/final.v is missing"; exit 1; }
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(SP_STOP_CASE_RUNS)
	$(LP_STOP_GATES_RUN) $(SP_STOP_CASES_DIR)/gate_pulses.txt \
	  $(foreach case,$(LP_STOP_CASES),$(case)=$(SP_STOP_CASES_DIR)/$(case)/netlist/netlist.log)

$(SP_STOP_CASE_RUNS): spare-stop-netlist-case-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lowpower-stop-restart-netlist LP_STOP_DIR=$(SP_STOP_CASES_DIR)/$* \
	  STOP_NETLIST=$(SP_DIR)/final.v STOP_RUN="$(STOP_RUN) $(call lp_stop_case_args,$*)"; \
	status=$$?; echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# release 1.3's bound on the fill's timing effect, on the part's layout
.PHONY: spare-fill-timing-bound
spare-fill-timing-bound:
	$(MAKE) --no-print-directory lowpower-fill-timing-bound LP_RESULTS=$(SP_DIR) LP_FILL_BOUND_DIR=build/fill-bound-spare
