# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against its RTL
# ============================================================================

# Last stage that writes a netlist
FINAL_STAGE   ?= final

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800
EQUIV_OUT     := $(BUILD)/equiv

# The reference reads what synthesis read, with the same boxes, so the slice
# enters the top as a box and is proved on its own. The scan outputs leave
# both designs, and scan_en is held low.
# $(1): level, $(2): suffix of the work folder
equiv_job = $(PYTHON) $(TOOLS_DIR)/equiv_job.py --top $(1) \
  --netlist $(BUILD)/$(1)/$(FINAL_STAGE).v --stages $(BUILD)/$(1)/synth/stages \
  --rtl $(SYNTH_RTL_$(1)) --blackbox $(BOXES_$(1)) \
  --lib $(LIB_SLOW) --macro-lib $(SYNTH_LIBS_$(1)) \
  --sdc constraints/$(1)_func.sdc --constant scan_en=0 --scan-output scan_out \
  --checker "$(EQUIV_RUN)" --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
  --work $(EQUIV_OUT)/$(1)$(2)

.PHONY: equiv-slice equiv-top equiv-selftest

equiv-slice: $(SLICE_DIR)/$(FINAL_STAGE).odb
	$(call equiv_job,fec_slice)

equiv-top: $(TOP_DIR)/$(FINAL_STAGE).odb
	$(call equiv_job,fec_top)

# One XOR2 of the slice netlist turned into XNOR2 must end as not equivalent
equiv-selftest: $(SLICE_DIR)/$(FINAL_STAGE).odb
	$(call equiv_job,fec_slice,.selftest) --mutate
