# spare cell islands: distance from every band site to each kind, and their tied inputs and open outputs

SPARE_DEF ?= build/spare/place.def
SPARE_CHECKS_DIR ?= build/spare-checks
SPARE_CASES_DIR = $(SPARE_CHECKS_DIR)/cases
SPARE_CASE_ISLAND ?= 40
SPARE_DISTANCE := $(PYTHON) scripts/spare_distance.py
SPARE_LEFS := --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: spare-distance test-spare-distance

spare-distance:
	@test -f $(SPARE_DEF) || { echo "$@: $(SPARE_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARE_CHECKS_DIR)
	@$(SPARE_DISTANCE) $(SPARE_DEF) $(SPARE_LEFS) > $(SPARE_CHECKS_DIR)/spare_distance.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|spare_distance)|rror" $(SPARE_CHECKS_DIR)/spare_distance.log | head -30; exit $$status

# Bad copies of the DEF, each of which must fail on its own item only: an island taken out with its tie
# nets (counts kept right), a spare output joined to a design net, and the file cut in half.
SPARE_CASES := island_removed:distance: output_connected:structure:.spare_$(SPARE_CASE_ISLAND)_nand_0.Y.drives \
  cut_short:.*the.DEF.is.cut

test-spare-distance:
	@test -f $(SPARE_DEF) || { echo "$@: $(SPARE_DEF) is missing"; exit 1; }
	@grep -q "^ *- spare_$(SPARE_CASE_ISLAND)_nand_0 " $(SPARE_DEF) \
	  || { echo "$@: no island $(SPARE_CASE_ISLAND) in $(SPARE_DEF)"; exit 1; }
	@rm -rf $(SPARE_CASES_DIR) && mkdir -p $(SPARE_CASES_DIR)
	awk -v prefix=spare_$(SPARE_CASE_ISLAND)_ ' \
	  FNR == 1 { pass++; dropping = 0; section = "" } \
	  /^(COMPONENTS|NETS) [0-9]+ ;$$/ { section = $$1 } \
	  /^END (COMPONENTS|NETS)$$/ { section = "" } \
	  section != "" && $$1 == "-" { dropping = index($$2, prefix) == 1; if (dropping && pass == 1) removed[section]++ } \
	  pass == 1 { next } \
	  /^(COMPONENTS|NETS) [0-9]+ ;$$/ { print $$1, $$2 - removed[$$1], ";"; next } \
	  dropping { if ($$0 ~ /;[ \t]*$$/) dropping = 0; next } \
	  { print }' $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_CASES_DIR)/island_removed.def
	awk -v pin="( spare_$(SPARE_CASE_ISLAND)_nand_0 Y )" ' \
	  /^NETS [0-9]+ ;$$/ { nets = 1 } \
	  nets && !done && $$1 == "-" && $$2 !~ /^spare_/ { sub(/^ *- [^ ]+ /, "&" pin " "); done = 1 } \
	  { print }' $(SPARE_DEF) > $(SPARE_CASES_DIR)/output_connected.def
	head -n $$(( $$(wc -l < $(SPARE_DEF)) / 2 )) $(SPARE_DEF) > $(SPARE_CASES_DIR)/cut_short.def
	@for entry in $(SPARE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  $(SPARE_DISTANCE) $(SPARE_CASES_DIR)/$$case.def $(SPARE_LEFS) > $(SPARE_CASES_DIR)/$$case.log 2>&1 \
	    && { echo "$$case: spare_distance passed a bad DEF"; exit 1; }; \
	  grep -m 3 -E "^FAIL: $$expected" $(SPARE_CASES_DIR)/$$case.log \
	    || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  ! grep "^FAIL" $(SPARE_CASES_DIR)/$$case.log | grep -vE "^FAIL: $$expected" \
	    || { echo "$$case: more failures than the one made"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# The checks that read every flop let a spare flop (spare_*, sg13g2_sdfrbpq_1, clock pin on a tie-low net)
# off the chains and the trees. Each must still fail on a design flop taken off its chain or its tree, and
# on a spare flop whose clock or reset is no longer tied.
SPARE_RESULTS ?= build/spare
SPARE_NETLIST ?= $(SPARE_RESULTS)/final.v
SPARE_LAYOUT ?= $(SPARE_RESULTS)/final.def
SPARE_STITCH_LOG ?= $(SPARE_RESULTS)/logs/scan_stitch.log
SPARE_SPEF_DIR ?= build/spare-parasitics/parasitics
SPARE_CONSTRAINTS ?= $(LP_SOURCE)/constraints
SPARE_CASE_FLOP ?= u_engine.u_scheduler.restart_done$$_DFF_PP0_
SPARE_CASE_FLOP_TEXT = $(subst $$,\$$,$(SPARE_CASE_FLOP))
SPARE_FLOP_CASES = $(SPARE_CHECKS_DIR)/flop-cases

.PHONY: test-spare-chain-trace test-spare-clock-report test-spare-reset-pins

# the good netlist passes with its spare flops named; chain 2 loses its 100th flop; a spare flop clocked
# from the tree
SPARE_CHAIN_CASES := off_chain spare_clocked
SPARE_CHAIN_EDIT_off_chain := off_chain 2 100
SPARE_CHAIN_FAIL_off_chain := scan flop .* is in no chain
SPARE_CHAIN_EDIT_spare_clocked = spare_clocked 0 $(SPARE_CASE_ISLAND) 50
SPARE_CHAIN_FAIL_spare_clocked = scan flop spare_$(SPARE_CASE_ISLAND)_flop is in no chain

define spare_chain_case
	tclsh tests/scan/swap_connections.tcl $(SPARE_NETLIST) $(SPARE_FLOP_CASES)/chains/$(1).v $(SPARE_CHAIN_EDIT_$(1))
	@mkdir -p $(SPARE_FLOP_CASES)/chains/$(1)
	@tclsh tests/scan/check_chains.tcl $(SPARE_FLOP_CASES)/chains/$(1).v $(SPARE_STITCH_LOG) $(SPARE_FLOP_CASES)/chains/$(1) \
	  > $(SPARE_FLOP_CASES)/chains/$(1).log 2>&1 && { echo "$(1): the chain trace passed a bad netlist"; exit 1; }; \
	  grep -m 3 -E '^FAIL: $(SPARE_CHAIN_FAIL_$(1))$$' $(SPARE_FLOP_CASES)/chains/$(1).log \
	    || { echo "$(1): the expected failure is missing"; exit 1; }; \
	  echo "$(1): failed as expected"

endef

test-spare-chain-trace:
	@for file in $(SPARE_NETLIST) $(SPARE_STITCH_LOG); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@rm -rf $(SPARE_FLOP_CASES)/chains && mkdir -p $(SPARE_FLOP_CASES)/chains/good
	@tclsh tests/scan/check_chains.tcl $(SPARE_NETLIST) $(SPARE_STITCH_LOG) $(SPARE_FLOP_CASES)/chains/good \
	  > $(SPARE_FLOP_CASES)/chains/good.log 2>&1 || { grep "^FAIL" $(SPARE_FLOP_CASES)/chains/good.log | head; exit 1; }
	@spares=$$(grep -c "^ *sg13g2_sdfrbpq_1 spare_[0-9]*_flop " $(SPARE_NETLIST)); \
	  grep -x "spare flops, clock tied low, on no chain: $$spares" $(SPARE_FLOP_CASES)/chains/good.log \
	  && [ $$spares -gt 0 ] || { echo "$@: not each of the $$spares spare flops was let off the chains"; exit 1; }
	$(foreach case,$(SPARE_CHAIN_CASES),$(call spare_chain_case,$(case)))

# bad copies of the routed DEF: a design flop with a live reset taken off its clock tree, and a spare flop
# whose reset is tied low
define spare_flop_defs
	@test -f $(SPARE_LAYOUT) || { echo "$@: $(SPARE_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(SPARE_FLOP_CASES)
	awk -v pin='( $(SPARE_CASE_FLOP) CLK )' ' \
	  /^NETS [0-9]+ ;$$/ { nets = 1 } \
	  nets && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); found++ } \
	  { print } \
	  END { exit found != 1 }' $(SPARE_LAYOUT) > $(SPARE_FLOP_CASES)/flop_off_tree.def
	awk -v pin='( spare_$(SPARE_CASE_ISLAND)_flop RESET_B )' -v high=spare_$(SPARE_CASE_ISLAND)_tie_high_net \
	  -v low=spare_$(SPARE_CASE_ISLAND)_tie_low_1_net ' \
	  /^NETS [0-9]+ ;$$/ { nets = 1 } \
	  nets && $$1 == "-" { net = $$2 } \
	  nets && net == high && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); moved++ } \
	  nets && $$1 == "-" && $$2 == low { sub(/^ *- [^ ]+ /, "&" pin " ") } \
	  { print } \
	  END { exit moved != 1 }' $(SPARE_LAYOUT) > $(SPARE_FLOP_CASES)/spare_reset_low.def
endef

test-spare-clock-report:
	$(spare_flop_defs)
	@CLOCK_DEF=$(SPARE_FLOP_CASES)/flop_off_tree.def CLOCK_SPEF_DIR=$(SPARE_SPEF_DIR) CLOCK_CORNER=typ \
	  FUNC_SDC=$(SPARE_CONSTRAINTS)/badile_mtc_func.sdc THREADS=1 openroad -exit -no_init scripts/clock_report.tcl \
	  > $(SPARE_FLOP_CASES)/flop_off_tree_clock.log 2>&1 && { echo "flop_off_tree: the clock report passed a bad layout"; exit 1; }; \
	  grep -A 1 -E "^FAIL: typ: every register clock pin is on a tree \(1 on none" $(SPARE_FLOP_CASES)/flop_off_tree_clock.log \
	    | grep -F '$(SPARE_CASE_FLOP)/CLK' || { echo "flop_off_tree: the expected failure is missing"; exit 1; }; \
	  echo "flop_off_tree: failed as expected"

SPARE_RESET_INPUTS = TIMING_RUNS=func_slow TIMING_SECTIONS=resets TIMING_FIGURES="reset_recovery reset_removal" \
  TIMING_SPEF_DIR=$(SPARE_SPEF_DIR) TIMING_SDC_DIR=$(SPARE_CONSTRAINTS) \
  TIMING_RESET_LIST=$(SPARE_CONSTRAINTS)/unchecked_reset_pins.txt

test-spare-reset-pins: TIMING_CASES = $(SPARE_FLOP_CASES)/resets
test-spare-reset-pins:
	$(spare_flop_defs)
	@rm -rf $(TIMING_CASES) && mkdir -p $(TIMING_CASES)
	$(call timing_case,flop_off_tree,$(SPARE_RESET_INPUTS) TIMING_DEF=$(SPARE_FLOP_CASES)/flop_off_tree.def,FAIL: resets: $(SPARE_CASE_FLOP_TEXT)/RESET_B has no timed recovery or removal check)
	$(call timing_case,spare_reset_low,$(SPARE_RESET_INPUTS) TIMING_DEF=$(SPARE_FLOP_CASES)/spare_reset_low.def,FAIL: resets: spare flop spare_$(SPARE_CASE_ISLAND)_flop/RESET_B is not tied high)
