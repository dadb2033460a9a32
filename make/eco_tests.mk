# release-1.1 tests, run from the patched copy of make/eco.mk

ECO_TEST_SOURCE ?= $(ECO_SOURCE)

.PHONY: eco-scan-reset test-eco-scan-reset eco-formal-sender test-eco-formal-sender

# scan reset case on a gate netlist: each reset port pulsed in shift, the reset flops of the link senders
# and the domain reset synchronizers read at the chain outputs, once straight after the pulse and once
# after a capture edge, which shows the synchronizers' first stages
ECO_SCAN_NETLIST ?= $(ECO_DIR)/final.v
ECO_SCAN_BASE_NETLIST ?= $(FLOW_DIR)/final.v
ECO_SCAN_DIR ?= build/scan-eco
ECO_SCAN_TIMEOUT := 900

# $(1): netlist, $(2): run folder. The trace and the simulation both run, and their statuses are left in
# the folder for the caller.
define eco_scan_reset_run
	rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(2)/netlist.v
	@date +%s > $(2)/start
	tclsh $(ECO_TEST_SOURCE)/tests/scan/reset_flops.tcl $(2)/netlist.v $(2) > $(2)/reset_flops.log 2>&1; \
	  echo $$? > $(2)/reset_flops.status
	timeout $(ECO_SCAN_TIMEOUT) $(ECO_SCAN_RUN) -f $(ECO_TEST_SOURCE)/tests/scan/models.f $(2)/netlist.v \
	  $(ECO_TEST_SOURCE)/tests/scan/mtc_scan_reset_tb.sv --top mtc_scan_reset_tb -f $(2)/reset_flops.f \
	  > $(2)/simulation.log 2>&1; echo $$? > $(2)/simulation.status
	@echo "run time $$(( $$(date +%s) - $$(cat $(2)/start) )) s" > $(2)/time
	@cat $(2)/reset_flops.rpt 2>/dev/null || tail -5 $(2)/reset_flops.log
	@sed -n '/^ *port  *mode/,/scan reset/p' $(2)/simulation.log
	@cat $(2)/time
endef

# the trace must find all nine flops before the simulation counts
define eco_scan_trace_check
	if [ "$$(cat $(1)/reset_flops.status)" != 0 ] || ! grep -q '^reset_flops: 9 flops found$$' $(1)/reset_flops.log; then \
	  echo "$@: the chain trace failed, see $(1)/reset_flops.log"; exit 1; fi
endef

eco-scan-reset: eco-source
	$(call eco_scan_reset_run,$(ECO_SCAN_NETLIST),$(ECO_SCAN_DIR)/eco)
	@$(call eco_scan_trace_check,$(ECO_SCAN_DIR)/eco)
	@if [ "$$(cat $(ECO_SCAN_DIR)/eco/simulation.status)" != 0 ] \
	  || ! grep -q '^scan reset: 48 checks pass$$' $(ECO_SCAN_DIR)/eco/simulation.log; then \
	  echo "eco-scan-reset: simulation failed with exit $$(cat $(ECO_SCAN_DIR)/eco/simulation.status),\
	    see $(ECO_SCAN_DIR)/eco/simulation.log"; exit 1; fi

# On the release-1.0 netlist the senders' flops follow the core and TDC ports, so the twenty sender checks
# must fail and the domain synchronizers must pass.
test-eco-scan-reset: eco-source
	$(call eco_scan_reset_run,$(ECO_SCAN_BASE_NETLIST),$(ECO_SCAN_DIR)/base)
	@$(call eco_scan_trace_check,$(ECO_SCAN_DIR)/base)
	@run=$(ECO_SCAN_DIR)/base; \
	if [ "$$(cat $$run/simulation.status)" = 0 ]; then echo "test-eco-scan-reset: the case passed the release-1.0 netlist"; exit 1; fi; \
	grep -q 'scan reset: 20 of 48 checks fail$$' $$run/simulation.log \
	  || { echo "test-eco-scan-reset: the simulation did not end with 20 failing checks, see $$run/simulation.log"; exit 1; }; \
	! grep -E ' (core|tdc|fabric)_reset_sync .* FAIL$$' $$run/simulation.log \
	  || { echo "test-eco-scan-reset: a domain reset synchronizer failed"; exit 1; }; \
	echo "test-eco-scan-reset: failed on the release-1.0 netlist, as expected"

# formal harness of the link sender against its copy with the unreset first stage, on the patched sender:
# scan_mode static, scan_mode free under the scan protocol, and a cover of a request after scan
ECO_FORMAL_DIR ?= build/formal-sender
ECO_FORMAL_JOBS := 4
ECO_FORMAL_TIMEOUT := 1800
ECO_FORMAL_PROOFS := zero one scan_zero scan_one
ECO_FORMAL_TASKS := $(ECO_FORMAL_PROOFS) scan_cover

