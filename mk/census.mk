# ============================================================================
# census.mk : power by group and delay cells for hold
# ============================================================================

# Another build, such as a release's, is read with CENSUS_BUILD=PATH. Every
# step reads its inputs from there and fails on a missing one.
CENSUS_BUILD   ?= $(BUILD)
CENSUS_DIR     ?= $(BUILD)/census
CENSUS_THREADS ?= 2
CENSUS_LEVELS  := fec_slice fec_top
CENSUS_MODES   := func shift
CENSUS_SIGNOFF  = $(CENSUS_BUILD)/signoff/$(1)

# Typical views for power, fast views for hold. The top reads the slice's
# fast timing view from the same build.
CENSUS_TYP_fec_slice  := $(LIB_DIR)/$(SRAM_256X128).lib
CENSUS_TYP_fec_top    := $(LIB_DIR)/$(SRAM_128X64).lib
CENSUS_FAST_fec_slice := $(LIB_DIR)/$(SRAM_256X128).lib
CENSUS_FAST_fec_top    = $(LIB_DIR)/$(SRAM_128X64).lib $(CENSUS_BUILD)/fec_slice/views/fec_slice_fast.lib
CENSUS_BLOCK_fec_slice :=
CENSUS_BLOCK_fec_top    = --block-report $(call CENSUS_SIGNOFF,fec_slice)/report.json

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
.PHONY: census

census-power-%:
	@mkdir -p $(CENSUS_DIR)
	$(PYTHON) scripts/power_groups.py --level $* --netlist $(CENSUS_BUILD)/$*/final.v \
	  --instances $(call CENSUS_SIGNOFF,$*)/power/instances.tsv \
	  --activity $(call CENSUS_SIGNOFF,$*)/activity/activity.tcl \
	  --report $(call CENSUS_SIGNOFF,$*)/report.json $(CENSUS_BLOCK_$*) \
	  --limits signoff/$*.limits.toml --sdc constraints/$*_func.sdc \
	  --liberty $(LIB_TYP) $(CENSUS_TYP_$*) --out $(CENSUS_DIR)/power_$*.rpt

# ----------------------------------------------------------------------------
# Delay cells for hold
# ----------------------------------------------------------------------------
# The cells are listed and their pins traced first. One timing session for
# each mode then finds the worst FF hold path through each cell.
census-hold-%: PNR_THREADS = $(CENSUS_THREADS)
census-hold-%:
	@mkdir -p $(CENSUS_DIR)/logs
	$(PYTHON) scripts/hold_census.py --level $* --netlist $(CENSUS_BUILD)/$*/final.v \
	  --liberty $(LIB_FAST) $(CENSUS_FAST_$*) --list $(CENSUS_DIR)/hold_cells_$*.txt
	for mode in $(CENSUS_MODES); do \
	  env CENSUS_LEVEL=$* CENSUS_MODE=$$mode CENSUS_LIBS="$(LIB_FAST) $(CENSUS_FAST_$*)" \
	    CENSUS_NETLIST=$(CENSUS_BUILD)/$*/final.v CENSUS_SPEF=$(CENSUS_BUILD)/$*/final.spef \
	    CENSUS_SDC=constraints/$*_$$mode.sdc CENSUS_CELLS=$(CENSUS_DIR)/hold_cells_$*.txt \
	    CENSUS_OUT=$(CENSUS_DIR)/hold_$*_$$mode.txt \
	    $(PNR_RUN) flow/hold_census.tcl > $(CENSUS_DIR)/logs/hold_$*_$$mode.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/logs/hold_$*_$$mode.log; rm -f $(CENSUS_DIR)/hold_$*_$$mode.txt; exit 1; }; \
	done
	$(PYTHON) scripts/hold_census.py --level $* --netlist $(CENSUS_BUILD)/$*/final.v \
	  --cells-json $(CENSUS_DIR)/hold_cells_$*.txt.json \
	  --paths $(foreach mode,$(CENSUS_MODES),$(CENSUS_DIR)/hold_$*_$(mode).txt) \
	  --out $(CENSUS_DIR)/hold_$*.rpt

# ----------------------------------------------------------------------------
# Both levels and the block
# ----------------------------------------------------------------------------
census: $(foreach level,$(CENSUS_LEVELS),census-power-$(level) census-hold-$(level))
	set -o pipefail; $(PYTHON) scripts/census_tables.py --dir $(CENSUS_DIR) \
	  | tee $(CENSUS_DIR)/census.rst
