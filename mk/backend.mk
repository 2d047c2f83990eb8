# ============================================================================
# backend.mk : clock tree, routing, ECO, fill, GDS and hand-off views
# ============================================================================

HANDOFF_DIR := $(SLICE_DIR)/handoff

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
backend_inputs = flow/backend.tcl $(call layout_inputs,$(1))

backend_keys = \
  $(call stage_key,$(1),8_cts,clock tree,$(BUILD)/$(1)/7_place.key flow/cts.tcl \
         $(call backend_inputs,$(1))) \
  $(call stage_key,$(1),9_grt,routing,$(BUILD)/$(1)/8_cts.key flow/route.tcl \
         $(call backend_inputs,$(1)),global) \
  $(call stage_key,$(1),10_route,routing,$(BUILD)/$(1)/9_grt.key flow/route.tcl \
         $(call backend_inputs,$(1)),detailed) \
  $(call stage_key,$(1),11_eco,eco,$(BUILD)/$(1)/10_route.key flow/eco.tcl \
         $(call backend_inputs,$(1)) $(wildcard eco/$(1)/*.tcl)) \
  $(call stage_key,$(1),final,finish,$(BUILD)/$(1)/11_eco.key flow/finish.tcl \
         $(call backend_inputs,$(1)))

SLICE_BACKEND_KEYS := $(call backend_keys,fec_slice)
HANDOFF_KEY        := $(call stage_key,fec_slice,handoff/handoff,abstract,$(SLICE_DIR)/final.key \
                        flow/abstract_routed.tcl $(call layout_inputs,fec_slice))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(BUILD)/%/8_cts.odb: $(BUILD)/%/8_cts.key $(BUILD)/%/7_place.odb
	$(call layout_stage,cts,$(BUILD)/$*/7_place.odb)

$(BUILD)/%/9_grt.odb: export ROUTE_STEP := global
$(BUILD)/%/9_grt.odb: $(BUILD)/%/9_grt.key $(BUILD)/%/8_cts.odb
	$(call layout_stage,route,$(BUILD)/$*/8_cts.odb)

$(BUILD)/%/10_route.odb: export ROUTE_STEP := detailed
$(BUILD)/%/10_route.odb: $(BUILD)/%/10_route.key $(BUILD)/%/9_grt.odb
	$(call layout_stage,route,$(BUILD)/$*/9_grt.odb)

$(BUILD)/%/11_eco.odb: export ECO_DIR := eco/$*
$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.key $(BUILD)/%/10_route.odb
	$(call layout_stage,eco,$(BUILD)/$*/10_route.odb)

$(BUILD)/%/final.odb: $(BUILD)/%/final.key $(BUILD)/%/11_eco.odb
	$(call layout_stage,finish,$(BUILD)/$*/11_eco.odb)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# The GDS merge runs in KLayout, from the final DEF and the kit's cell GDS.
# The SRAMs have no layout in the kit and stay empty cells.
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream.py
	@echo "gds $*" >> $(dir $@)logs/times.log
	$(RUN_TIME) klayout -zz -rd def_path=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*)" \
	  -rd gds="$(GDS_CELLS)" -rd empty="$(SRAM_256X128) $(SRAM_128X64)" \
	  -r flow/stream.py > $(dir $@)logs/final_gds.log 2>&1 \
	  || { tail -20 $(dir $@)logs/final_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%/reports/final.png: $(BUILD)/%/final.def flow/picture.tcl
	env $(call level_env,$*) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1

# The congestion map is drawn by the viewer's own router on the same
# placement, since the layout tool draws no pictures. Its overflow figure is
# the layout tool's, in logs/9_grt.log.
$(BUILD)/%/reports/congestion.png: $(BUILD)/%/9_grt.odb flow/congestion.tcl
	env $(call level_env,$*) PICTURE_DEF=$(BUILD)/$*/9_grt.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/congestion.tcl > $(BUILD)/$*/logs/picture_congestion.log 2>&1

# ----------------------------------------------------------------------------
# Slice hand-off views
# ----------------------------------------------------------------------------
# LEF, netlist and parasitics from the final database, and one timing view a
# corner, each in a session of its own.
$(HANDOFF_DIR)/fec_slice.lef: $(HANDOFF_DIR)/handoff.key $(SLICE_DIR)/final.odb
	@for corner in slow fast typ; do \
	  echo "handoff $$corner" >> $(SLICE_DIR)/logs/times.log; \
	  /usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o $(SLICE_DIR)/logs/times.log \
	  env $(call level_env,fec_slice) FLOW_IN=$(SLICE_DIR)/final.odb FLOW_OUT=$(HANDOFF_DIR) \
	    FLOW_CORNER=$$corner SDC_NO_DRIVERS=1 FLOW_SCAN_FREE=1 FLOW_REPORTS=$(SLICE_DIR)/reports \
	    $(PNR_RUN) flow/abstract_routed.tcl > $(SLICE_DIR)/logs/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_DIR)/logs/handoff_$$corner.log; exit 1; }; \
	done

$(HANDOFF_DIR)/fec_slice_slow.lib $(HANDOFF_DIR)/fec_slice_fast.lib $(HANDOFF_DIR)/fec_slice_typ.lib: $(HANDOFF_DIR)/fec_slice.lef

# ----------------------------------------------------------------------------
# Named targets
# ----------------------------------------------------------------------------
.PHONY: cts-slice grt-slice route-slice eco-slice gds-slice handoff-slice slack-slice

cts-slice:     $(SLICE_DIR)/8_cts.odb
grt-slice:     $(SLICE_DIR)/9_grt.odb $(SLICE_DIR)/reports/congestion.png
route-slice:   $(SLICE_DIR)/10_route.odb
eco-slice:     $(SLICE_DIR)/11_eco.odb
gds-slice:     $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/final.png
handoff-slice: $(HANDOFF_DIR)/fec_slice.lef $(SLICE_DIR)/final.gds

# Timing, limits and the clock tree of the final slice, between layouts
slack-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/fec_slice.toml --only slack,electrical,clocks \
	  -j 4 --out $(SIGNOFF_OUT)/fec_slice.slack
