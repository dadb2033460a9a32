SYNTHESIS = gatesyn tools/synthesis.tcl
REFERENCE = gatesyn ref
PNR = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl
EQUIVALENCE = eqcheck --config
SIMULATOR = poppy sim

comma := ,

# $(1): the real folder of the check, $(2): the netlist below it
define prove_equivalence
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) --names flat $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/reference/rtl.v --findings $(1)/reference/findings.txt $(RTL_FILES) \
	  > $(LOGS)/reference.log 2>&1 || (tail -20 $(LOGS)/reference.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/rtl.v', 'reference/rtl.v.boxes']" \
	  "  - ['$(2)', 'reference/rtl.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_tdc', 'clk_fab']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1; status=$$?; tail -3 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
