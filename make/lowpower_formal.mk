# enable proofs of the low-power part: every clock-gated register group of the table keeps its value in
# release 1.1's RTL at every edge after which its gate's enable was low

include tools/lowpower_equivalence.mk

LP_FORMAL_DIR := build/lp-formal
LP_FORMAL_TABLE := tests/formal/clock_gate_enables/groups.txt
LP_FORMAL_FAULTS := tests/formal/clock_gate_enables/faults.txt
LP_FORMAL_GENERATOR := tests/formal/clock_gate_enables/generate.py
LP_FORMAL_JOBS ?= 4
LP_FORMAL_TIMEOUT ?= 900

.PHONY: lowpower-formal-enables test-lowpower-formal-enables

# $(1): folder of generated harnesses, $(2): the verdict that every harness must end with. Each proof runs
# in its own folder; a harness with no verdict, a time-out or an error fails either way.
define lowpower_formal_run
	start=$$(date +%s); \
	cut -d ' ' -f 1 $(1)/harnesses.txt | xargs -P $(LP_FORMAL_JOBS) -I NAME sh -c \
	  'cd $(1)/NAME && rm -rf check && timeout $(LP_FORMAL_TIMEOUT) sby -f check.sby > sby.log 2>&1; echo "sby exit $$?" >> sby.log'; \
	echo "wall $$(( $$(date +%s) - start )) s for $$(wc -l < $(1)/harnesses.txt) proofs on $(LP_FORMAL_JOBS) jobs" > $(1)/summary.txt; \
	status=0; \
	while read name clock; do \
	  verdict=$$(cut -d ' ' -f 1 $(1)/$$name/check/status 2>/dev/null); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(1)/$$name/check/logfile.txt 2>/dev/null); \
	  step=$$(grep -o "failed assertion .* step [0-9]*" $(1)/$$name/check/logfile.txt 2>/dev/null | grep -o "step [0-9]*" | head -1); \
	  echo "$$name $$clock $${verdict:-none} $${seconds:-?} s $$step" >> $(1)/summary.txt; \
	  [ "$$verdict" = $(2) ] || { echo "$$name: $${verdict:-no verdict} where $(2) is expected, see $(1)/$$name/sby.log"; status=1; }; \
	done < $(1)/harnesses.txt; \
	head -1 $(1)/summary.txt; \
	awk 'NR > 1 { count[$$3]++ } END { for (verdict in count) print verdict, count[verdict] }' $(1)/summary.txt; \
	exit $$status
endef

# the gated sources are read only to check that each enable of the table stands at its gate
lowpower-formal-enables: $(ECO_DIR)/design.json $(LP_DIR)/design.json
	rm -rf $(LP_FORMAL_DIR)/groups
	$(PYTHON) $(LP_FORMAL_GENERATOR) $(LP_FORMAL_TABLE) $(ECO_SOURCE)/rtl $(LP_FORMAL_DIR)/groups --gated $(LP_SOURCE)/rtl
	$(call lowpower_formal_run,$(LP_FORMAL_DIR)/groups,PASS)

# enables with one term of the load condition left out: each proof must fail with a counterexample
test-lowpower-formal-enables: $(ECO_DIR)/design.json
	rm -rf $(LP_FORMAL_DIR)/faults
	$(PYTHON) $(LP_FORMAL_GENERATOR) $(LP_FORMAL_FAULTS) $(ECO_SOURCE)/rtl $(LP_FORMAL_DIR)/faults
	$(call lowpower_formal_run,$(LP_FORMAL_DIR)/faults,FAIL)
	@echo "test-lowpower-formal-enables: every enable with a term left out failed its proof, as expected"
