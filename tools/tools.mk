SYNTHESIS = gatesyn tools/synthesis.tcl
REFERENCE = gatesyn ref
PNR = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl
EQUIVALENCE = eqcheck --config
SIMULATOR = poppy sim

comma := ,

# $(1): the real folder of the check, $(2): the netlist below it, $(3): the exit status that passes
define prove_equivalence
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) --names flat $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/reference/rtl.v --findings $(1)/reference/findings.txt $(EQUIVALENCE_RTL) \
	  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@NETLIST@|$(2)|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	  -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" tools/equivalence.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1; status=$$?; \
	  grep -E "suspect|Verdict" equivalence.log | cut -c 1-400; \
	  if [ $$status -ne $(3) ]; then echo "equivalence: exit $$status where $(3) passes"; exit 1; fi
endef
