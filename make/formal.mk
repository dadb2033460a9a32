# formal checks of the tag FIFO: its reset handshake, and the read side against two mutants

# The harnesses find these copies under FORMAL_FIFO_DIR, a path from the top of the tree that sby reads
# from the environment, so a run in another folder gets copies of its own.
FORMAL_FIFO_DIR := build/formal-fifo
FORMAL_FIFO_COPIES := $(FORMAL_FIFO_DIR)/copies
FORMAL_FIFO_TIMEOUT ?= 3600
FORMAL_FIFO_FROZEN := 84b6b85~1
FIFO_RESET_SBY := tests/formal/fifo_reset/fifo_reset.sby
FIFO_MUTANT_SBY := tests/formal/fifo_mutants/fifo_mutants.sby

# Two solver processes for each proof target, so that the three may run side by side. The bad inputs
# run one task at a time: with six tasks on two processes, sby started no task after the first two.
FIFO_RESET_JOBS := -j 2
FIFO_MUTANT_JOBS := -j 2
FIFO_FAULT_JOBS := --sequential

FIFO_HANDSHAKE_PROOFS := handshake handshake_full
FIFO_POINTER_PROOFS := pointers
FIFO_SAFETY_PROOFS := marked count
FIFO_RESET_FAULTS := handshake_fault handshake_full_fault pointers_fault marked_fault count_fault marked_frozen count_frozen
FIFO_MUTANT_PROOFS := request_seen stage_2
FIFO_MUTANT_FAULTS := request_seen_frozen stage_2_unsynchronized

.PHONY: formal-fifo formal-fifo-handshake formal-fifo-pointers formal-fifo-safety formal-fifo-mutants formal-fifo-bmc formal-fifo-liveness test-formal-fifo \
  formal-fifo-copies formal-fifo-invariants

# $(1): sed script, $(2): source, $(3): copy; a script that changes nothing stops the run
define fifo_copy
	sed -f $(1) $(2) > $(3)
	! cmp -s $(2) $(3) || { echo "$(1) changed nothing in $(2)"; exit 1; }

endef

# $(1): source, $(2): copy with the pointers cut to two bits
define fifo_narrow
	$(call fifo_copy,tests/formal/fifo_reset/narrow.sed,$(1),$(2))
	! grep -nE "\[9|\[8:|10'|WIDTH\(10\)|i < 10" $(2) || { echo "$(2): a full-width pointer is left"; exit 1; }

endef

