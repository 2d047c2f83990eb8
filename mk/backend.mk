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

$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.key $(BUILD)/%/10_route.odb $(BUILD)/%/10_route.spef
	$(call layout_stage,eco,$(BUILD)/$*/10_route.odb)

$(BUILD)/%/final.odb: $(BUILD)/%/final.key $(BUILD)/%/11_eco.odb
	$(call layout_stage,finish,$(BUILD)/$*/11_eco.odb)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted in OpenROAD from a routed DEF, with the kit's rules and the
# platform's via resistances: the kind that sign-off reads. The router's own
# extraction gives the vias no resistance (flow/extract.tcl has the figures).
# The ECO steps read the routed level's; the final reports, timing views,
# flat timing and hand-off read the final level's.
EXTRACT_THREADS ?= 4
EXTRACT_RUN      = openroad -no_splash -threads $(EXTRACT_THREADS) -exit

extract_stage = @echo "extract $(notdir $(basename $@)) $*" >> $(dir $@)logs/times.log; \
	$(RUN_TIME) env $(call level_env,$*) EXTRACT_DEF=$(basename $@).def EXTRACT_SPEF=$@ \
	  $(EXTRACT_RUN) flow/extract.tcl > $(dir $@)logs/$(notdir $(basename $@))_spef.log 2>&1 \
	  || { tail -20 $(dir $@)logs/$(notdir $(basename $@))_spef.log; rm -f $@; exit 1; }

$(BUILD)/%/10_route.spef: $(BUILD)/%/10_route.odb flow/extract.tcl $$(DEPS_$$*)
	$(extract_stage)

$(BUILD)/%/final.spef: $(BUILD)/%/final.odb flow/extract.tcl $$(DEPS_$$*)
	$(extract_stage)

# Timing, clock sinks and cell mix of the final level, on those parasitics
$(BUILD)/%/reports/final.rpt: $(BUILD)/%/final.spef flow/report.tcl flow/backend.tcl
	@echo "report final $*" >> $(BUILD)/$*/logs/times.log
	env $(call level_env,$*) FLOW_IN=$(BUILD)/$*/final.odb FLOW_REPORTS=$(dir $@) FLOW_SCAN_FREE=1 \
	  $(PNR_RUN) flow/report.tcl > $(BUILD)/$*/logs/final_report.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/final_report.log; rm -f $@; exit 1; }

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
# Sessions of level $(1) from the final database in build folder $(2)
views_sessions = for corner in slow fast typ; do \
    echo "views $$corner" >> $(2)/logs/times.log; \
    /usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o $(2)/logs/times.log \
    env $(call level_env,$(1)) FLOW_IN=$(2)/final.odb FLOW_OUT=$(2)/views \
      FLOW_CORNER=$$corner SDC_NO_DRIVERS=1 FLOW_SCAN_FREE=1 FLOW_REPORTS=$(2)/reports \
      $(PNR_RUN) flow/abstract.tcl > $(2)/logs/views_$$corner.log 2>&1 \
      || { tail -30 $(2)/logs/views_$$corner.log; exit 1; }; \
  done

$(BUILD)/%/views/views.done: $(BUILD)/%/views/views.key $(BUILD)/%/final.odb $(BUILD)/%/final.spef
	@$(call views_sessions,$*,$(BUILD)/$*)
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
gds-slice:     $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/final.png $(SLICE_DIR)/reports/final.rpt
views-slice:   $(SLICE_DIR)/views/views.done

cts-top:       $(TOP_DIR)/8_cts.odb
grt-top:       $(TOP_DIR)/9_grt.odb $(TOP_DIR)/reports/congestion.png
route-top:     $(TOP_DIR)/10_route.odb
eco-top:       $(TOP_DIR)/11_eco.odb
gds-top:       $(TOP_DIR)/final.gds $(TOP_DIR)/reports/final.png $(TOP_DIR)/reports/final.rpt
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
# GDS, LEF, netlist, and Liberty, parasitics and constraints for each
# corner and mode, gathered in one folder for chip integration.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LEVELS  := fec_slice fec_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 4

