SCAN_DIR := build/scan
SCAN_SEED ?= 1
SCAN_THREADS := 2
SCAN_TIMEOUT := 600
SCAN_NETLIST ?= $(FLOW_DIR)/place.v
ECO_SCAN_RUN = $(SIMULATOR) -nospecify --threads 2 --build-threads 2 --seed 1

# $(1): run folder holding place.v and scan_stitch.log. The chain trace and the simulation both run, and the
# statuses are left in the folder for the caller.
define scan_shift_run
	tclsh tests/scan/check_chains.tcl $(1)/place.v $(1)/scan_stitch.log $(1) > $(1)/check_chains.log 2>&1; \
	  echo $$? > $(1)/check_chains.status
	timeout $(SCAN_TIMEOUT) $(SIMULATOR) -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --seed $(SCAN_SEED) -f tests/scan/models.f $(1)/place.v tests/scan/mtc_scan_tb.sv --top mtc_scan_tb \
	  -f $(1)/lengths.f > $(1)/simulation.log 2>&1; echo $$? > $(1)/simulation.status
endef

# copies of the netlist and the stitch report, since the layout flow may rewrite both during a run
define scan_copy_inputs
	rm -rf $(1) && mkdir -p $(1)
	cp $(SCAN_NETLIST) $(1)/place.v
	cp $(FLOW_DIR)/logs/scan_stitch.log $(1)/scan_stitch.log
endef

.PHONY: scan-shift test-scan-shift

scan-shift: $(FLOW_DIR)/place.odb
	$(call scan_copy_inputs,$(SCAN_DIR)/shift)
	@date +%s > $(SCAN_DIR)/shift/start
	$(call scan_shift_run,$(SCAN_DIR)/shift)
	@echo "run time $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/shift/start) )) s" > $(SCAN_DIR)/shift/time
	@cat $(SCAN_DIR)/shift/chains.rpt 2>/dev/null || tail -5 $(SCAN_DIR)/shift/check_chains.log
	@sed -n '/^chain  length/,/^scan shift/p' $(SCAN_DIR)/shift/simulation.log
	@cat $(SCAN_DIR)/shift/time
	@status=0; \
	if [ "$$(cat $(SCAN_DIR)/shift/check_chains.status)" != 0 ] \
	  || ! grep -q '^check_chains: 8 chains traced' $(SCAN_DIR)/shift/check_chains.log; then \
	  echo "scan-shift: chain trace failed, see $(SCAN_DIR)/shift/check_chains.log"; status=1; fi; \
	if [ "$$(cat $(SCAN_DIR)/shift/simulation.status)" != 0 ] \
	  || ! grep -q '^scan shift: 8 chains pass$$' $(SCAN_DIR)/shift/simulation.log; then \
	  echo "scan-shift: simulation failed with exit $$(cat $(SCAN_DIR)/shift/simulation.status),\
	    see $(SCAN_DIR)/shift/simulation.log"; status=1; fi; \
	exit $$status

# Bad netlists, each made from the placed one by swapping two scan connections. Both checks must fail on
# each, on the chains named.
SCAN_CASES := swapped_scan_data swapped_scan_outputs
SCAN_EDIT_swapped_scan_data := scan_data 3 100 200
SCAN_FAILING_swapped_scan_data := 3
SCAN_TRACE_swapped_scan_data := chain 3: [0-9]+ flops traced, [0-9]+ stitched
SCAN_EDIT_swapped_scan_outputs := scan_out 4 5
SCAN_FAILING_swapped_scan_outputs := 4 5
SCAN_TRACE_swapped_scan_outputs := chain 4: scan_out\[4\] is reached from scan_in\[5\]

test-scan-shift: $(FLOW_DIR)/place.odb
	$(foreach case,$(SCAN_CASES),$(call scan_fault_case,$(case)))

define scan_fault_case
	$(call scan_copy_inputs,$(SCAN_DIR)/cases/$(1))
	mv $(SCAN_DIR)/cases/$(1)/place.v $(SCAN_DIR)/cases/$(1)/good.v
	tclsh tests/scan/swap_connections.tcl $(SCAN_DIR)/cases/$(1)/good.v $(SCAN_DIR)/cases/$(1)/place.v $(SCAN_EDIT_$(1))
	$(call scan_shift_run,$(SCAN_DIR)/cases/$(1))
	@run=$(SCAN_DIR)/cases/$(1); \
	if [ "$$(cat $$run/check_chains.status)" = 0 ]; then echo "$(1): the chain trace passed a bad netlist"; exit 1; fi; \
	grep -E '^FAIL: $(SCAN_TRACE_$(1))$$' $$run/check_chains.log || { echo "$(1): the expected trace fault is missing"; exit 1; }; \
	if [ "$$(cat $$run/simulation.status)" = 0 ]; then echo "$(1): the simulation passed a bad netlist"; exit 1; fi; \
	grep -q 'scan shift: $(words $(SCAN_FAILING_$(1))) of 8 chains fail' $$run/simulation.log \
	  || { echo "$(1): the simulation did not end with $(words $(SCAN_FAILING_$(1))) failing chains"; exit 1; }; \
	for chain in $(SCAN_FAILING_$(1)); do \
	  grep -E "^ +$$chain +[0-9]+ .* FAIL " $$run/simulation.log || { echo "$(1): chain $$chain did not fail"; exit 1; }; \
	done; \
	grep -E '^chain [0-9]: best match' $$run/simulation.log; \
	echo "$(1): failed as expected"

endef
