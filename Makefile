# ============================================================================
# Makefile : Kongur-FEC implementation flow
# ============================================================================

include tools/tools.mk

RELEASE      := 1.5
BUILD        := build
SHELL        := /bin/bash
PYTHON       ?= python3

.PHONY: all
all: place-slice place-top

.SECONDEXPANSION:
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# LVT is the main threshold, and SLVT may take up to 35% of the cells. Layout
# reads both, synthesis LVT alone.
VT_TAGS       := LVT SLVT
SYNTH_VT_TAGS ?= LVT
lib_set        = $(foreach vt,$(2), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export PLATFORM_DIR
export TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export LIB_SLOW    := $(call lib_set,SS,$(VT_TAGS))
export LIB_FAST    := $(call lib_set,FF,$(VT_TAGS))
export LIB_TYP     := $(call lib_set,TT,$(VT_TAGS))
export RC_SCRIPT   := $(PLATFORM_DIR)/setRC.tcl
export SDC_HELPER_DIR := /opt/signoff
export FLOW_TOOL_SETUP

# Small x0.33 to x0.67 cells crowd the pins, SDF and ICG cells come only from
# the scan step and the RTL, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SRAM_256X128  := fakeram_256x128
SRAM_128X64   := fakeram7_128x64

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
COMMON_RTL   := rtl/common/fec_pkg.sv $(filter-out rtl/common/fec_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

SLICE_DIR    := $(BUILD)/fec_slice
TOP_DIR      := $(BUILD)/fec_top
SLICE_VIEWS  := $(SLICE_DIR)/views

# Synthesis of the top takes the slice as a black box of its RTL ports, so
# that it can run beside the slice flow. Layout then reads the routed
# slice's abstract and its timing views.
RTL_fec_slice        := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
MACRO_LEFS_fec_slice := $(PLATFORM_DIR)/lef/$(SRAM_256X128).lef
MACRO_SLOW_fec_slice := $(LIB_DIR)/$(SRAM_256X128).lib
MACRO_FAST_fec_slice := $(LIB_DIR)/$(SRAM_256X128).lib
MACRO_TYP_fec_slice  := $(LIB_DIR)/$(SRAM_256X128).lib
SYNTH_RTL_fec_slice  := $(RTL_fec_slice)
SYNTH_LEFS_fec_slice := $(MACRO_LEFS_fec_slice)
SYNTH_LIBS_fec_slice := $(MACRO_SLOW_fec_slice)
BOXES_fec_slice      :=
DEPS_fec_slice       :=
KEYS_fec_slice       :=

RTL_fec_top          := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
MACRO_LEFS_fec_top   := $(PLATFORM_DIR)/lef/$(SRAM_128X64).lef $(SLICE_VIEWS)/fec_slice.lef
MACRO_SLOW_fec_top   := $(LIB_DIR)/$(SRAM_128X64).lib $(SLICE_VIEWS)/fec_slice_slow.lib
MACRO_FAST_fec_top   := $(LIB_DIR)/$(SRAM_128X64).lib $(SLICE_VIEWS)/fec_slice_fast.lib
MACRO_TYP_fec_top    := $(LIB_DIR)/$(SRAM_128X64).lib $(SLICE_VIEWS)/fec_slice_typ.lib
SYNTH_RTL_fec_top    := $(RTL_fec_top) rtl/slice/fec_slice.sv
SYNTH_LEFS_fec_top   := $(PLATFORM_DIR)/lef/$(SRAM_128X64).lef
SYNTH_LIBS_fec_top   := $(LIB_DIR)/$(SRAM_128X64).lib
BOXES_fec_top        := fec_slice
DEPS_fec_top         := $(SLICE_VIEWS)/views.done
KEYS_fec_top         := $(SLICE_VIEWS)/views.key

level_env = DESIGN=$(1) LEVEL=$(1) \
            RTL_FILES="$(RTL_$(1))" \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" \
            MACRO_LIBS_SLOW="$(MACRO_SLOW_$(1))" \
            MACRO_LIBS_FAST="$(MACRO_FAST_$(1))" \
            MACRO_LIBS_TYP="$(MACRO_TYP_$(1))" \
            SDC_FUNC=constraints/$(1)_func.sdc \
            SDC_SHIFT=constraints/$(1)_shift.sdc \
            FLOW_SETTINGS=flow/settings/$(1).tcl \
            ECO_DIR=eco/$(1)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# Each key is worked out when make starts and rewritten only when the content
# of its inputs changes, so that a stage runs again only from the first stage
# whose inputs changed. A key holds the key of the stage before it.
stage_key = $(shell $(PYTHON) scripts/stage_key.py $(BUILD)/$(1)/$(2).key \
              --text "$(TOOL_VERSIONS) $(5)" --settings flow/settings/$(1).tcl \
              --sections common "$(3)" --files $(4))
layout_inputs = flow/open.tcl $(FLOW_TOOL_SETUP) constraints/$(1)_func.sdc

level_keys = \
  $(call stage_key,$(1),1_synth,synthesis,$(SYNTH_RTL_$(1)) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc, \
         $(SYNTH_VT_TAGS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SYNTH_LEFS_$(1)) $(SYNTH_LIBS_$(1)) $(BOXES_$(1))) \
  $(call stage_key,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/1_synth.key flow/floorplan.tcl \
         $(call layout_inputs,$(1)) $(KEYS_$(1))) \
  $(call stage_key,$(1),3_macros,macros,$(BUILD)/$(1)/2_floorplan.key flow/macros.tcl $(call layout_inputs,$(1))) \
  $(call stage_key,$(1),4_pins,pins,$(BUILD)/$(1)/3_macros.key flow/pins.tcl $(call layout_inputs,$(1))) \
  $(call stage_key,$(1),5_pdn,power grid,$(BUILD)/$(1)/4_pins.key flow/pdn.tcl $(call layout_inputs,$(1))) \
  $(call stage_key,$(1),6_scan,scan,$(BUILD)/$(1)/5_pdn.key flow/scan.tcl $(call layout_inputs,$(1))) \
  $(call stage_key,$(1),7_place,placement,$(BUILD)/$(1)/6_scan.key flow/place.tcl $(call layout_inputs,$(1)))

backend_inputs = flow/backend.tcl $(call layout_inputs,$(1))

backend_keys = \
  $(call stage_key,$(1),8_cts,clock tree,$(BUILD)/$(1)/7_place.key flow/cts.tcl flow/restitch.tcl \
         $(call backend_inputs,$(1))) \
  $(call stage_key,$(1),9_grt,routing,$(BUILD)/$(1)/8_cts.key flow/route.tcl \
         $(call backend_inputs,$(1)),global) \
  $(call stage_key,$(1),10_route,routing,$(BUILD)/$(1)/9_grt.key flow/route.tcl \
         $(call backend_inputs,$(1)),detailed) \
  $(call stage_key,$(1),11_eco,eco,$(BUILD)/$(1)/10_route.key flow/eco.tcl flow/extract.tcl \
         $(call backend_inputs,$(1)) $(wildcard eco/$(1)/*.tcl)) \
  $(call stage_key,$(1),final,finish,$(BUILD)/$(1)/11_eco.key flow/finish.tcl \
         $(call backend_inputs,$(1))) \
  $(call stage_key,$(1),views/views,views,$(BUILD)/$(1)/final.key flow/abstract.tcl flow/extract.tcl \
         $(call layout_inputs,$(1)))

# The top's layout starts from the slice's views, so its keys come last.
SLICE_KEYS    := $(call level_keys,fec_slice) $(call backend_keys,fec_slice)
TOP_KEYS      := $(call level_keys,fec_top) $(call backend_keys,fec_top)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RUN_TIME = /usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o $(dir $@)logs/times.log

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.key
	@mkdir -p $(dir $@)logs $(dir $@)synth
	@echo "synthesis $*" >> $(dir $@)logs/times.log
	$(RUN_TIME) env $(call level_env,$*) SYNTH_DIR=$(dir $@)synth \
	  RTL_FILES="$(SYNTH_RTL_$*)" MACRO_LEFS="$(SYNTH_LEFS_$*)" MACRO_LIBS_SLOW="$(SYNTH_LIBS_$*)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_SDC=constraints/$*_func.sdc SYNTH_BLACKBOXES="$(BOXES_$*)" \
	  LIB_SLOW="$(call lib_set,SS,$(SYNTH_VT_TAGS))" CELL_LEFS="$(CELL_LEFS)" \
	  $(SYNTH_RUN) > $(dir $@)logs/1_synth.log 2>&1 \
	  || { tail -20 $(dir $@)logs/1_synth.log; exit 1; }
	cp $(dir $@)synth/netlist.v $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1): stage script, $(2): database read
layout_stage = @mkdir -p $(dir $@)logs $(dir $@)reports; \
	echo "$(basename $(notdir $@)) $*" >> $(dir $@)logs/times.log; \
	$(RUN_TIME) env $(call level_env,$*) FLOW_IN=$(2) FLOW_OUT=$@ \
	  FLOW_REPORTS=$(dir $@)reports FLOW_SCAN_FREE=1 \
	  $(PNR_RUN) flow/$(1).tcl > $(dir $@)logs/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -30 $(dir $@)logs/$(basename $(notdir $@)).log; rm -f $@; exit 1; }

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.key $(BUILD)/%/1_synth.v $$(DEPS_$$*)
	$(call layout_stage,floorplan,$(BUILD)/$*/1_synth.v)

$(BUILD)/%/3_macros.odb: $(BUILD)/%/3_macros.key $(BUILD)/%/2_floorplan.odb
	$(call layout_stage,macros,$(BUILD)/$*/2_floorplan.odb)

$(BUILD)/%/4_pins.odb: $(BUILD)/%/4_pins.key $(BUILD)/%/3_macros.odb
	$(call layout_stage,pins,$(BUILD)/$*/3_macros.odb)

$(BUILD)/%/5_pdn.odb: $(BUILD)/%/5_pdn.key $(BUILD)/%/4_pins.odb
	$(call layout_stage,pdn,$(BUILD)/$*/4_pins.odb)

$(BUILD)/%/6_scan.odb: $(BUILD)/%/6_scan.key $(BUILD)/%/5_pdn.odb
	$(call layout_stage,scan,$(BUILD)/$*/5_pdn.odb)

$(BUILD)/%/7_place.odb: $(BUILD)/%/7_place.key $(BUILD)/%/6_scan.odb
	$(call layout_stage,place,$(BUILD)/$*/6_scan.odb)

# ----------------------------------------------------------------------------
# Named targets
# ----------------------------------------------------------------------------
.PHONY: synth-slice floorplan-slice place-slice
.PHONY: synth-top floorplan-top place-top check-layout pictures

synth-slice:     $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/5_pdn.odb
place-slice:     $(SLICE_DIR)/7_place.odb

synth-top:       $(TOP_DIR)/1_synth.v
floorplan-top:   $(TOP_DIR)/5_pdn.odb
place-top:       $(TOP_DIR)/7_place.odb

# Layout pictures of the placed levels
PICTURE_RESOLUTION_fec_slice := 0.25
PICTURE_RESOLUTION_fec_top   := 0.25

$(BUILD)/%/reports/place.png: $(BUILD)/%/7_place.odb
	env $(call level_env,$*) PICTURE_DEF=$(BUILD)/$*/7_place.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

pictures: $(SLICE_DIR)/reports/place.png $(TOP_DIR)/reports/place.png

# Floorplan and scan targets of each placed level, each check first shown
# to catch broken copies of the layout
check-layout: $(SLICE_DIR)/7_place.odb $(TOP_DIR)/7_place.odb
	$(PYTHON) scripts/check_layout.py --selftest --level fec_slice --dir $(SLICE_DIR)
	$(PYTHON) scripts/check_layout.py --level fec_slice --dir $(SLICE_DIR)
	$(PYTHON) scripts/check_layout.py --selftest --level fec_top --dir $(TOP_DIR)
	$(PYTHON) scripts/check_layout.py --level fec_top --dir $(TOP_DIR)

# A script of one's own on a saved stage, for example
# make run-fec_slice SCRIPT=my.tcl DB=build/fec_slice/7_place.odb OUT=build/try
run-%:
	@mkdir -p $(OUT)
	env $(call level_env,$*) FLOW_IN=$(DB) FLOW_OUT=$(OUT)/out.odb FLOW_REPORTS=$(OUT) \
	  FLOW_SCAN_FREE=1 $(PNR_RUN) $(SCRIPT)


include mk/verify.mk
include mk/scan.mk
include tools/equiv.mk
include mk/backend.mk
include model/murphi/model.mk
include tools/fourstate.mk
include tools/banks.mk
include mk/flat.mk
include mk/census.mk
