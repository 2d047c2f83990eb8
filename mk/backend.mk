# ============================================================================
# backend.mk : clock tree, routing, ECO, fill, GDS and hand-off views
# ============================================================================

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

$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.key $(BUILD)/%/10_route.odb
	$(call layout_stage,eco,$(BUILD)/$*/10_route.odb)

$(BUILD)/%/final.odb: $(BUILD)/%/final.key $(BUILD)/%/11_eco.odb
	$(call layout_stage,finish,$(BUILD)/$*/11_eco.odb)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# The GDS merge runs in KLayout, from the final DEF, the kit's cell GDS and
# the slice GDS at the top. The reader takes relative LEF paths from the
# DEF's folder, so every path is made absolute. The SRAMs have no layout in the kit and stay
# empty cells.
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_BLOCKS_fec_slice :=
GDS_BLOCKS_fec_top   := $(SLICE_DIR)/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream.py $$(GDS_BLOCKS_$$*)
	@echo "gds $*" >> $(dir $@)logs/times.log
	$(RUN_TIME) klayout -zz -rd def_path=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*))" \
	  -rd gds="$(abspath $(GDS_CELLS) $(GDS_BLOCKS_$*))" -rd empty="$(SRAM_256X128) $(SRAM_128X64)" \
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
# Views
# ----------------------------------------------------------------------------
# LEF, netlist and parasitics from the final database, and one timing view a
# corner, each in a session of its own: with several corners loaded, the fast
# view would get the slow clock-to-output.
$(BUILD)/%/views/views.done: $(BUILD)/%/views/views.key $(BUILD)/%/final.odb
	@for corner in slow fast typ; do \
	  echo "views $$corner" >> $(BUILD)/$*/logs/times.log; \
	  /usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o $(BUILD)/$*/logs/times.log \
	  env $(call level_env,$*) FLOW_IN=$(BUILD)/$*/final.odb FLOW_OUT=$(BUILD)/$*/views \
	    FLOW_CORNER=$$corner SDC_NO_DRIVERS=1 FLOW_SCAN_FREE=1 FLOW_REPORTS=$(BUILD)/$*/reports \
	    $(PNR_RUN) flow/abstract.tcl > $(BUILD)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Named targets
# ----------------------------------------------------------------------------
.PHONY: cts-slice grt-slice route-slice eco-slice gds-slice views-slice slack-slice
.PHONY: cts-top grt-top route-top eco-top gds-top views-top slack-top

cts-slice:     $(SLICE_DIR)/8_cts.odb
grt-slice:     $(SLICE_DIR)/9_grt.odb $(SLICE_DIR)/reports/congestion.png
route-slice:   $(SLICE_DIR)/10_route.odb
eco-slice:     $(SLICE_DIR)/11_eco.odb
gds-slice:     $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/final.png
views-slice:   $(SLICE_DIR)/views/views.done

cts-top:       $(TOP_DIR)/8_cts.odb
grt-top:       $(TOP_DIR)/9_grt.odb $(TOP_DIR)/reports/congestion.png
route-top:     $(TOP_DIR)/10_route.odb
eco-top:       $(TOP_DIR)/11_eco.odb
gds-top:       $(TOP_DIR)/final.gds $(TOP_DIR)/reports/final.png
views-top:     $(TOP_DIR)/views/views.done

# Timing, limits and the clock tree of a final level, between layouts
slack-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/fec_slice.toml --only slack,electrical,clocks \
	  -j 4 --out $(SIGNOFF_OUT)/fec_slice.slack

slack-top: $(TOP_DIR)/final.gds
	signoff run signoff/fec_top.toml --only slack,electrical,clocks \
	  -j 4 --out $(SIGNOFF_OUT)/fec_top.slack

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, netlist, parasitics and the constraints
# of both levels, gathered in one folder for chip integration.
HANDOFF_DIR := $(BUILD)/handoff

handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  cp $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef \
     $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_fast.lib \
     $(BUILD)/$(1)/views/$(1)_typ.lib $(HANDOFF_DIR)/$(1)/ && \
  cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/

.PHONY: handoff
handoff: $(SLICE_DIR)/views/views.done $(TOP_DIR)/views/views.done \
         $(SLICE_DIR)/final.gds $(TOP_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,fec_slice)
	$(call handoff_level,fec_top)
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR)"
