# ============================================================================
# flat.mk : flat timing, clock arrival and cell mix of the block
# ============================================================================

FLAT_DIR           := $(BUILD)/flat
FLAT_THREADS       ?= 4

# The routed levels. A trial on a placed top can name its netlist and leave
# FLAT_TOP_SPEF empty, and the checks then fail on the missing parasitics.
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF      ?= $(TOP_DIR)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/final.spef

FLAT_RUNS          := func_SS func_FF shift_SS shift_FF
FLAT_CORNERS       := SS TT FF

flat_inputs = flow/flat_open.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
              $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
flat_env    = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
              FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
              FLAT_MACRO_LIBS="$(LIB_DIR)/$(SRAM_256X128).lib $(LIB_DIR)/$(SRAM_128X64).lib" \
              FLAT_REPORTS=$(FLAT_DIR)
flat_mode   = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session for each mode and corner
$(FLAT_DIR)/timing_%.rpt: PNR_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/timing_%.rpt: flow/flat_timing.tcl $(flat_inputs) \
                          constraints/fec_top_$$(call flat_mode,$$*).sdc
	@mkdir -p $(FLAT_DIR)/logs
	env $(flat_env) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_SDC=constraints/fec_top_$(call flat_mode,$*).sdc \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/timing_$*.log; rm -f $@; exit 1; }

# Clock arrival in functional mode, one session for each corner
$(FLAT_DIR)/clock_arrival_%.rpt: PNR_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/clock_arrival_%.rpt: flow/clock_arrival.tcl $(flat_inputs) constraints/fec_top_func.sdc
	@mkdir -p $(FLAT_DIR)/logs
	env $(flat_env) FLAT_MODE=func FLAT_CORNER=$* FLAT_SDC=constraints/fec_top_func.sdc \
	  $(PNR_RUN) flow/clock_arrival.tcl > $(FLAT_DIR)/logs/clock_arrival_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/clock_arrival_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each check is first shown to catch doctored copies of its own inputs.
.PHONY: flat-timing clock-arrival cell-mix

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing_$(run).rpt)
	$(PYTHON) scripts/flat_timing.py --selftest --dir $(FLAT_DIR) --runs $(FLAT_RUNS)
	set -o pipefail; $(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR) --runs $(FLAT_RUNS) \
	  | tee $(FLAT_DIR)/flat_timing.txt

clock-arrival: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_arrival_$(corner).rpt)
	$(PYTHON) scripts/clock_arrival.py --selftest --dir $(FLAT_DIR) --corners $(FLAT_CORNERS)
	set -o pipefail; $(PYTHON) scripts/clock_arrival.py --dir $(FLAT_DIR) --corners $(FLAT_CORNERS) \
	  | tee $(FLAT_DIR)/clock_arrival.txt

cell-mix: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/cell_mix.py --selftest --top $(FLAT_TOP_NETLIST) --slice $(FLAT_SLICE_NETLIST)
	set -o pipefail; $(PYTHON) scripts/cell_mix.py --top $(FLAT_TOP_NETLIST) \
	  --slice $(FLAT_SLICE_NETLIST) | tee $(FLAT_DIR)/cell_mix.txt

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each level is timed against its own port budgets, setup at SS and hold at
# FF. The slice runs alone and the block's ports run on the flat block.
BUDGET_DIR         := $(BUILD)/budgets
BUDGET_RUNS        := fec_slice_SS fec_slice_FF fec_top_SS fec_top_FF

$(BUDGET_DIR)/budget_fec_slice_%.rpt: PNR_THREADS = $(FLAT_THREADS)
$(BUDGET_DIR)/budget_fec_slice_%.rpt: flow/budget_timing.tcl constraints/fec_slice_func.sdc \
                                      $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
	@mkdir -p $(BUDGET_DIR)/logs
	env BUDGET_LEVEL=fec_slice BUDGET_CORNER=$* BUDGET_REPORTS=$(BUDGET_DIR) \
	  BUDGET_NETLIST=$(FLAT_SLICE_NETLIST) BUDGET_SPEF=$(FLAT_SLICE_SPEF) \
	  BUDGET_SDC=constraints/fec_slice_func.sdc BUDGET_MACRO_LIBS="$(LIB_DIR)/$(SRAM_256X128).lib" \
	  $(PNR_RUN) flow/budget_timing.tcl > $(BUDGET_DIR)/logs/budget_fec_slice_$*.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/logs/budget_fec_slice_$*.log; rm -f $@; exit 1; }

$(BUDGET_DIR)/budget_fec_top_%.rpt: PNR_THREADS = $(FLAT_THREADS)
$(BUDGET_DIR)/budget_fec_top_%.rpt: flow/budget_timing.tcl $(flat_inputs) constraints/fec_top_func.sdc
	@mkdir -p $(BUDGET_DIR)/logs
	env $(flat_env) FLAT_MODE=func FLAT_CORNER=$* \
	  FLAT_SDC=constraints/fec_top_func.sdc \
	  BUDGET_LEVEL=fec_top BUDGET_CORNER=$* BUDGET_REPORTS=$(BUDGET_DIR) \
	  $(PNR_RUN) flow/budget_timing.tcl > $(BUDGET_DIR)/logs/budget_fec_top_$*.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/logs/budget_fec_top_$*.log; rm -f $@; exit 1; }

.PHONY: budgets

budgets: $(foreach run,$(BUDGET_RUNS),$(BUDGET_DIR)/budget_$(run).rpt)
	$(PYTHON) scripts/budget_table.py --selftest --dir $(BUDGET_DIR) --runs $(BUDGET_RUNS)
	set -o pipefail; $(PYTHON) scripts/budget_table.py --dir $(BUDGET_DIR) --runs $(BUDGET_RUNS) \
	  | tee $(BUDGET_DIR)/budget_table.txt
