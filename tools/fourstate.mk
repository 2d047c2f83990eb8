# ============================================================================
# fourstate.mk : four-state simulation of fec_top after reset
# ============================================================================

FOURSTATE_OUT     := $(BUILD)/fourstate
FOURSTATE_BENCH   := tb/fec_fourstate_tb.sv
FOURSTATE_MEMORY  := $(sort $(wildcard rtl/mem_models/*.sv))

# Packages ahead of the modules that import them
FOURSTATE_RTL     := $(COMMON_RTL) rtl/top/fec_dec_pkg.sv \
                     $(sort $(wildcard rtl/slice/*.sv)) \
                     $(filter-out rtl/top/fec_dec_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
                     $(FOURSTATE_MEMORY) tb/models/kit_cells.sv

# Four states are the simulator's default, so every register and memory word
# starts unknown. The caller appends the bench top, a file list and plusargs.
FOURSTATE_SIM      = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top
FOURSTATE_GATE_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --top

# Both resets at their minimum length release the core first. The second run
# holds the core reset for 100 cycles, so that the APB side leaves reset first.
FOURSTATE_LATE_CORE := --name late_core --plusarg +core_reset_cycles=100

fourstate_rtl = $(PYTHON) scripts/fourstate.py --bench $(FOURSTATE_BENCH) --work $(FOURSTATE_OUT)/rtl \
  --simulator "$(FOURSTATE_SIM)" --source $(FOURSTATE_RTL)

fourstate_netlist = $(PYTHON) scripts/fourstate.py --bench $(FOURSTATE_BENCH) --work $(FOURSTATE_OUT)/netlist \
  --simulator "$(FOURSTATE_GATE_SIM)" \
  --netlist $(TOP_DIR)/$(FINAL_STAGE).v --netlist $(SLICE_DIR)/$(FINAL_STAGE).v \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  $(foreach model,$(FOURSTATE_MEMORY),--memory-model $(model))

.PHONY: fourstate fourstate-netlist

# The check first runs on a copy of the RTL with one reset taken out, which
# must fail
fourstate:
	$(fourstate_rtl) --selftest
	$(fourstate_rtl)
	$(fourstate_rtl) $(FOURSTATE_LATE_CORE)

# On the netlist the broken copy leaves one flop's data input open
fourstate-netlist: $(TOP_DIR)/$(FINAL_STAGE).odb $(SLICE_DIR)/$(FINAL_STAGE).odb
	$(fourstate_netlist) --selftest
	$(fourstate_netlist)
	$(fourstate_netlist) $(FOURSTATE_LATE_CORE)