# $(1): folder holding rtl/ and tests/, $(2): work folder prefix, $(3): tasks
define eco_formal_run
	cd $(1)/tests/formal/link_sender_reset && timeout $(ECO_FORMAL_TIMEOUT) sby -f -j $(ECO_FORMAL_JOBS) \
	  --prefix $(abspath $(2)) link_sender_reset.sby $(3) > $(abspath $(2)).log 2>&1; \
	  echo $$? > $(abspath $(2)).status
endef

# $(1): work folder prefix, $(2): tasks, $(3): the status every task must end with
define eco_formal_check
	status=0; \
	for task in $(2); do \
	  result=$$(cut -d ' ' -f 1 $(1)_$$task/status 2>/dev/null); \
	  echo "link_sender_reset $$task: $${result:-no status}"; \
	  [ "$$result" = $(3) ] || status=1; \
	done; \
	grep -E "summary: Elapsed clock time" $(1).log | sed 's/.*\[\(.*\)\] summary: /\1: /;s|$(abspath $(1))_||'; \
	[ $$status = 0 ] || echo "$@: not every task ended with $(3), see $(1).log"; \
	exit $$status
endef

eco-formal-sender: eco-source
	rm -rf $(ECO_FORMAL_DIR)/patched && mkdir -p $(ECO_FORMAL_DIR)/patched
	$(call eco_formal_run,$(ECO_TEST_SOURCE),$(ECO_FORMAL_DIR)/patched/link_sender_reset,$(ECO_FORMAL_TASKS))
	@$(call eco_formal_check,$(ECO_FORMAL_DIR)/patched/link_sender_reset,$(ECO_FORMAL_TASKS),PASS)

# the same harness with the release-1.0 sender must fail every proof, since its scan-mode resets differ from
# the patched copy's
test-eco-formal-sender: eco-source
	rm -rf $(ECO_FORMAL_DIR)/base && mkdir -p $(ECO_FORMAL_DIR)/base/tests/formal
	cp -r $(ECO_TEST_SOURCE)/rtl $(ECO_FORMAL_DIR)/base/
	cp rtl/mtc_link_sender.sv $(ECO_FORMAL_DIR)/base/rtl/
	cp -r $(ECO_TEST_SOURCE)/tests/formal/link_sender_reset $(ECO_FORMAL_DIR)/base/tests/formal/
	$(call eco_formal_run,$(ECO_FORMAL_DIR)/base,$(ECO_FORMAL_DIR)/base/link_sender_reset,$(ECO_FORMAL_PROOFS))
	@$(call eco_formal_check,$(ECO_FORMAL_DIR)/base/link_sender_reset,$(ECO_FORMAL_PROOFS),FAIL)
	@echo "test-eco-formal-sender: every proof failed on the release-1.0 sender, as expected"

# Sign-off's mutant 32 of the patched sources inverts bit 0 of the FLUSH item in the slave's link_op
# decode, so that FLUSH leaves link_op as it was. Every command write has set link_op to OP_READ in its
# address phase, so the mutant is proved equal at the slave's ports; a copy whose FLUSH sets OP_SWAP must fail.
ECO_MUTANT_DIR ?= build/formal-mutant32
ECO_MUTANT_RTL := mtc_pkg.sv mtc_reset_select.sv mtc_sync.sv mtc_reset_sync.sv mtc_link_sender.sv mtc_ahb_slave.sv

.PHONY: eco-formal-mutant32 test-eco-formal-mutant32

# $(1): sed script of the copy, $(2): run folder, $(3): the status that passes
define eco_mutant_run
	rm -rf $(2) && mkdir -p $(2)
	cp $(addprefix $(ECO_TEST_SOURCE)/rtl/,$(ECO_MUTANT_RTL)) tests/formal/slave_flush_mutant/miter.sv \
	  tests/formal/slave_flush_mutant/slave_flush_mutant.sby $(2)/
	sed -f tests/formal/slave_flush_mutant/$(1).sed $(2)/mtc_ahb_slave.sv > $(2)/slave_mutant.sv
	test "$$(diff $(2)/mtc_ahb_slave.sv $(2)/slave_mutant.sv | grep -c '^[<>]')" -ge 3
	cd $(2) && timeout $(ECO_FORMAL_TIMEOUT) sby -f slave_flush_mutant.sby > sby.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 slave_flush_mutant/status 2>/dev/null); \
	  grep "summary: Elapsed clock" sby.log | sed 's/.*summary: //'; echo "slave_flush_mutant $(1): $${result:-no status}"; \
	  test "$$result" = $(3)
endef

eco-formal-mutant32: eco-source
	$(call eco_mutant_run,mutant,$(ECO_MUTANT_DIR)/mutant,PASS)

test-eco-formal-mutant32: eco-source
	$(call eco_mutant_run,control,$(ECO_MUTANT_DIR)/control,FAIL)
	@echo "test-eco-formal-mutant32: the copy whose FLUSH sends OP_SWAP failed, as expected"