# The build each level is handed off from
HANDOFF_BUILD_fec_slice := $(BUILD)/fec_slice
HANDOFF_BUILD_fec_top   := $(BUILD)/fec_top

VIEW_CORNER_SS  := slow
VIEW_CORNER_TT  := typ
VIEW_CORNER_FF  := fast

handoff_level    = $(firstword $(subst /, ,$(1)))

# The kit's clock gate views put a condition on one clock arc, so that with
# scan_en held at 1 the timer passes no rising edge through a gate, and the
# registers behind it are not timed in shift mode. Sign-off times them, so
# the hand-off sessions read copies of the sequential views without it.
HANDOFF_LIB_DIR  := $(BUILD)/handoff_libs
handoff_libs      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))), \
                      $(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_LIB_SLOW := $(strip $(call handoff_libs,$(LIB_SLOW)))
HANDOFF_LIB_TYP  := $(strip $(call handoff_libs,$(LIB_TYP)))
HANDOFF_LIB_FAST := $(strip $(call handoff_libs,$(LIB_FAST)))
HANDOFF_LIBS     := $(filter $(HANDOFF_LIB_DIR)/%,$(HANDOFF_LIB_SLOW) $(HANDOFF_LIB_TYP) $(HANDOFF_LIB_FAST))
handoff_lib_env   = LIB_SLOW="$(HANDOFF_LIB_SLOW)" LIB_TYP="$(HANDOFF_LIB_TYP)" LIB_FAST="$(HANDOFF_LIB_FAST)"

# Exactly one line goes from each clock gate cell.
$(HANDOFF_LIBS): $(HANDOFF_LIB_DIR)/%: $(LIB_DIR)/%
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq $$(grep -c '^ *cell (ICG' $<) \
	  || { echo "handoff: the clock gate arcs of $< are not as expected"; rm -f $@.new; exit 1; }
	mv $@.new $@

# The hand-off carries the final level's parasitics (see Parasitics above).
HANDOFF_SPEFS   := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD_$(level))/final.spef)

# The port budgets are resolved in OpenROAD, where sign-off resolves them,
# on the netlist and parasitics that the hand-off carries, one corner in
# each session as sign-off does.
HANDOFF_SDC_RUN  = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_SDCS    := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_source = constraints/$(patsubst %_$(call handoff_sdc_corner,$(1)),%,$(notdir $(1))).sdc

$(HANDOFF_SDCS): $(HANDOFF_SDC_DIR)/%.sdc: flow/handoff_sdc.tcl $$(call handoff_sdc_source,$$*) \
                 $(SDC_HELPER_DIR)/sdc.tcl $(HANDOFF_LIBS) \
                 $$(HANDOFF_BUILD_$$(call handoff_level,$$*))/views/views.done \
                 $$(HANDOFF_BUILD_$$(call handoff_level,$$*))/final.spef
	@mkdir -p $(dir $@)
	env $(call level_env,$(call handoff_level,$*)) $(handoff_lib_env) \
	  HANDOFF_NETLIST=$(HANDOFF_BUILD_$(call handoff_level,$*))/views/$(call handoff_level,$*).v \
	  HANDOFF_SPEF=$(HANDOFF_BUILD_$(call handoff_level,$*))/final.spef \
	  HANDOFF_CORNER=$(call handoff_sdc_corner,$*) \
	  HANDOFF_SDC_IN=$(call handoff_sdc_source,$*) HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_SDC_RUN) flow/handoff_sdc.tcl > $(dir $@)$(notdir $*).log 2>&1 \
	  || { tail -20 $(dir $@)$(notdir $*).log; rm -f $@; exit 1; }

