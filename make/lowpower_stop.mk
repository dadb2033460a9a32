# stop-and-restart bench of the low-power part, with every clock gate monitored, and the trace of the unit
# gates' clocks in its netlists

LP_STOP_DIR := build/lp-stop
LP_GATE_TABLE ?= tests/stop_restart/clock_gate_domains.txt
LP_STOP_RTL ?= $(LP_RTL_FILES)
LP_STOP_DEFAULT_NETLIST := $(LP_DIR)/final.v
LP_STOP_FAULT_GATE ?= u_gate_final
LP_STOP_FAULT_WHERE ?= level == 5
LP_STOP_FAULT_CLOCK ?= clk_core
GATE_TRACE_NETLIST ?= $(LP_DIR)/final.v
GATE_TRACE_DIR := $(LP_STOP_DIR)/gate-trace
GATE_TRACE_RUN = GATE_TRACE_TABLE=$(LP_GATE_TABLE) \
  GATE_TRACE_LIBERTY="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)" \
  sta -no_init -no_splash -exit scripts/gate_trace.tcl

.PHONY: lowpower-stop-restart lowpower-stop-restart-netlist lowpower-stop-restart-fault lowpower-gate-trace \
  test-lowpower-gate-trace lowpower-stop-restart-gates test-lowpower-stop-restart-gates

# The monitor and the table go in through a file list of their own, added to the simulator's command, so
# that the bench and its rules stay as releases 1.0 to 1.2 run them.
# $(1): run folder
define lp_stop_monitor
	@rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' tests/stop_restart/mtc_gate_monitor.sv +gate_table=$(LP_GATE_TABLE) > $(1)/monitor.f
endef

# $(1): log; every root gate and at least one unit gate monitored, and unit gate pulses measured
define lp_stop_census
	@grep -E "^gate monitor: 3 root gates, [1-9][0-9]* unit gates" $(1) \
	  || { echo "$@: the gate monitor did not report three root gates and a unit gate"; exit 1; }
	@grep -E "^gate monitor: clk_" $(1)
	@grep -qE "^gate monitor: clk_[a-z]+ unit gates narrowest" $(1) || { echo "$@: no unit gate pulsed"; exit 1; }
endef

# Cases of the bench on the RTL: the standard run, and each other case with the plusargs of
# tests/cases/stop_restart_<case>.f, side by side. The standard run never reaches the scheduler's levels 27
# to 31; time_jumps does, because its time stamps skip ahead. Every unit gate must pulse over the cases.
LP_STOP_CASES ?= standard time_jumps
LP_STOP_JOBS ?= 2
LP_STOP_CASE_RUNS := $(addprefix lowpower-stop-case-,$(LP_STOP_CASES))
lp_stop_case_args = $(if $(filter standard,$(1)),,-f tests/cases/stop_restart_$(1).f)

.PHONY: $(LP_STOP_CASE_RUNS)

lowpower-stop-restart: $(LP_DIR)/design.json
	$(MAKE) --no-print-directory -j $(LP_STOP_JOBS) --output-sync=target $(LP_STOP_CASE_RUNS)
	$(MAKE) --no-print-directory lowpower-stop-restart-gates

$(LP_STOP_CASE_RUNS): lowpower-stop-case-%: $(LP_DIR)/design.json
	$(call lp_stop_monitor,$(LP_STOP_DIR)/$*)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory stop-restart STOP_DIR=$(LP_STOP_DIR)/$* RTL_FILES="$(LP_STOP_RTL)" \
	  STOP_RUN="$(STOP_RUN) -f $(LP_STOP_DIR)/$*/monitor.f $(call lp_stop_case_args,$*)"; \
	status=$$?; echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	$(call lp_stop_census,$(LP_STOP_DIR)/$*/rtl.log)

# every unit gate pulsed in some case, and one of a domain that stops on both sides of one of its stops
LP_STOP_GATES_RUN = tclsh scripts/gate_pulses.tcl

lowpower-stop-restart-gates:
	$(LP_STOP_GATES_RUN) $(LP_STOP_DIR)/gate_pulses.txt $(foreach case,$(LP_STOP_CASES),$(case)=$(LP_STOP_DIR)/$(case)/rtl.log)

# The same check over the logs that lowpower-stop-restart left, with time_jumps left out, must fail on the
# gates of the scheduler's top levels.
LP_STOP_GATES_BAD := $(LP_STOP_DIR)/gate_pulses_without_time_jumps
LP_STOP_GATES_TOP := u_engine.u_scheduler.g_level[31].g_visit[0].u_gate_visit

