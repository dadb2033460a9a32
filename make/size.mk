# cells, registers and area by rtl unit

SIZE_DIR := build/size
SIZE_SYNTH ?= $(NETLIST)
SIZE_LAYOUT ?= $(FLOW_DIR)/final
SIZE_RUN := $(PYTHON) scripts/size_by_unit.py
SIZE_VIEWS := --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),--liberty $(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib --lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: size-by-unit test-size-by-unit

# the netlists are read as they stand, so that a stale flow is never rebuilt from here
size-by-unit:
	@mkdir -p $(SIZE_DIR)
	$(SIZE_RUN) $(SIZE_SYNTH) $(SIZE_VIEWS) --out $(SIZE_DIR)/synth.txt
	$(SIZE_RUN) $(SIZE_LAYOUT).v $(SIZE_VIEWS) --def $(SIZE_LAYOUT).def --out $(SIZE_DIR)/final.txt

# bad copies of the synthesized netlist, each of which must fail with its own message
SIZE_CASES := unknown_master:no.area.in.the.Liberty.or.LEF.for.cell.master.*sg13g2_a21o_9 \
  two_on_one_line:totals.don.t.add.up \
  cut_short:the.netlist.ends.early

test-size-by-unit:
	@rm -rf $(SIZE_DIR)/cases && mkdir -p $(SIZE_DIR)/cases
	sed '0,/ sg13g2_a21o_1 /s// sg13g2_a21o_9 /' $(NETLIST) > $(SIZE_DIR)/cases/unknown_master.v
	sed 's/^endmodule/  sg13g2_inv_1 extra_0 (.A(tag_valid)); sg13g2_inv_1 extra_1 (.A(tag_valid));\nendmodule/' \
	  $(NETLIST) > $(SIZE_DIR)/cases/two_on_one_line.v
	head -n 200000 $(NETLIST) > $(SIZE_DIR)/cases/cut_short.v
	@for entry in $(SIZE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  $(SIZE_RUN) $(SIZE_DIR)/cases/$$case.v $(SIZE_VIEWS) > $(SIZE_DIR)/cases/$$case.log 2>&1 \
	    && { echo "$$case: size_by_unit passed a bad netlist"; exit 1; }; \
	  grep -E "^size_by_unit: FAIL: .*$$expected" $(SIZE_DIR)/cases/$$case.log \
	    || { echo "$$case: the expected failure is missing"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
