# targets table of the README, from the recorded figures and the run records
README_TABLE_DIR := build/readme-table
README_TABLE_CASES := $(README_TABLE_DIR)/cases

.PHONY: readme-table readme-table-check test-readme-table

readme-table:
	$(PYTHON) scripts/targets_table.py

readme-table-check:
	$(PYTHON) scripts/targets_table.py --check

# an edited figure, a release-1.1 figure left out and a release-1.3 figure without its commit must each fail
test-readme-table:
	@rm -rf $(README_TABLE_CASES) && mkdir -p $(README_TABLE_CASES)
	@sed '/^\.\. targets table:/,/^\.\. end of the targets table/ s/^     - 1\.414$$/     - 1.415/' README.rst \
	  > $(README_TABLE_CASES)/edited.rst
	@! cmp -s README.rst $(README_TABLE_CASES)/edited.rst || { echo "test-readme-table: no figure was edited"; exit 1; }
	@$(PYTHON) scripts/targets_table.py --check --readme $(README_TABLE_CASES)/edited.rst > $(README_TABLE_CASES)/edited.log 2>&1 \
	  && { echo "edited: --check passed an edited table"; exit 1; }; \
	  grep "^targets_table: FAIL: the table in .* differs" $(README_TABLE_CASES)/edited.log \
	    || { echo "edited: the expected failure is missing"; tail -5 $(README_TABLE_CASES)/edited.log; exit 1; }; \
	  echo "edited: failed as expected"
	@grep -v "^badile_mtc_eco1,setup_slack_ns," runs/signoff.csv > $(README_TABLE_CASES)/missing.csv
	@cp README.rst $(README_TABLE_CASES)/missing.rst
	@$(PYTHON) scripts/targets_table.py --figures $(README_TABLE_CASES)/missing.csv --readme $(README_TABLE_CASES)/missing.rst \
	  > $(README_TABLE_CASES)/missing.log 2>&1 && { echo "missing: a figure was left out and the table was written"; exit 1; }; \
	  grep "^targets_table: FAIL: .* has no setup_slack_ns of badile_mtc_eco1" $(README_TABLE_CASES)/missing.log \
	    || { echo "missing: the expected failure is missing"; tail -5 $(README_TABLE_CASES)/missing.log; exit 1; }; \
	  cmp -s README.rst $(README_TABLE_CASES)/missing.rst || { echo "missing: the copy was written"; exit 1; }; \
	  echo "missing: failed as expected"
	@{ cat runs/signoff.csv; echo "badile_mtc_lp,setup_slack_ns,0.5"; } > $(README_TABLE_CASES)/uncommitted.csv
	@cp README.rst $(README_TABLE_CASES)/uncommitted.rst
	@$(PYTHON) scripts/targets_table.py --figures $(README_TABLE_CASES)/uncommitted.csv --readme $(README_TABLE_CASES)/uncommitted.rst \
	  > $(README_TABLE_CASES)/uncommitted.log 2>&1 && { echo "uncommitted: release 1.3 was written without a commit"; exit 1; }; \
	  grep "^targets_table: FAIL: release 1.3 has figures .* but names no commit" $(README_TABLE_CASES)/uncommitted.log \
	    || { echo "uncommitted: the expected failure is missing"; tail -5 $(README_TABLE_CASES)/uncommitted.log; exit 1; }; \
	  echo "uncommitted: failed as expected"