test-lowpower-stop-restart-gates:
	@test -n "$(filter time_jumps,$(LP_STOP_CASES))" && test -n "$(filter-out time_jumps,$(LP_STOP_CASES))" \
	  || { echo "$@: the cases $(LP_STOP_CASES) hold no time_jumps and other case"; exit 1; }
	! $(LP_STOP_GATES_RUN) $(LP_STOP_GATES_BAD).txt \
	  $(foreach case,$(filter-out time_jumps,$(LP_STOP_CASES)),$(case)=$(LP_STOP_DIR)/$(case)/rtl.log) \
	  > $(LP_STOP_GATES_BAD).log 2>&1
	@! grep -E "cannot|unparsed|did not end|no census|no line" $(LP_STOP_GATES_BAD).log \
	  || { echo "$@: the check failed on its inputs, not on the gates"; exit 1; }
	@grep -F "FAIL: $(LP_STOP_GATES_TOP) (clk_core) never pulsed" $(LP_STOP_GATES_BAD).log \
	  || { echo "$@: $(LP_STOP_GATES_TOP) not reported, see $(LP_STOP_GATES_BAD).log"; exit 1; }
	@never=$$(grep -c 'never pulsed over' $(LP_STOP_GATES_BAD).log); \
	  unbridged=$$(grep -c 'on both sides of no stop' $(LP_STOP_GATES_BAD).log); \
	  echo "$@: without time_jumps $$never gates never pulsed and $$unbridged bridged no stop, as expected"

# STOP_NETLIST given on the command line replaces the final netlist
lowpower-stop-restart-netlist: LP_STOP_NETLIST = $(if $(filter command line,$(origin STOP_NETLIST)),$(STOP_NETLIST),$(LP_STOP_DEFAULT_NETLIST))
lowpower-stop-restart-netlist:
	@test -e $(LP_STOP_NETLIST) || { echo "$@: $(LP_STOP_NETLIST) is missing"; exit 1; }
	$(call lp_stop_monitor,$(LP_STOP_DIR)/netlist)
	$(MAKE) --no-print-directory stop-restart-netlist STOP_DIR=$(LP_STOP_DIR)/netlist STOP_NETLIST=$(LP_STOP_NETLIST) \
	  STOP_RUN="$(STOP_RUN) -f $(LP_STOP_DIR)/netlist/monitor.f"
	$(call lp_stop_census,$(LP_STOP_DIR)/netlist/netlist.log)

# Two bad copies must fail: the part's rtl with one unit gate on the port clock, which the monitor must see
# at the first stop of that domain, and release 1.1's rtl, which has no unit gate. The upward name reaches
# the port clock from any level. Where the gate's instance stands in a generate loop, a constant condition
# on the loop's index picks one of its gates.
LP_STOP_FAULT_DIR := $(LP_STOP_DIR)/fault
LP_STOP_FAULT_TERM = $(if $(LP_STOP_FAULT_WHERE),($(LP_STOP_FAULT_WHERE)) ? badile_mtc.$(LP_STOP_FAULT_CLOCK) : \2,badile_mtc.$(LP_STOP_FAULT_CLOCK))
LP_STOP_PORT_MESSAGE := clock input of unit gate [^ ]*$(LP_STOP_FAULT_GATE) changed to . while $(LP_STOP_FAULT_CLOCK) was stopped

