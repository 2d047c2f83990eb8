# ============================================================================
# scan.mk : scan shift simulation of each placed level
# ============================================================================

# Last stage that writes a netlist
FINAL_STAGE   ?= final

SCAN_OUT      := $(BUILD)/equiv/scan
CELL_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := rtl/mem_models/fakeram_256x128.sv rtl/mem_models/fakeram7_128x64.sv

# $(1): level, $(2): further options
scan_shift = $(PYTHON) scripts/scan_shift.py --top $(1) \
  --netlist $(BUILD)/$(1)/$(FINAL_STAGE).v $(2) \
  $(foreach model,$(MEMORY_MODELS),--memory-model $(model)) \
  --cell-models $(CELL_MODELS) --report $(BUILD)/$(1)/reports/scan_chains.txt \
  --simulator "$(GATE_SIM_RUN)" --work $(SCAN_OUT)/$(1)

.PHONY: scan-slice scan-top

# Each level is first run on a copy with one scan input cut, which must fail
scan-slice: $(SLICE_DIR)/$(FINAL_STAGE).odb
	$(call scan_shift,fec_slice) --selftest
	$(call scan_shift,fec_slice)

scan-top: $(TOP_DIR)/$(FINAL_STAGE).odb $(SLICE_DIR)/$(FINAL_STAGE).odb
	$(call scan_shift,fec_top,--block-netlist $(SLICE_DIR)/$(FINAL_STAGE).v) --selftest
	$(call scan_shift,fec_top,--block-netlist $(SLICE_DIR)/$(FINAL_STAGE).v)
