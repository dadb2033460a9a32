# Nets that the router's last repair (route_eco) still flags as open to a flip by switching neighbours
# (RSZ-9970 counts them, RSZ-9971 names one). The part's layout must end with none; the log must show
# that the repair ran its checks.
CROSSTALK_LOG ?= $(LP_DIR)/logs/route_eco.log
CROSSTALK_CASES := build/lowpower-crosstalk-cases

.PHONY: lowpower-crosstalk-flags test-lowpower-crosstalk-flags

lowpower-crosstalk-flags:
	@test -f $(CROSSTALK_LOG) || { echo "$@: $(CROSSTALK_LOG) is missing"; exit 1; }
	@grep -q "RSZ-9972\|RSZ-9967" $(CROSSTALK_LOG) || { echo "$@: no repair report in $(CROSSTALK_LOG)"; exit 1; }
	@flags=$$(grep -E "RSZ-9970|RSZ-9971" $(CROSSTALK_LOG) | cut -c 1-200); \
	if [ -n "$$flags" ]; then echo "$$flags"; \
	  echo "$@: FAIL: nets still flagged after the last repair in $(CROSSTALK_LOG)"; exit 1; fi
	@echo "$@: no net flagged after the last repair in $(CROSSTALK_LOG)"

# a copy of the log with a flagged reset net added, and one without the repair's report
test-lowpower-crosstalk-flags:
	@test -f $(CROSSTALK_LOG) || { echo "$@: $(CROSSTALK_LOG) is missing"; exit 1; }
	@rm -rf $(CROSSTALK_CASES) && mkdir -p $(CROSSTALK_CASES)
	@{ cat $(CROSSTALK_LOG); echo "[WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins: fifo_reset_root may move by 0.63 of the supply."; } \
	  > $(CROSSTALK_CASES)/flagged.log
	@grep -v "RSZ-9972\|RSZ-9967" $(CROSSTALK_LOG) > $(CROSSTALK_CASES)/unreported.log
	@for entry in flagged:FAIL..nets.still.flagged unreported:no.repair.report; do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  $(MAKE) --no-print-directory lowpower-crosstalk-flags CROSSTALK_LOG=$(CROSSTALK_CASES)/$$case.log > $(CROSSTALK_CASES)/$$case.out 2>&1 \
	    && { echo "$$case: the check passed a bad log"; exit 1; }; \
	  grep -E "$$expected" $(CROSSTALK_CASES)/$$case.out > /dev/null || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
