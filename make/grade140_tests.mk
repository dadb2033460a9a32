# release-1.2 tests on the grade's copy of the sources: the FIFO unit bench with the two-cycle read of
# port B, the top-level testbench, and the FIFO's formal harnesses

GRADE_TESTS_DIR = $(GRADE_DIR)-tests
GRADE_READ_SIDE = $(GRADE_SOURCE)/rtl/mtc_fifo_read_side.sv

.PHONY: grade140-unit-fifo grade140-unit-fifo-fault grade140-bench-runs grade140-bench-fault

# FIFO unit bench
# The bench's own model of the FIFO macro takes the place of the kit's: the kit's memory core with
# B_DOUT unknown from just after a read until shortly before the second edge after it.
GRADE_UNIT_RUN = $(filter-out %/RM_IHPSG13_2P_512x32_c2_bm_bist.v,$(UNIT_RUN))
GRADE_UNIT_MACRO = $(GRADE_SOURCE)/tests/unit/fifo/macro_2p_two_cycle_read.sv
GRADE_UNIT_TESTS := 15

# $(1): read side, $(2): run folder; the exit status is left in the folder
define grade_unit_fifo_run
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's|^rtl/mtc_fifo_read_side.sv$$|$(1)|' -e 's|^rtl/|$(GRADE_SOURCE)/rtl/|' -e 's|^tests/|$(GRADE_SOURCE)/tests/|' \
	  $(GRADE_SOURCE)/tests/unit/fifo/files.f > $(2)/files.f
	grep -qx '$(1)' $(2)/files.f
	echo $(GRADE_UNIT_MACRO) >> $(2)/files.f
	$(GRADE_UNIT_RUN) -f $(2)/files.f --top tb_mtc_tag_fifo +period_ns=$(GRADE_PERIOD) > $(2)/run.log 2>&1; \
	  echo $$? > $(2)/status
endef

grade140-unit-fifo: $(GRADE_DIR)/design.json
	$(call grade_unit_fifo_run,$(GRADE_READ_SIDE),$(GRADE_TESTS_DIR)/unit-fifo)
	@log=$(GRADE_TESTS_DIR)/unit-fifo/run.log; \
	if [ "$$(cat $(GRADE_TESTS_DIR)/unit-fifo/status)" != 0 ] || grep -qE "FAIL|ERROR|no_read_after_read" $$log \
	  || ! grep -qx "$(GRADE_UNIT_TESTS) passed, 0 failed" $$log; then \
	  echo "grade140-unit-fifo: FAILED, see $$log"; grep -E "ERROR|FAIL" $$log | head -10; exit 1; fi; \
	grep -E "core clock|read to read_valid|passed" $$log

# Three copies of the read side must fail the bench: one whose read data flops load at every edge, as in
# releases 1.0 and 1.1, which the bench's check of those flops must catch; one that also sets data_valid
# one edge earlier and so takes the word at the first edge after the read, as releases 1.0 and 1.1 do,
# which must deliver unknown words; and one that reads on two cycles in a row, which the read side's
# assertion must catch.
GRADE_UNIT_FAULT_DIR := $(GRADE_TESTS_DIR)/unit-fifo-fault
GRADE_EVERY_EDGE_SED := -e 's/^    if (read_late) begin$$/    begin/'
GRADE_FIRST_EDGE_SED := $(GRADE_EVERY_EDGE_SED) -e 's/data_valid <= read_late && /data_valid <= read_pending \&\& /'
GRADE_BACK_TO_BACK_SED := -e 's/!blocked && !read_pending && /!blocked \&\& /'

# $(1): copy, $(2): sed arguments, $(3): lines the copy must change
define grade_read_side_copy
	sed $(2) $(GRADE_READ_SIDE) > $(1)
	test "$$(diff $(GRADE_READ_SIDE) $(1) | grep -c '^>')" = $(3)
endef

