# hand-off views of the routed block, and checks on them

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_GDS ?= $(FLOW_DIR)/filled.gds
VIEWS_SIGNOFF ?= build/signoff-full
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_SPEF_slow := slow_1p08V_125C
VIEWS_SPEF_typ := typ_1p20V_25C
VIEWS_SPEF_fast := fast_1p32V_m40C
VIEWS_SDC_func ?= $(FUNC_SDC)
VIEWS_SDC_shift ?= $(SHIFT_SDC)
VIEWS_SCRIPTS := views/scripts/settings.tcl flow/settings.tcl

# the layout is read as it stands, so that a stale flow is never rebuilt from here
VIEWS_LAYOUT ?= $(FLOW_DIR)/final.def

# one thread a session, so that make -j3 runs three at once
VIEWS_ENV := THREADS=1 VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_SDC_FUNC=$(VIEWS_SDC_func) \
  VIEWS_SDC_SHIFT=$(VIEWS_SDC_shift)
VIEWS_PNR := $(VIEWS_ENV) $(PNR)
VIEWS_STA := $(VIEWS_ENV) sta -no_init -exit
VIEWS_OPENROAD := $(VIEWS_ENV) openroad -no_init -threads 1 -exit

VIEWS := $(addprefix $(VIEWS_DIR)/badile_mtc,.gds .lef .v _power.v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/badile_mtc_$(corner).spef $(VIEWS_DIR)/badile_mtc_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/badile_mtc_$(mode).sdc)
VIEWS_COMMITTED := badile_mtc.lef $(foreach corner,$(VIEWS_CORNERS),badile_mtc_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),badile_mtc_$(mode).sdc)

FORCE:

.PHONY: views views-update check-views check-views-lef check-views-timing check-views-liberty test-check-views

views: $(VIEWS)
	@ls -l $(VIEWS)

# the committed copies under views/, refreshed from a build
views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	cp $^ views/

# $(1): log name, $(2): command
define views_run
	@mkdir -p $(VIEWS_WORK)
	$(2) > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)
	@! grep -E "^(\[ERROR|Error)" $(VIEWS_WORK)/$(1).log || (echo "$(1): the log above names an error"; exit 1)
endef

# The GDS is no prerequisite, or make would rebuild the flow behind it; it is copied whenever it differs.
$(VIEWS_DIR)/badile_mtc.gds: FORCE
	@test -f $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cmp -s $(VIEWS_GDS) $@ || cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/badile_mtc.lef: $(VIEWS_LAYOUT) views/scripts/lef.tcl $(VIEWS_SCRIPTS)
	$(call views_run,lef,$(VIEWS_PNR) views/scripts/lef.tcl)
	@grep "^lef:" $(VIEWS_WORK)/lef.log

$(VIEWS_DIR)/badile_mtc.v $(VIEWS_DIR)/badile_mtc_power.v &: $(VIEWS_LAYOUT) views/scripts/netlist.tcl $(VIEWS_SCRIPTS)
	$(call views_run,netlist,$(VIEWS_PNR) views/scripts/netlist.tcl)

# Sign-off extracts each corner itself, so its parasitics are copied, once it is seen that they were
# extracted from this layout.
$(VIEWS_DIR)/badile_mtc_%.spef: $(VIEWS_LAYOUT) $(VIEWS_PARASITICS)/report.json
	@mkdir -p $(VIEWS_DIR)
	@test "$$(sha256sum $(VIEWS_LAYOUT) | cut -d' ' -f1)" = \
	  "$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' $(VIEWS_PARASITICS)/report.json $(VIEWS_LAYOUT))" \
	  || { echo "views: $(VIEWS_PARASITICS) was not run on this $(VIEWS_LAYOUT)"; exit 1; }
	cp $(VIEWS_PARASITICS)/parasitics/$(VIEWS_SPEF_$*).spef $@

# mean clock insertion of each mode at each corner, for the port budgets
define views_insertion
$(VIEWS_WORK)/insertion_$(1)_$(2).txt: $(VIEWS_LAYOUT) $(VIEWS_DIR)/badile_mtc_$(2).spef $(VIEWS_SDC_$(1)) views/scripts/insertion.tcl $(VIEWS_SCRIPTS)
	$$(call views_run,insertion_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEWS_PNR) views/scripts/insertion.tcl)
	@grep "^insertion:" $(VIEWS_WORK)/insertion_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_insertion,$(mode),$(corner)))))

$(VIEWS_DIR)/badile_mtc_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/insertion_%_$(corner).txt) views/scripts/sdc.tcl
	tclsh views/scripts/sdc.tcl $* $(VIEWS_SDC_$*) $(VIEWS_WORK) $@

