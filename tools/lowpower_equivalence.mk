# equivalence of the low-power part (release 1.3) with release 1.1 at the ports, through the gated netlist:
# gatesyn synthesizes the part's gated copy, eqcheck proves that netlist equal to the part's own RTL with the
# unit gates as cells, and equal to release 1.1's RTL with every library clock gate read as the enable of its
# flops (clock_gates: as_enables). eqcheck refuses the gated RTL itself as the candidate, since a word-level
# print carries parameters on its instances, so the netlist stands between the two.

LP_EQUIVALENCE_DIR = $(realpath $(dir $(LP_DIR)))/lp-equivalence
LP_EQUIVALENCE_THREADS := 4

.PHONY: lowpower-equivalence-synth lowpower-equivalence-release lowpower-equivalence-release-fault

lowpower-equivalence-synth: $(LP_DIR)/design.json
	@mkdir -p $(LP_EQUIVALENCE_DIR)/logs
	THREADS=$(LP_EQUIVALENCE_THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(LP_RTL_FILES)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=$(LP_SDC) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_OUT=$(LP_EQUIVALENCE_DIR)/synth \
	$(SYNTHESIS) > $(LP_EQUIVALENCE_DIR)/logs/synth.log 2>&1 || (tail -20 $(LP_EQUIVALENCE_DIR)/logs/synth.log; exit 1)
	@grep -E "^area|^wns|^tns" $(LP_EQUIVALENCE_DIR)/logs/synth.log

# $(1): folder of the check, $(2): reference sources, $(3): job template, $(4): the exit status that passes,
# $(5): a fault behind ahb_hresp, $(6): the packed arrays' bits renamed to release 1.1's order.
# The netlist's header lists the ports on a few lines, so scan_out is taken out of it by name.
define lowpower_equivalence
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist
	grep -q ' scan_out,' $(LP_EQUIVALENCE_DIR)/synth/$(TOP).v
	sed -e '1,/);/s/ scan_out,//' -e 's/^ *output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
	  $(LP_EQUIVALENCE_DIR)/synth/$(TOP).v > $(1)/netlist/netlist.v
	cp -r $(LP_EQUIVALENCE_DIR)/synth/stages $(1)/hints
	$(if $(5),tclsh tools/equivalence_fault.tcl $(1)/netlist/netlist.v $(1)/netlist/fault.v ahb_hresp && mv $(1)/netlist/fault.v $(1)/netlist/netlist.v)
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) --names flat $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/reference/rtl.v --findings $(1)/reference/findings.txt $(2) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	$(if $(6),tclsh tools/equivalence_packed_names.tcl $(1)/reference/rtl.v $(1)/netlist/netlist.v $(1)/netlist/renamed.v \
	  $(LP_EQUIVALENCE_PACKED) && mv $(1)/netlist/renamed.v $(1)/netlist/netlist.v)
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@NETLIST@|netlist/netlist.v|" -e "s|@THREADS@|$(LP_EQUIVALENCE_THREADS)|" \
	  -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" $(3) > $(1)/job.yaml
	cd $(1) && start=$$(date +%s); $(EQUIVALENCE) job.yaml > equivalence.log 2>&1; status=$$?; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee -a equivalence.log; \
	  grep -E "suspect|Verdict" equivalence.log | cut -c 1-400; \
	  if [ $$status -ne $(4) ]; then echo "equivalence: exit $$status where $(4) passes"; exit 1; fi
endef

# the gated netlist against the part's RTL, then against release 1.1's RTL
lowpower-equivalence-release: lowpower-equivalence-synth $(ECO_DIR)/design.json
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/gated,$(LP_RTL_FILES),tools/equivalence.yaml,0)
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/release,$(ECO_RTL_FILES),tools/lowpower_equivalence.yaml,0)

# a copy of the netlist whose gate behind ahb_hresp has another function must end not equivalent to release 1.1
lowpower-equivalence-release-fault: lowpower-equivalence-synth $(ECO_DIR)/design.json
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/release-fault,$(ECO_RTL_FILES),tools/lowpower_equivalence.yaml,1,fault)

# The final patch declares these arrays packed, which flattens them with element 0 in the bottom bits where
# release 1.1's unpacked arrays have it in the top bits. The checker pairs registers by name, so these bits of
# the netlist's copy are renamed to release 1.1's order before the check. A rename of internal names changes
# no function.
LP_EQUIVALENCE_PACKED := queue_level 4 queue_sign 4 queue_half 4 queue_product 4 entry 8 newest 2

.PHONY: lowpower-equivalence-packed lowpower-equivalence-packed-fault

# the gated netlist against the part's RTL, then with the renamed bits against release 1.1's RTL
lowpower-equivalence-packed: lowpower-equivalence-synth $(ECO_DIR)/design.json
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/gated,$(LP_RTL_FILES),tools/equivalence.yaml,0)
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/packed,$(ECO_RTL_FILES),tools/lowpower_equivalence.yaml,0,,packed)

# the renamed netlist with a fault behind ahb_hresp must end not equivalent to release 1.1
lowpower-equivalence-packed-fault: lowpower-equivalence-synth $(ECO_DIR)/design.json
	$(call lowpower_equivalence,$(LP_EQUIVALENCE_DIR)/packed-fault,$(ECO_RTL_FILES),tools/lowpower_equivalence.yaml,1,fault,packed)