lowpower-stop-restart-fault: $(LP_DIR)/design.json $(ECO_DIR)/design.json
	rm -rf $(LP_STOP_FAULT_DIR) && mkdir -p $(LP_STOP_FAULT_DIR)/rtl
	cp $(LP_STOP_RTL) $(LP_STOP_FAULT_DIR)/rtl/
	sed -i '/ $(LP_STOP_FAULT_GATE) (/,/);/ s/\.clk_in\( *\)(\([^)]*\))/.clk_in\1($(LP_STOP_FAULT_TERM))/' \
	  $(LP_STOP_FAULT_DIR)/rtl/*.sv
	@changed=$$(for file in $(LP_STOP_RTL); do cmp -s $$file $(LP_STOP_FAULT_DIR)/rtl/$$(basename $$file) || echo $$file; done); \
	test $$(echo $$changed | wc -w) -eq 1 || { echo "$@: $(LP_STOP_FAULT_GATE) rewired in '$$changed', expected one file"; exit 1; }
	! $(MAKE) --no-print-directory lowpower-stop-restart LP_STOP_DIR=$(LP_STOP_FAULT_DIR)/port LP_STOP_CASES=standard \
	  LP_STOP_RTL="$(addprefix $(LP_STOP_FAULT_DIR)/rtl/,$(notdir $(LP_STOP_RTL)))" > $(LP_STOP_FAULT_DIR)/port.log 2>&1
	grep -m 3 -E "^BENCH FAIL: $(LP_STOP_PORT_MESSAGE)" $(LP_STOP_FAULT_DIR)/port/standard/rtl.log
	! $(MAKE) --no-print-directory lowpower-stop-restart LP_STOP_DIR=$(LP_STOP_FAULT_DIR)/release-1.1 LP_STOP_CASES=standard \
	  LP_STOP_RTL="$(ECO_RTL_FILES)" > $(LP_STOP_FAULT_DIR)/release-1.1.log 2>&1
	grep -E "^BENCH FAIL: gate monitor: no unit gate found" $(LP_STOP_FAULT_DIR)/release-1.1/standard/rtl.log
	@echo "lowpower-stop-restart-fault: the bench failed on the unit gate at the port clock and on release 1.1's rtl, as expected"

# unit gates of a netlist traced to their own domain's root gate
lowpower-gate-trace:
	@test -e $(GATE_TRACE_NETLIST) || { echo "$@: $(GATE_TRACE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(GATE_TRACE_DIR)
	GATE_TRACE_NETLIST=$(GATE_TRACE_NETLIST) $(GATE_TRACE_RUN) > $(GATE_TRACE_DIR)/trace.log 2>&1 \
	  || { grep -E "FAIL|Error" $(GATE_TRACE_DIR)/trace.log | head -20; exit 1; }
	@grep -E "^gate_trace: root|^gate_trace: [^ ]*: |^gate_trace: PASS" $(GATE_TRACE_DIR)/trace.log

# Bad copies of the netlist, each of which must fail with its own message: the first unit gate of the
# core domain on the clk_core port, the same gate on the clk_tdc root gate's output, and the unit gates
# renamed so that none is left.
GATE_TRACE_CASES := $(GATE_TRACE_DIR)/cases
GATE_TRACE_FAULT_GATE ?= u_engine.*u_gate_
GATE_TRACE_CASE_MESSAGES := port:of.clk_core.is.reached.from.port.clk_core \
  root:of.clk_core.is.reached.from.u_clock_tdc.u_root_gate, \
  renamed:no.unit.gate.found

# $(1): netlist, $(2): copy; the first unit gate of the core domain has its clock pin on the net of $(3)
define gate_trace_rewire
	GATE='$(GATE_TRACE_FAULT_GATE)' NET="$(3)" awk ' \
	  BEGIN { gate = ENVIRON["GATE"]; net = ENVIRON["NET"] } \
	  /^ *sg13g2_slgcp_1 / { inside = !done && $$0 ~ gate } \
	  inside && (start = index($$0, ".CLK(")) { \
	    rest = substr($$0, start + 5); $$0 = substr($$0, 1, start + 4) net substr(rest, index(rest, ")")); \
	    done = 1; inside = 0 } \
	  { print } \
	  END { if (!done) { print "no unit gate matches " gate > "/dev/stderr"; exit 1 } }' $(1) > $(2)
endef

test-lowpower-gate-trace:
	@test -e $(GATE_TRACE_NETLIST) || { echo "$@: $(GATE_TRACE_NETLIST) is missing"; exit 1; }
	@rm -rf $(GATE_TRACE_CASES) && mkdir -p $(GATE_TRACE_CASES)
	$(call gate_trace_rewire,$(GATE_TRACE_NETLIST),$(GATE_TRACE_CASES)/port.v,clk_core)
	root_net=$$(awk '/^ *sg13g2_slgcp_1 .u_clock_tdc\.u_root_gate\.u_cell / { inside = 1 } \
	  inside && match($$0, /\.GCLK\([^)]*\)/) { print substr($$0, RSTART + 6, RLENGTH - 7); exit }' $(GATE_TRACE_NETLIST)); \
	test -n "$$root_net" || { echo "$@: no output net of u_clock_tdc.u_root_gate"; exit 1; }; \
	$(call gate_trace_rewire,$(GATE_TRACE_NETLIST),$(GATE_TRACE_CASES)/root.v,$$root_net)
	sed 's/\.u_gate_\([A-Za-z0-9_]*\)\.u_cell /.u_held_\1.u_cell /' $(GATE_TRACE_NETLIST) > $(GATE_TRACE_CASES)/renamed.v
	@for entry in $(GATE_TRACE_CASE_MESSAGES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  GATE_TRACE_NETLIST=$(GATE_TRACE_CASES)/$$case.v $(GATE_TRACE_RUN) > $(GATE_TRACE_CASES)/$$case.log 2>&1 \
	    && { echo "$$case: gate_trace passed a bad netlist"; exit 1; }; \
	  grep -E "^gate_trace: FAIL: .*$$expected" $(GATE_TRACE_CASES)/$$case.log \
	    || { echo "$$case: the expected failure is missing"; tail -5 $(GATE_TRACE_CASES)/$$case.log; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