$(VIEWS_DIR)/badile_mtc_%.lib: $(VIEWS_LAYOUT) $(VIEWS_DIR)/badile_mtc_%.spef $(VIEWS_DIR)/badile_mtc_func.sdc views/scripts/liberty.tcl $(VIEWS_SCRIPTS)
	$(call views_run,liberty_$*,VIEWS_CORNER=$* $(VIEWS_PNR) views/scripts/liberty.tcl)

# checks on the views: the abstract against the layout and the pin sides, the views' slack against
# sign-off's, and the timing models against the netlist they stand for
VIEWS_CHECK_ENV := CHECK_REPORT=$(VIEWS_SIGNOFF)/report.json
VIEWS_LIBERTY_CHECKS := $(addprefix check-views-liberty-,$(VIEWS_CORNERS))
VIEWS_TIMING_CHECKS := $(addprefix check-views-timing-,$(VIEWS_MODES))

.PHONY: $(VIEWS_LIBERTY_CHECKS) $(VIEWS_TIMING_CHECKS)

check-views: check-views-lef check-views-timing check-views-liberty

check-views-lef: $(VIEWS_DIR)/badile_mtc.lef $(VIEWS_LAYOUT) views/scripts/check_lef.tcl
	@mkdir -p $(VIEWS_CHECK)
	@CHECK_LEF=$< $(VIEWS_OPENROAD) views/scripts/check_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|check_lef)|Error" $(VIEWS_CHECK)/lef.log; exit $$status

check-views-timing: $(VIEWS_TIMING_CHECKS)

$(VIEWS_TIMING_CHECKS): check-views-timing-%: $(VIEWS_DIR)/badile_mtc.v $(VIEWS_DIR)/badile_mtc_slow.spef \
  $(VIEWS_DIR)/badile_mtc_%.sdc views/scripts/check_timing.tcl
	@mkdir -p $(VIEWS_CHECK)
	@VIEWS_MODE=$* CHECK_SDC=$(VIEWS_DIR)/badile_mtc_$*.sdc CHECK_OUT=$(VIEWS_CHECK)/timing_$*.txt $(VIEWS_CHECK_ENV) \
	  $(VIEWS_STA) views/scripts/check_timing.tcl > $(VIEWS_CHECK)/timing_$*.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|not compared|check_timing)|Error" $(VIEWS_CHECK)/timing_$*.log; exit $$status

check-views-liberty: $(VIEWS_LIBERTY_CHECKS)

# the netlist is timed with the constraints that the model was written from
$(VIEWS_CHECK)/ports_netlist_%.txt: $(VIEWS_DIR)/badile_mtc.v $(VIEWS_DIR)/badile_mtc_%.spef $(VIEWS_DIR)/badile_mtc_%.lib \
  views/scripts/check_ports.tcl
	$(call views_check_ports,netlist_$*,VIEWS_CORNER=$*)

$(VIEWS_CHECK)/ports_model_%.txt: $(VIEWS_DIR)/badile_mtc_%.lib views/scripts/check_ports.tcl
	$(call views_check_ports,model_$*,VIEWS_CORNER=$* CHECK_MODEL=$<)

# $(1): name of the port file, $(2): settings of the run
define views_check_ports
	@mkdir -p $(VIEWS_CHECK)
	$(2) CHECK_OUT=$(VIEWS_CHECK)/ports_$(1).txt $(VIEWS_STA) views/scripts/check_ports.tcl > $(VIEWS_CHECK)/ports_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK)/ports_$(1).log; exit 1)
endef

$(VIEWS_LIBERTY_CHECKS): check-views-liberty-%: $(VIEWS_CHECK)/ports_netlist_%.txt $(VIEWS_CHECK)/ports_model_%.txt \
  views/scripts/compare_ports.tcl
	@tclsh views/scripts/compare_ports.tcl $* $(VIEWS_CHECK)/ports_netlist_$*.txt $(VIEWS_CHECK)/ports_model_$*.txt \
	  > $(VIEWS_CHECK)/liberty_$*.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|not compared|compare_ports)|rror" $(VIEWS_CHECK)/liberty_$*.log | head -20; exit $$status

# bad copies of the views, each of which must fail its check with the named item
VIEWS_CASES := $(VIEWS_CHECK)/cases
VIEWS_LEF_CASES := lef_moved_pin:pin.sides lef_keepout_obstruction:keep-out.free
VIEWS_TIMING_CASES := sdc_budget_at_port:func:hold/func
VIEWS_LIBERTY_CASES := liberty_dropped_arc:slow:slow.tag_valid.setup liberty_slow_as_fast:fast:fast.output.hold