formal-fifo-copies:
	rm -rf $(FORMAL_FIFO_COPIES)
	mkdir -p $(FORMAL_FIFO_COPIES)/frozen $(FORMAL_FIFO_COPIES)/stale_acknowledge $(addprefix $(FORMAL_FIFO_COPIES)/narrow/,fixed frozen stale_acknowledge pointer_kept)
	git show $(FORMAL_FIFO_FROZEN):rtl/mtc_fifo_write_side.sv > $(FORMAL_FIFO_COPIES)/frozen/mtc_fifo_write_side.sv
	git show $(FORMAL_FIFO_FROZEN):rtl/mtc_fifo_read_side.sv > $(FORMAL_FIFO_COPIES)/frozen/mtc_fifo_read_side.sv
	$(call fifo_copy,tests/formal/fifo_mutants/request_seen.sed,rtl/mtc_fifo_read_side.sv,$(FORMAL_FIFO_COPIES)/read_side_request_seen.sv)
	$(call fifo_copy,tests/formal/fifo_mutants/request_seen.sed,$(FORMAL_FIFO_COPIES)/frozen/mtc_fifo_read_side.sv,$(FORMAL_FIFO_COPIES)/frozen/read_side_request_seen.sv)
	$(call fifo_copy,tests/formal/fifo_mutants/stage_2.sed,rtl/mtc_fifo_read_side.sv,$(FORMAL_FIFO_COPIES)/read_side_stage_2.sv)
	$(call fifo_copy,tests/formal/fifo_mutants/sync_stage_2.sed,rtl/mtc_sync.sv,$(FORMAL_FIFO_COPIES)/sync_stage_2_unreset.sv)
	$(foreach side,write read,$(call fifo_narrow,rtl/mtc_fifo_$(side)_side.sv,$(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_$(side)_side.sv))
	$(foreach side,write read,$(call fifo_narrow,$(FORMAL_FIFO_COPIES)/frozen/mtc_fifo_$(side)_side.sv,$(FORMAL_FIFO_COPIES)/narrow/frozen/mtc_fifo_$(side)_side.sv))
	$(call fifo_copy,tests/formal/fifo_reset/stale_acknowledge.sed,rtl/mtc_fifo_write_side.sv,$(FORMAL_FIFO_COPIES)/stale_acknowledge/mtc_fifo_write_side.sv)
	$(call fifo_copy,tests/formal/fifo_reset/stale_acknowledge.sed,$(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_write_side.sv,$(FORMAL_FIFO_COPIES)/narrow/stale_acknowledge/mtc_fifo_write_side.sv)
	cp $(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_read_side.sv $(FORMAL_FIFO_COPIES)/narrow/stale_acknowledge/
	$(call fifo_copy,tests/formal/fifo_reset/pointer_kept.sed,$(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_read_side.sv,$(FORMAL_FIFO_COPIES)/narrow/pointer_kept/mtc_fifo_read_side.sv)
	cp $(FORMAL_FIFO_COPIES)/narrow/fixed/mtc_fifo_write_side.sv $(FORMAL_FIFO_COPIES)/narrow/pointer_kept/

# $(1): sby file, $(2): work folder prefix, $(3): tasks, $(4): sby's option for parallel tasks
define fifo_formal_run
	mkdir -p $(dir $(2))
	cd $(dir $(1)) && FORMAL_FIFO_DIR=$(FORMAL_FIFO_DIR) timeout $(FORMAL_FIFO_TIMEOUT) sby -f $(4) --prefix $(abspath $(2)) $(notdir $(1)) $(3) \
	  > $(abspath $(2)).log 2>&1; echo "sby exit $$?" >> $(abspath $(2)).log
endef

# $(1): work folder prefix, $(2): tasks, $(3): the verdict every task must end with. A task with no
# verdict, or with UNKNOWN, TIMEOUT or ERROR, fails either way.
define fifo_formal_check
	status=0; \
	for task in $(2); do \
	  verdict=$$(cut -d ' ' -f 1 $(1)_$$task/status 2>/dev/null); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(1)_$$task/logfile.txt 2>/dev/null); \
	  failed=$$(sed -n 's/.*summary: *failed assertion .* at \([^ ]*\)\( step [0-9]*\)\?$$/\1\2/p' $(1)_$$task/logfile.txt 2>/dev/null | head -1); \
	  echo "$(notdir $(1)) $$task: $${verdict:-no verdict} in $${seconds:-?} s $$failed"; \
	  [ "$$verdict" = $(3) ] || status=1; \
	done; \
	[ $$status = 0 ] || echo "$@: not every task ended with $(3), see $(1).log"; \
	exit $$status
endef

formal-fifo: formal-fifo-handshake formal-fifo-pointers formal-fifo-safety formal-fifo-mutants

formal-fifo-handshake: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/handshake/fifo_reset,$(FIFO_HANDSHAKE_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/handshake/fifo_reset,$(FIFO_HANDSHAKE_PROOFS),PASS)

# count assumes what this proves, as marked and count assume what formal-fifo-handshake proves
formal-fifo-pointers: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/pointers/fifo_reset,$(FIFO_POINTER_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/pointers/fifo_reset,$(FIFO_POINTER_PROOFS),PASS)

formal-fifo-safety: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/safety/fifo_reset,$(FIFO_SAFETY_PROOFS),$(FIFO_RESET_JOBS))
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/safety/fifo_reset,$(FIFO_SAFETY_PROOFS),PASS)

formal-fifo-mutants: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_MUTANT_SBY),$(FORMAL_FIFO_DIR)/mutants/fifo_mutants,$(FIFO_MUTANT_PROOFS),$(FIFO_MUTANT_JOBS))
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/mutants/fifo_mutants,$(FIFO_MUTANT_PROOFS),PASS)

# marked and count at the full pointer width to a fixed depth, and the liveness proof on the cut pointers
formal-fifo-bmc: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/bmc/fifo_reset,bmc,--sequential)
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/bmc/fifo_reset,bmc,PASS)

formal-fifo-liveness: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/liveness/fifo_reset,liveness,--sequential)
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/liveness/fifo_reset,liveness,PASS)

# every proof on a bad input, each of which must end with a counterexample
test-formal-fifo: formal-fifo-copies
	$(call fifo_formal_run,$(FIFO_RESET_SBY),$(FORMAL_FIFO_DIR)/faults/fifo_reset,$(FIFO_RESET_FAULTS),$(FIFO_FAULT_JOBS))
	$(call fifo_formal_run,$(FIFO_MUTANT_SBY),$(FORMAL_FIFO_DIR)/faults/fifo_mutants,$(FIFO_MUTANT_FAULTS),$(FIFO_FAULT_JOBS))
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/faults/fifo_reset,$(FIFO_RESET_FAULTS),FAIL)
	@$(call fifo_formal_check,$(FORMAL_FIFO_DIR)/faults/fifo_mutants,$(FIFO_MUTANT_FAULTS),FAIL)
	@echo "test-formal-fifo: every proof failed on its bad input, as expected"

# the invariants file is generated; this writes it again from the model of the two handshakes
formal-fifo-invariants:
	cd tests/formal/fifo_reset && $(PYTHON) handshake_invariants.py