# $(1): run folder, $(2): what the log must show, $(3): what the copy does
define grade_unit_fifo_expect_fail
	@[ "$$(cat $(1)/status)" != 0 ] || { echo "$@: the copy that $(3) passed"; exit 1; }
	@grep -m 1 -B 1 -E "$(2)" $(1)/run.log || { echo "$@: the copy that $(3) did not fail on $(2), see $(1)/run.log"; exit 1; }
	@echo "$@: the copy that $(3) failed, as expected"
endef

grade140-unit-fifo-fault: $(GRADE_DIR)/design.json
	rm -rf $(GRADE_UNIT_FAULT_DIR) && mkdir -p $(GRADE_UNIT_FAULT_DIR)
	$(call grade_read_side_copy,$(GRADE_UNIT_FAULT_DIR)/read_side_every_edge.sv,$(GRADE_EVERY_EDGE_SED),1)
	$(call grade_read_side_copy,$(GRADE_UNIT_FAULT_DIR)/read_side_first_edge.sv,$(GRADE_FIRST_EDGE_SED),2)
	$(call grade_read_side_copy,$(GRADE_UNIT_FAULT_DIR)/read_side_back_to_back.sv,$(GRADE_BACK_TO_BACK_SED),1)
	$(call grade_unit_fifo_run,$(GRADE_UNIT_FAULT_DIR)/read_side_every_edge.sv,$(GRADE_UNIT_FAULT_DIR)/every_edge)
	$(call grade_unit_fifo_run,$(GRADE_UNIT_FAULT_DIR)/read_side_first_edge.sv,$(GRADE_UNIT_FAULT_DIR)/first_edge)
	$(call grade_unit_fifo_run,$(GRADE_UNIT_FAULT_DIR)/read_side_back_to_back.sv,$(GRADE_UNIT_FAULT_DIR)/back_to_back)
	$(call grade_unit_fifo_expect_fail,$(GRADE_UNIT_FAULT_DIR)/every_edge,ERROR.*read data flops took an unknown word,loads its read data flops at every edge)
	$(call grade_unit_fifo_expect_fail,$(GRADE_UNIT_FAULT_DIR)/first_edge,ERROR.*read_time unknown while read_valid,takes the word at the first edge)
	$(call grade_unit_fifo_expect_fail,$(GRADE_UNIT_FAULT_DIR)/back_to_back,no_read_after_read,reads on two cycles in a row)