.PHONY: test-check-views-lef test-check-views-timing test-check-views-liberty

test-check-views: test-check-views-lef test-check-views-timing test-check-views-liberty

test-check-views-lef: $(VIEWS_DIR)/badile_mtc.lef $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_CASES)
	@for entry in $(VIEWS_LEF_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  tclsh tests/views/$$case.tcl $(VIEWS_DIR)/badile_mtc.lef $(VIEWS_CASES)/$$case.lef || { echo "$$case: bad copy not written"; exit 1; }; \
	  CHECK_LEF=$(VIEWS_CASES)/$$case.lef $(VIEWS_OPENROAD) views/scripts/check_lef.tcl > $(VIEWS_CASES)/$$case.log 2>&1 \
	    && { echo "$$case: check_lef passed a bad abstract"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(VIEWS_CASES)/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
	@CHECK_SOURCE=$(VIEWS_LAYOUT) CHECK_DEF=$(VIEWS_CASES)/layout_wire_in_keepout.def $(VIEWS_OPENROAD) \
	  tests/views/layout_wire_in_keepout.tcl > $(VIEWS_CASES)/layout_wire_in_keepout.make.log 2>&1 \
	  || { echo "layout_wire_in_keepout: bad layout not written"; exit 1; }
	@THREADS=1 VIEWS_SDC_FUNC=$(VIEWS_SDC_func) VIEWS_SDC_SHIFT=$(VIEWS_SDC_shift) VIEWS_DIR=$(VIEWS_CASES)/layout_wire_in_keepout VIEWS_LAYOUT=$(VIEWS_CASES)/layout_wire_in_keepout.def \
	  $(PNR) views/scripts/lef.tcl > $(VIEWS_CASES)/layout_wire_in_keepout.log 2>&1 \
	  && { echo "layout_wire_in_keepout: an abstract was written of a bad layout"; exit 1; }; \
	  grep "shapes below TopMetal1 in the keep-out" $(VIEWS_CASES)/layout_wire_in_keepout.log \
	  || { echo "layout_wire_in_keepout: the expected failure is missing"; exit 1; }; \
	  echo "layout_wire_in_keepout: failed as expected"

test-check-views-timing: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/badile_mtc_$(mode).sdc) $(VIEWS_DIR)/badile_mtc.v $(VIEWS_DIR)/badile_mtc_slow.spef
	@mkdir -p $(VIEWS_CASES)
	@for entry in $(VIEWS_TIMING_CASES); do \
	  set -- $$(echo $$entry | tr : ' '); case=$$1; mode=$$2; expected=$$3; \
	  tclsh tests/views/$$case.tcl $(VIEWS_DIR)/badile_mtc_$$mode.sdc $(VIEWS_CASES)/$$case.sdc || { echo "$$case: bad copy not written"; exit 1; }; \
	  VIEWS_MODE=$$mode CHECK_SDC=$(VIEWS_CASES)/$$case.sdc CHECK_OUT=$(VIEWS_CASES)/$$case.txt $(VIEWS_CHECK_ENV) \
	    $(VIEWS_STA) views/scripts/check_timing.tcl > $(VIEWS_CASES)/$$case.log 2>&1 \
	    && { echo "$$case: check_timing passed bad constraints"; exit 1; }; \
	  grep -E "^FAIL: $$expected" $(VIEWS_CASES)/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

test-check-views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/ports_netlist_$(corner).txt)
	@mkdir -p $(VIEWS_CASES)
	@for entry in $(VIEWS_LIBERTY_CASES); do \
	  set -- $$(echo $$entry | tr : ' '); case=$$1; corner=$$2; expected=$$3; \
	  tclsh tests/views/$$case.tcl $(VIEWS_DIR)/badile_mtc_slow.lib $(VIEWS_CASES)/$$case.lib || { echo "$$case: bad copy not written"; exit 1; }; \
	  VIEWS_CORNER=$$corner CHECK_MODEL=$(VIEWS_CASES)/$$case.lib CHECK_OUT=$(VIEWS_CASES)/$$case.txt \
	    $(VIEWS_STA) views/scripts/check_ports.tcl > $(VIEWS_CASES)/$$case.ports.log 2>&1 || { echo "$$case: the model was not timed"; exit 1; }; \
	  tclsh views/scripts/compare_ports.tcl $$corner $(VIEWS_CHECK)/ports_netlist_$$corner.txt $(VIEWS_CASES)/$$case.txt \
	    > $(VIEWS_CASES)/$$case.log 2>&1 && { echo "$$case: compare_ports passed a bad model"; exit 1; }; \
	  grep -m 3 -E "^FAIL: $$expected" $(VIEWS_CASES)/$$case.log || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
