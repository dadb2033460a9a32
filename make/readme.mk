# targets table of the README, from the recorded figures and the run records
README_TABLE_DIR := build/readme-table
README_TABLE_CASES := $(README_TABLE_DIR)/cases

.PHONY: readme-table readme-table-check test-readme-table

readme-table:
	$(PYTHON) scripts/targets_table.py

readme-table-check:
	$(PYTHON) scripts/targets_table.py --check

# an edited figure, a release-1.1 figure left out, figures of a configuration that is no release and a table
# of runs without release 1.1's run must each fail
test-readme-table:
	@rm -rf $(README_TABLE_CASES) && mkdir -p $(README_TABLE_CASES)
	@sed '/^\.\. targets table:/,/^\.\. end of the targets table/ s/^\(   "Setup slack[^"]*", "[^"]*", \)"1\.414"/\1"1.415"/' \
	  README.rst > $(README_TABLE_CASES)/edited.rst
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
	@{ cat runs/signoff.csv; echo "badile_mtc_next,setup_slack_ns,0.5"; } > $(README_TABLE_CASES)/unknown.csv
	@cp README.rst $(README_TABLE_CASES)/unknown.rst
	@$(PYTHON) scripts/targets_table.py --figures $(README_TABLE_CASES)/unknown.csv --readme $(README_TABLE_CASES)/unknown.rst \
	  > $(README_TABLE_CASES)/unknown.log 2>&1 && { echo "unknown: figures of no release were written"; exit 1; }; \
	  grep "^targets_table: FAIL: .* holds badile_mtc_next, which is no release of the table" $(README_TABLE_CASES)/unknown.log \
	    || { echo "unknown: the expected failure is missing"; tail -5 $(README_TABLE_CASES)/unknown.log; exit 1; }; \
	  echo "unknown: failed as expected"
	@sed 's/^   \* - eco1$$/   * - eco1 renamed/' runs/README.rst > $(README_TABLE_CASES)/runs.rst
	@! cmp -s runs/README.rst $(README_TABLE_CASES)/runs.rst || { echo "test-readme-table: no run was renamed"; exit 1; }
	@cp README.rst $(README_TABLE_CASES)/runs-readme.rst
	@$(PYTHON) scripts/targets_table.py --runs $(README_TABLE_CASES)/runs.rst --readme $(README_TABLE_CASES)/runs-readme.rst \
	  > $(README_TABLE_CASES)/runs.log 2>&1 && { echo "runs: a release's run is not listed and the table was written"; exit 1; }; \
	  grep "^targets_table: FAIL: .* lists no run 'eco1' of release 1.1" $(README_TABLE_CASES)/runs.log \
	    || { echo "runs: the expected failure is missing"; tail -5 $(README_TABLE_CASES)/runs.log; exit 1; }; \
	  echo "runs: failed as expected"
