# metal, Activ and GatPoly fill of the routed layout, and a bound on its effect on timing

FILL_THREADS := 6
FILLED_GDS := $(FLOW_DIR)/filled.gds
FILL_SHAPES := $(FLOW_DIR)/fill_shapes.txt
FILL_CASES := $(FLOW_DIR)/cases

.PHONY: metal-fill test-metal-fill fill-timing-bound

metal-fill: $(FILLED_GDS)

# the list of metal fill shapes is written with the GDS
$(FILLED_GDS): $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def flow/metal_fill.py
	@mkdir -p $(LOGS)
	FILL_THREADS=$(FILL_THREADS) $(PYTHON) flow/metal_fill.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $@ $(FILL_SHAPES) \
	  > $(LOGS)/metal_fill.log 2>&1 || (tail -20 $(LOGS)/metal_fill.log; exit 1)
	@grep -E "^metal_fill: (density|[0-9]+ tiles)" $(LOGS)/metal_fill.log

# the fill of a layout whose keep-out is stretched over the whole die must fail the density check
test-metal-fill: $(FLOW_DIR)/final.gds
	@mkdir -p $(FILL_CASES)
	sed -e '/^BLOCKAGES/,/^END BLOCKAGES/s/^\( *- LAYER Metal[0-9] RECT\) ( [0-9]* [0-9]* )/\1 ( 0 0 )/' \
	  $(FLOW_DIR)/final.def > $(FILL_CASES)/keepout_over_die.def
	@FILL_THREADS=$(FILL_THREADS) $(PYTHON) flow/metal_fill.py $(FLOW_DIR)/final.gds $(FILL_CASES)/keepout_over_die.def \
	  $(FILL_CASES)/keepout_over_die.gds > $(FILL_CASES)/keepout_over_die.log 2>&1 \
	  && { echo "metal_fill passed a die without room for fill"; exit 1; }; \
	  grep -E "^metal_fill: FAIL Metal1 global" $(FILL_CASES)/keepout_over_die.log || { echo "the expected failure is missing"; exit 1; }; \
	  echo "keepout_over_die: failed as expected"

# Extraction with and without the fill, the fill as one grounded net, then setup at the slow corner and
# hold at the fast one in each mode, one session each, and the changes by endpoint.
FILL_BOUND_DIR ?= build/fill-bound
FILL_BOUND_LAYOUT ?= $(FLOW_DIR)/final.def
FILL_BOUND_SHAPES_FILE ?= $(FILL_SHAPES)
FILL_BOUND_JOBS := 6
FILL_BOUND_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach case,base fill,$(mode)_$(corner)_$(case))))
FILL_BOUND_ENV := THREADS=1 FILL_BOUND_DIR=$(FILL_BOUND_DIR) FILL_BOUND_DEF=$(FILL_BOUND_LAYOUT) FILL_BOUND_SHAPES=$(FILL_BOUND_SHAPES_FILE)
FILL_BOUND_OPENROAD := openroad -no_splash -no_init -threads 1 -exit scripts/fill_timing_bound.tcl

fill-timing-bound: $(FILLED_GDS) scripts/fill_timing_bound.tcl
	@rm -rf $(FILL_BOUND_DIR) && mkdir -p $(FILL_BOUND_DIR)
	@printf '%s\n' base fill | $(FILL_BOUND_ENV) xargs -P 2 -I {} sh -c \
	  'FILL_BOUND_STEP=extract FILL_BOUND_CASE=$$0 $(FILL_BOUND_OPENROAD) > $(FILL_BOUND_DIR)/extract_$$0.log 2>&1 \
	    || { tail -5 $(FILL_BOUND_DIR)/extract_$$0.log; exit 1; }' {}
	@printf '%s\n' $(FILL_BOUND_RUNS) | $(FILL_BOUND_ENV) xargs -P $(FILL_BOUND_JOBS) -I {} sh -c \
	  'run=$$0; FILL_BOUND_STEP=time FILL_BOUND_MODE=$${run%%_*} FILL_BOUND_CASE=$${run##*_} \
	    FILL_BOUND_CORNER=$$(echo $$run | cut -d_ -f2) $(FILL_BOUND_OPENROAD) > $(FILL_BOUND_DIR)/$$run.log 2>&1 \
	    || { tail -5 $(FILL_BOUND_DIR)/$$run.log; exit 1; }' {}
	@$(FILL_BOUND_ENV) FILL_BOUND_STEP=compare $(FILL_BOUND_OPENROAD) > $(FILL_BOUND_DIR)/compare.log 2>&1 \
	  || { tail -5 $(FILL_BOUND_DIR)/compare.log; exit 1; }
	@grep "^fill_timing_bound: " $(FILL_BOUND_DIR)/compare.log