handoff_copy = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(HANDOFF_BUILD_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  cp $(HANDOFF_BUILD_$(1))/views/$(1).lef $(HANDOFF_BUILD_$(1))/views/$(1).v $(HANDOFF_DIR)/$(1)/ && \
  $(foreach corner,$(HANDOFF_CORNERS), \
    cp $(HANDOFF_BUILD_$(1))/views/$(1)_$(VIEW_CORNER_$(corner)).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib && \
    cp $(HANDOFF_BUILD_$(1))/final.spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef &&) \
  cp $(filter $(HANDOFF_SDC_DIR)/$(1)/%,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/$(1)/

# The commit file names the checkout that the views were built from, and
# says so when its working tree held changes.
$(HANDOFF_DIR)/MANIFEST.sha256: $(foreach level,$(HANDOFF_LEVELS), \
                                  $(HANDOFF_BUILD_$(level))/views/views.done $(HANDOFF_BUILD_$(level))/final.gds) \
                                $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(level)) &&) true
	{ echo "Kongur-FEC release $(RELEASE)"; git rev-parse HEAD; git status --porcelain --untracked-files=no | grep -q . \
	  && echo "working tree modified" || echo "working tree clean"; } > $(HANDOFF_DIR)/COMMIT
	cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs sha256sum > MANIFEST.sha256.new
	mv $@.new $@

.PHONY: handoff handoff-timing
handoff: $(HANDOFF_DIR)/MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------
# Each level is timed from the hand-off folder alone, with the kit's cell
# and SRAM Liberty, and its worst slack is held to sign-off's figures of the
# same layout. The sessions run in OpenSTA, the timer that sign-off uses,
# which links a netlist without LEF. The sign-off folders come from make
# slack-slice and slack-top.
HANDOFF_TIMING_DIR        := $(BUILD)/handoff_timing
HANDOFF_TIMING_RUNS       := func_SS func_FF shift_SS shift_FF
HANDOFF_TIMING_RUN         = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SIGNOFF_fec_slice ?= $(SIGNOFF_OUT)/fec_slice.slack
HANDOFF_SIGNOFF_fec_top   ?= $(SIGNOFF_OUT)/fec_top.slack
HANDOFF_MACRO_LIBS_fec_slice := $(LIB_DIR)/$(SRAM_256X128).lib
HANDOFF_MACRO_LIBS_fec_top   := $(LIB_DIR)/$(SRAM_128X64).lib
HANDOFF_BLOCKS_fec_slice     :=
HANDOFF_BLOCKS_fec_top       := fec_slice

HANDOFF_TIMING_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(HANDOFF_TIMING_RUNS), \
                            $(HANDOFF_TIMING_DIR)/$(level).$(run).rpt))
handoff_run_level  = $(basename $(1))
handoff_run_mode   = $(firstword $(subst _, ,$(subst .,,$(suffix $(1)))))
handoff_run_corner = $(lastword $(subst _, ,$(suffix $(1))))

$(HANDOFF_TIMING_REPORTS): $(HANDOFF_TIMING_DIR)/%.rpt: flow/handoff_timing.tcl \
                           $(HANDOFF_LIBS) $(HANDOFF_DIR)/MANIFEST.sha256
	@mkdir -p $(HANDOFF_TIMING_DIR)/logs
	env $(handoff_lib_env) DESIGN=$(call handoff_run_level,$*) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_MODE=$(call handoff_run_mode,$*) HANDOFF_CORNER=$(call handoff_run_corner,$*) \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(call handoff_run_level,$*))" \
	  HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(call handoff_run_level,$*))" HANDOFF_REPORT=$@ \
	  $(HANDOFF_TIMING_RUN) flow/handoff_timing.tcl > $(HANDOFF_TIMING_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_TIMING_DIR)/logs/$*.log; rm -f $@; exit 1; }

handoff_signoff = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF_$(level)))

# The check is first shown to catch doctored copies of its reports.
handoff-timing: $(HANDOFF_TIMING_REPORTS)
	$(PYTHON) scripts/handoff_timing.py --selftest --dir $(HANDOFF_TIMING_DIR) \
	  --signoff $(handoff_signoff)
	set -o pipefail; $(PYTHON) scripts/handoff_timing.py --dir $(HANDOFF_TIMING_DIR) \
	  --signoff $(handoff_signoff) | tee $(HANDOFF_TIMING_DIR)/handoff_timing.txt
