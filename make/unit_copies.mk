# unit benches on a patched copy of the sources, each from the copy's own file list

# closing line of each bench
UNIT_PASS_clocking = ^clocking_tb: PASS$$
UNIT_PASS_count = ^count stage: [0-9]+ reads before writes in flight, 0 errors$$
UNIT_PASS_engine = ^[1-9][0-9]* passed, 0 failed$$
UNIT_PASS_fifo = ^[1-9][0-9]* passed, 0 failed$$
UNIT_PASS_host = ^host_tb: PASS$$
UNIT_PASS_ingress = ^[1-9][0-9]* passed, 0 failed$$

# One shell statement for one bench. The file list's paths are taken below the copy, and a line that is
# not a path of rtl/ or tests/ fails the bench. A bench passes on exit 0 with its closing line and no
# failure line; a failing bench is added to the folder's file failed.
# $(1): copy, $(2): run folder, $(3): name:top of the bench, $(4): simulator command with its models, $(5): plusargs
define unit_copy_bench
	name=$(firstword $(subst :, ,$(3))); top=$(lastword $(subst :, ,$(3))); \
	sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tests/|$(1)/tests/|' $(1)/tests/unit/$$name/*.f > $(2)/$$name.f; \
	begin=$$(date +%s.%N); \
	if grep -vqE '^$(1)/(rtl|tests)/' $(2)/$$name.f; then echo "file list of $$name not read" > $(2)/$$name.log; code=list; \
	else $(4) -f $(2)/$$name.f --top $$top $(5) > $(2)/$$name.log 2>&1; code=$$?; fi; \
	seconds=$$(echo "$$begin $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	if [ "$$code" = 0 ] && grep -qE '$(UNIT_PASS_$(firstword $(subst :, ,$(3))))' $(2)/$$name.log \
	  && ! grep -qE '^ERROR|FAIL|[1-9][0-9]* failed' $(2)/$$name.log; then \
	  echo "unit $$name: passed in $$seconds s, $$(grep -E '$(UNIT_PASS_$(firstword $(subst :, ,$(3))))' $(2)/$$name.log)"; \
	else echo "unit $$name: FAILED (exit $$code) in $$seconds s, see $(2)/$$name.log"; \
	  grep -m 5 -E 'FAIL|ERROR|FATAL|error:' $(2)/$$name.log; echo $$name >> $(2)/failed; fi;
endef

# $(1): copy, $(2): run folder, $(3): benches as name:top, $(4): simulator command, $(5): plusargs
define unit_copy_benches
	@rm -rf $(2) && mkdir -p $(2)
	@test -n "$(strip $(3))" || { echo "$@: no bench to run"; exit 1; }
	@$(foreach bench,$(3),$(call unit_copy_bench,$(1),$(2),$(bench),$(4),$(5)))
endef

# $(1): run folder, $(2): benches
define unit_copy_verdict
	@if [ -s $(1)/failed ]; then echo "$@: $$(wc -l < $(1)/failed) of $(words $(2)) benches failed"; exit 1; fi
	@echo "$@: passed, $(foreach bench,$(2),$(firstword $(subst :, ,$(bench))))"
endef