# Unit benches whose file lists name an rtl file that the grade's patches change, on the grade's copy at
# its period, with the bench's own model of the FIFO macro. A changed file that no list names fails.
GRADE_UNIT_DIR := $(GRADE_TESTS_DIR)/unit
GRADE_UNIT_CHANGED = $(shell for file in $(GRADE_SOURCE)/rtl/*.sv; do \
  cmp -s $$file $(ECO_SOURCE)/rtl/$$(basename $$file) || echo rtl/$$(basename $$file); done)
grade_unit_list = $(shell cat $(GRADE_SOURCE)/tests/unit/$(firstword $(subst :, ,$(1)))/*.f)
GRADE_UNIT_SELECTED = $(foreach entry,$(UNIT_BENCHES),$(if $(filter $(GRADE_UNIT_CHANGED),$(call grade_unit_list,$(entry))),$(entry)))
GRADE_UNIT_UNLISTED = $(filter-out $(foreach entry,$(UNIT_BENCHES),$(call grade_unit_list,$(entry))),$(GRADE_UNIT_CHANGED))

.PHONY: grade140-unit-tests

grade140-unit-tests: $(GRADE_DIR)/design.json
	@test -n "$(GRADE_UNIT_CHANGED)" || { echo "$@: the grade's patches change no rtl file"; exit 1; }
	@test -z "$(GRADE_UNIT_UNLISTED)" || { echo "$@: $(GRADE_UNIT_UNLISTED) in no unit bench's file list"; exit 1; }
	@echo "$@: rtl changed by the grade: $(strip $(GRADE_UNIT_CHANGED)); benches: $(strip $(foreach entry,$(GRADE_UNIT_SELECTED),$(firstword $(subst :, ,$(entry)))))"
	$(call unit_copy_benches,$(GRADE_SOURCE),$(GRADE_UNIT_DIR),$(GRADE_UNIT_SELECTED),$(GRADE_UNIT_RUN) $(GRADE_UNIT_MACRO),+period_ns=$(GRADE_PERIOD))
	$(call unit_copy_verdict,$(GRADE_UNIT_DIR),$(GRADE_UNIT_SELECTED))

# top-level testbench
# every run of the grade's design description, at the grade's period, four at a time
GRADE_BENCH_DIR := $(GRADE_TESTS_DIR)/bench

# $(1): run folder, whose runs.txt gets a line for each run: its name (the plusargs without the period,
# joined by commas) and its plusargs
define grade_bench_setup
	$(PYTHON) -c 'import json, re; \
	  design = json.load(open("$(GRADE_DIR)/design.json")); \
	  runs = open("$(1)/runs.txt", "w"); \
	  [print(re.sub(r"\s*\+period_ns=\S+", "", args).replace("+test=", "").replace(" +", ","), args, file=runs) \
	   for args in design["bench"]["plusargs"]]'
	test -s $(1)/runs.txt
endef

grade140-bench-runs: $(GRADE_DIR)/design.json
	@rm -rf $(GRADE_BENCH_DIR) && mkdir -p $(GRADE_BENCH_DIR)
	@$(call grade_bench_setup,$(GRADE_BENCH_DIR))
	@printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(GRADE_RTL_FILES) tb/mtc_model_pkg.sv tb/mtc_stimulus_pkg.sv tb/mtc_tb.sv \
	  > $(GRADE_BENCH_DIR)/files.f
	@start=$$(date +%s); \
	xargs -P 4 -L 1 sh -c 'begin=$$(date +%s); run=$$0; \
	  $(BENCH_LONG_SIM) -f $(GRADE_BENCH_DIR)/files.f "$$@" > $(GRADE_BENCH_DIR)/$$run.log 2>&1; \
	  echo $$? $$(( $$(date +%s) - begin )) > $(GRADE_BENCH_DIR)/$$run.status' < $(GRADE_BENCH_DIR)/runs.txt; \
	status=0; while read run args; do \
	  log=$(GRADE_BENCH_DIR)/$$run.log; read code seconds < $(GRADE_BENCH_DIR)/$$run.status; \
	  figure=$$(grep "^FIGURE" $$log | tr '\n' ' '); \
	  if [ "$$code" = 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "grade140-bench-runs $$args: BENCH PASS in $$seconds s $$figure"; \
	  else echo "grade140-bench-runs $$args: FAILED (exit $$code) $$figure"; grep -E "BENCH FAIL|no_read_after_read" $$log | head -5; status=1; fi; \
	done < $(GRADE_BENCH_DIR)/runs.txt; \
	rate=$$(sed -n 's/^FIGURE ktags_per_s \([0-9]*\)$$/\1/p' $(GRADE_BENCH_DIR)/workload.log); \
	if [ -n "$$rate" ]; then echo "ktags_per_s $$rate at 115 MHz, $$(awk "BEGIN { printf \"%.0f\", $$rate * 8.695 / $(GRADE_PERIOD) }") at 140 MHz"; \
	else echo "grade140-bench-runs: no throughput figure in workload.log"; status=1; fi; \
	echo "grade140-bench-runs: $$(wc -l < $(GRADE_BENCH_DIR)/runs.txt) runs in $$(( $$(date +%s) - start )) s"; exit $$status

# the workload run on a copy of the grade's sources whose read side reads on two cycles in a row must
# fail on the read side's assertion
GRADE_BENCH_FAULT_DIR := $(GRADE_TESTS_DIR)/bench-fault

grade140-bench-fault: $(GRADE_DIR)/design.json
	rm -rf $(GRADE_BENCH_FAULT_DIR) && mkdir -p $(GRADE_BENCH_FAULT_DIR)/rtl
	cp $(GRADE_RTL_FILES) $(GRADE_BENCH_FAULT_DIR)/rtl/
	sed -i $(GRADE_BACK_TO_BACK_SED) $(GRADE_BENCH_FAULT_DIR)/rtl/mtc_fifo_read_side.sv
	test "$$(diff $(GRADE_READ_SIDE) $(GRADE_BENCH_FAULT_DIR)/rtl/mtc_fifo_read_side.sv | grep -c '^>')" = 1
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(patsubst $(GRADE_SOURCE)/%,$(GRADE_BENCH_FAULT_DIR)/%,$(GRADE_RTL_FILES)) \
	  tb/mtc_model_pkg.sv tb/mtc_stimulus_pkg.sv tb/mtc_tb.sv > $(GRADE_BENCH_FAULT_DIR)/files.f
	test "$$(grep -c '^$(GRADE_BENCH_FAULT_DIR)/rtl/' $(GRADE_BENCH_FAULT_DIR)/files.f)" = $(words $(GRADE_RTL_FILES))
	args=$$($(PYTHON) -c 'import json; print(next(args for args in json.load(open("$(GRADE_DIR)/design.json"))["bench"]["plusargs"] \
	  if args.split()[0] == "+test=workload"))'); \
	echo "plusargs $$args"; \
	$(BENCH_LONG_SIM) -f $(GRADE_BENCH_FAULT_DIR)/files.f $$args > $(GRADE_BENCH_FAULT_DIR)/run.log 2>&1; \
	echo $$? > $(GRADE_BENCH_FAULT_DIR)/status
	@[ "$$(cat $(GRADE_BENCH_FAULT_DIR)/status)" != 0 ] || { echo "grade140-bench-fault: the run passed"; exit 1; }
	@grep -q "no_read_after_read" $(GRADE_BENCH_FAULT_DIR)/run.log \
	  || { echo "grade140-bench-fault: no_read_after_read did not fail, see $(GRADE_BENCH_FAULT_DIR)/run.log"; exit 1; }
	@grep -m 1 -B 1 "no_read_after_read" $(GRADE_BENCH_FAULT_DIR)/run.log
	@echo "grade140-bench-fault: the workload run failed no_read_after_read on the back-to-back copy, as expected"

# FIFO formal harnesses
# The harnesses name the RTL and its copies by paths relative to their own folders, so they run in a tree
# of their own: the grade's rtl/ and harnesses, and the copies that formal.mk's recipe makes there. The
# copies of the RTL of the freeze come from the repository's history, as for release 1.0.
GRADE_FORMAL_DIR := $(GRADE_TESTS_DIR)/formal
GRADE_FORMAL_TREE := $(GRADE_FORMAL_DIR)/tree

.PHONY: grade140-formal-copies grade140-formal-fifo grade140-formal-fifo-handshake grade140-formal-fifo-pointers \
  grade140-formal-fifo-safety grade140-formal-fifo-mutants grade140-test-formal-fifo

# $(1): tree; the read side's concurrent assertion is written as the formal frontend reads it, so every
# proof also checks it, and the probe script reads the grade's late read stage
define grade_formal_tree
	rm -rf $(1) && mkdir -p $(1)/tests/formal
	cp -r $(GRADE_SOURCE)/rtl $(1)/
	cp -r $(addprefix $(GRADE_SOURCE)/tests/formal/,fifo_reset fifo_mutants) $(1)/tests/formal/
	$(call fifo_copy,$(1)/tests/formal/fifo_reset/read_assertion.sed,$(GRADE_READ_SIDE),$(1)/rtl/mtc_fifo_read_side.sv)
	! grep -n "assert property" $(1)/rtl/mtc_sync.sv $(1)/rtl/mtc_fifo_write_side.sv $(1)/rtl/mtc_fifo_read_side.sv
	sed -i "s/^connect -set read_side_late 1'b0$$/connect -set read_side_late u_read_side.read_late/" $(1)/tests/formal/fifo_reset/probes.ys
	grep -q "^connect -set read_side_late u_read_side.read_late$$" $(1)/tests/formal/fifo_reset/probes.ys
endef

# $(1): tree
define grade_formal_copies
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/make/formal.mk formal-fifo-copies
	grep -q "no_read_after_read" $(1)/$(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_read_side.sv
endef

grade140-formal-copies: $(GRADE_DIR)/design.json
	$(call grade_formal_tree,$(GRADE_FORMAL_TREE))
	$(call grade_formal_copies,$(GRADE_FORMAL_TREE))

grade140-formal-fifo: grade140-formal-fifo-handshake grade140-formal-fifo-pointers grade140-formal-fifo-safety \
  grade140-formal-fifo-mutants

grade140-formal-fifo-handshake: grade140-formal-copies
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_RESET_SBY),$(GRADE_FORMAL_DIR)/handshake/fifo_reset,$(FIFO_HANDSHAKE_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/handshake/fifo_reset,$(FIFO_HANDSHAKE_PROOFS),PASS)

grade140-formal-fifo-pointers: grade140-formal-copies
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_RESET_SBY),$(GRADE_FORMAL_DIR)/pointers/fifo_reset,$(FIFO_POINTER_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/pointers/fifo_reset,$(FIFO_POINTER_PROOFS),PASS)

grade140-formal-fifo-safety: grade140-formal-copies
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_RESET_SBY),$(GRADE_FORMAL_DIR)/safety/fifo_reset,$(FIFO_SAFETY_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/safety/fifo_reset,$(FIFO_SAFETY_PROOFS),PASS)

grade140-formal-fifo-mutants: grade140-formal-copies
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_MUTANT_SBY),$(GRADE_FORMAL_DIR)/mutants/fifo_mutants,$(FIFO_MUTANT_PROOFS),$(FIFO_MUTANT_JOBS))
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/mutants/fifo_mutants,$(FIFO_MUTANT_PROOFS),PASS)

# Every proof on its bad input must end with a counterexample, and count on a read side that reads on
# two cycles in a row must fail no_read_after_read, the only assertion of count that such reads break.
GRADE_FORMAL_BACK_TO_BACK := $(GRADE_FORMAL_DIR)/tree_back_to_back

grade140-test-formal-fifo: grade140-formal-copies
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_RESET_SBY),$(GRADE_FORMAL_DIR)/faults/fifo_reset,$(FIFO_RESET_FAULTS),$(FIFO_FAULT_JOBS))
	$(call fifo_formal_run,$(GRADE_FORMAL_TREE)/$(FIFO_MUTANT_SBY),$(GRADE_FORMAL_DIR)/faults/fifo_mutants,$(FIFO_MUTANT_FAULTS),$(FIFO_FAULT_JOBS))
	$(call grade_formal_tree,$(GRADE_FORMAL_BACK_TO_BACK))
	sed -i $(GRADE_BACK_TO_BACK_SED) $(GRADE_FORMAL_BACK_TO_BACK)/rtl/mtc_fifo_read_side.sv
	test "$$(diff $(GRADE_FORMAL_TREE)/rtl/mtc_fifo_read_side.sv $(GRADE_FORMAL_BACK_TO_BACK)/rtl/mtc_fifo_read_side.sv | grep -c '^>')" = 1
	$(call grade_formal_copies,$(GRADE_FORMAL_BACK_TO_BACK))
	$(call fifo_formal_run,$(GRADE_FORMAL_BACK_TO_BACK)/$(FIFO_RESET_SBY),$(GRADE_FORMAL_DIR)/faults/back_to_back,count,$(FIFO_FAULT_JOBS))
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/faults/fifo_reset,$(FIFO_RESET_FAULTS),FAIL)
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/faults/fifo_mutants,$(FIFO_MUTANT_FAULTS),FAIL)
	@$(call fifo_formal_check,$(GRADE_FORMAL_DIR)/faults/back_to_back,count,FAIL)
	@grep -q "failed assertion .*no_read_after_read" $(GRADE_FORMAL_DIR)/faults/back_to_back_count/logfile.txt \
	  || { echo "grade140-test-formal-fifo: count failed on the back-to-back copy, but not on no_read_after_read"; exit 1; }
	@echo "grade140-test-formal-fifo: every proof failed on its bad input, as expected"
