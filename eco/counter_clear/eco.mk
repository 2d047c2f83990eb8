# ============================================================================
# eco.mk : release 1.2 counter clear on the routed release 1.1 top
# ============================================================================

# Release 1.1's RTL, bench, cases and flow stay as they are, so that make
# still rebuilds its databases. The change lives in ECO_SOURCES: patches
# that apply to a copy of the tree, and the layout script that edits the
# routed top. The slices are not touched.
ECO_SOURCES := eco/counter_clear
ECO_OUT     := $(BUILD)/fec_top_eco
ECO_COPY    := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_SOURCES)/*.patch))
ECO_TREE    := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/model/*.py \
                 tests/cases/*) design.json)

eco_key = $(shell $(PYTHON) scripts/stage_key.py $(ECO_OUT)/$(1).key \
            --text "$(TOOL_VERSIONS) $(3)" --settings flow/settings/fec_top.tcl \
            --sections common "$(2)" --files $(4))

ECO_KEYS := \
  $(call eco_key,patched,none,,$(ECO_PATCHES) $(ECO_TREE)) \
  $(call eco_key,1_synth,synthesis,$(SYNTH_VT_TAGS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) \
         $(SYNTH_LEFS_fec_top) $(SYNTH_LIBS_fec_top) $(BOXES_fec_top), \
         $(ECO_OUT)/patched.key $(SYNTH_SCRIPT) constraints/fec_top_func.sdc) \
  $(call eco_key,final,eco,,$(TOP_DIR)/final.key $(ECO_SOURCES)/layout.tcl \
         $(call layout_inputs,fec_top))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(ECO_OUT)/patched.done: $(ECO_OUT)/patched.key
	rm -rf $(ECO_COPY) $(ECO_COPY).new
	mkdir -p $(ECO_COPY).new
	cp --parents $(ECO_TREE) $(ECO_COPY).new/
	for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_COPY).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mv $(ECO_COPY).new $(ECO_COPY)
	touch $@

.PHONY: eco-patch
eco-patch: $(ECO_OUT)/patched.done

# ----------------------------------------------------------------------------
# Release 1.1's databases
# ----------------------------------------------------------------------------
# The ECO starts from release 1.1's final DEFs, whose hashes base.sha256
# holds (run 020), so a build that changed them is caught here. A copy
# with one line added must fail first.
.PHONY: eco-base
eco-base: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(ECO_OUT)
	{ cat $(TOP_DIR)/final.def; echo "# changed"; } > $(ECO_OUT)/base_selftest.def
	grep ' $(TOP_DIR)/final.def$$' $(ECO_SOURCES)/base.sha256 \
	  | sed 's# $(TOP_DIR)/final.def$$# $(ECO_OUT)/base_selftest.def#' > $(ECO_OUT)/base_selftest.sha256
	! sha256sum --quiet -c $(ECO_OUT)/base_selftest.sha256 2> /dev/null
	@echo "base selftest: PASS, a changed DEF was caught"
	sha256sum -c $(ECO_SOURCES)/base.sha256

.PHONY: eco-base-record
eco-base-record: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	{ echo "# Written by sha256sum of release 1.1's final DEFs in run 020 (make eco-base-record)"; \
	  sha256sum $(SLICE_DIR)/final.def $(TOP_DIR)/final.def; } > $(ECO_SOURCES)/base.sha256

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference netlist of the ECO's checks, synthesized as the top was.
ECO_RTL := $(addprefix $(ECO_COPY)/,$(SYNTH_RTL_fec_top))

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.key $(ECO_OUT)/patched.done
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/synth
	@echo "synthesis fec_top_eco" >> $(ECO_OUT)/logs/times.log
	$(RUN_TIME) env $(call level_env,fec_top) SYNTH_DIR=$(ECO_OUT)/synth \
	  RTL_FILES="$(ECO_RTL)" MACRO_LEFS="$(SYNTH_LEFS_fec_top)" MACRO_LIBS_SLOW="$(SYNTH_LIBS_fec_top)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_SDC=constraints/fec_top_func.sdc SYNTH_BLACKBOXES="$(BOXES_fec_top)" \
	  LIB_SLOW="$(call lib_set,SS,$(SYNTH_VT_TAGS))" CELL_LEFS="$(CELL_LEFS)" \
	  $(SYNTH_RUN) > $(ECO_OUT)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/logs/1_synth.log; exit 1; }
	cp $(ECO_OUT)/synth/netlist.v $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# One scripted stage on the routed top: edits, placement on fill, routing
# of the changed nets with every other wire held, then fill.
$(ECO_OUT)/final.odb: $(ECO_OUT)/final.key $(TOP_DIR)/final.odb
	rm -rf $(ECO_OUT)/reports
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@echo "eco fec_top" >> $(ECO_OUT)/logs/times.log
	$(RUN_TIME) env $(call level_env,fec_top) FLOW_IN=$(TOP_DIR)/final.odb FLOW_OUT=$@ \
	  FLOW_REPORTS=$(ECO_OUT)/reports FLOW_SCAN_FREE=1 \
	  $(PNR_RUN) $(ECO_SOURCES)/layout.tcl > $(ECO_OUT)/logs/final.log 2>&1 \
	  || { tail -30 $(ECO_OUT)/logs/final.log; rm -f $@; exit 1; }

$(ECO_OUT)/final.def $(ECO_OUT)/final.v: $(ECO_OUT)/final.odb ;

$(ECO_OUT)/final.spef: $(ECO_OUT)/final.odb flow/extract.tcl $(DEPS_fec_top)
	@echo "extract final fec_top_eco" >> $(ECO_OUT)/logs/times.log
	$(RUN_TIME) env $(call level_env,fec_top) EXTRACT_DEF=$(ECO_OUT)/final.def EXTRACT_SPEF=$@ \
	  $(EXTRACT_RUN) flow/extract.tcl > $(ECO_OUT)/logs/final_spef.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/logs/final_spef.log; rm -f $@; exit 1; }

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/stream.py $(GDS_BLOCKS_fec_top)
	@echo "gds fec_top_eco" >> $(ECO_OUT)/logs/times.log
	$(RUN_TIME) klayout -zz -rd def_path=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_fec_top))" \
	  -rd gds="$(abspath $(GDS_CELLS) $(GDS_BLOCKS_fec_top))" -rd empty="$(SRAM_256X128) $(SRAM_128X64)" \
	  -r flow/stream.py > $(ECO_OUT)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/logs/final_gds.log; rm -f $@; exit 1; }

$(ECO_OUT)/reports/final.rpt: $(ECO_OUT)/final.spef flow/report.tcl flow/backend.tcl
	env $(call level_env,fec_top) FLOW_IN=$(ECO_OUT)/final.odb FLOW_REPORTS=$(dir $@) FLOW_SCAN_FREE=1 \
	  $(PNR_RUN) flow/report.tcl > $(ECO_OUT)/logs/final_report.log 2>&1 \
	  || { tail -30 $(ECO_OUT)/logs/final_report.log; rm -f $@; exit 1; }

$(ECO_OUT)/reports/final.png: $(ECO_OUT)/final.def flow/picture.tcl
	env $(call level_env,fec_top) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_fec_top) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(ECO_OUT)/logs/picture_final.log 2>&1

.PHONY: synth-eco gds-eco
synth-eco: $(ECO_OUT)/1_synth.v
gds-eco:   $(ECO_OUT)/final.gds $(ECO_OUT)/final.spef $(ECO_OUT)/reports/final.rpt \
           $(ECO_OUT)/reports/final.png

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The stage writes the chain lengths that its new registers give.
.PHONY: eco-scan
eco-scan: $(ECO_OUT)/final.odb $(SLICE_DIR)/final.odb
	$(PYTHON) scripts/scan_shift.py --top fec_top --netlist $(ECO_OUT)/final.v \
	  --block-netlist $(SLICE_DIR)/final.v $(foreach model,$(MEMORY_MODELS),--memory-model $(model)) \
	  --cell-models $(CELL_MODELS) --report $(ECO_OUT)/reports/scan_chains.txt \
	  --simulator "$(GATE_SIM_RUN)" --work $(SCAN_OUT)/fec_top_eco --selftest
	$(PYTHON) scripts/scan_shift.py --top fec_top --netlist $(ECO_OUT)/final.v \
	  --block-netlist $(SLICE_DIR)/final.v $(foreach model,$(MEMORY_MODELS),--memory-model $(model)) \
	  --cell-models $(CELL_MODELS) --report $(ECO_OUT)/reports/scan_chains.txt \
	  --simulator "$(GATE_SIM_RUN)" --work $(SCAN_OUT)/fec_top_eco

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The patched RTL and the ECO's netlist, each first on a broken copy
ECO_FOURSTATE_RTL = $(addprefix $(ECO_COPY)/,$(FOURSTATE_RTL))

eco_fourstate_rtl = $(PYTHON) scripts/fourstate.py --bench $(ECO_COPY)/$(FOURSTATE_BENCH) \
  --work $(ECO_OUT)/fourstate/rtl --simulator "$(FOURSTATE_SIM)" --source $(ECO_FOURSTATE_RTL)

eco_fourstate_netlist = $(PYTHON) scripts/fourstate.py --bench $(ECO_COPY)/$(FOURSTATE_BENCH) \
  --work $(ECO_OUT)/fourstate/netlist --simulator "$(FOURSTATE_GATE_SIM)" \
  --netlist $(ECO_OUT)/final.v --netlist $(SLICE_DIR)/final.v \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  $(foreach model,$(FOURSTATE_MEMORY),--memory-model $(ECO_COPY)/$(model))

.PHONY: eco-fourstate eco-fourstate-netlist
eco-fourstate: $(ECO_OUT)/patched.done
	$(eco_fourstate_rtl) --selftest
	$(eco_fourstate_rtl)
	$(eco_fourstate_rtl) $(FOURSTATE_LATE_CORE)

eco-fourstate-netlist: $(ECO_OUT)/patched.done $(ECO_OUT)/final.odb $(SLICE_DIR)/final.odb
	$(eco_fourstate_netlist) --selftest
	$(eco_fourstate_netlist)
	$(eco_fourstate_netlist) $(FOURSTATE_LATE_CORE)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ----------------------------------------------------------------------------
.PHONY: eco-equiv
eco-equiv: $(ECO_OUT)/final.odb $(ECO_OUT)/1_synth.v
	$(PYTHON) $(TOOLS_DIR)/equiv_job.py --top fec_top \
	  --netlist $(ECO_OUT)/final.v --stages $(ECO_OUT)/synth/stages \
	  --rtl $(ECO_RTL) --blackbox $(BOXES_fec_top) \
	  --lib $(LIB_SLOW) --macro-lib $(SYNTH_LIBS_fec_top) \
	  --sdc constraints/fec_top_func.sdc --constant scan_en=0 --scan-output scan_out \
	  --checker "$(EQUIV_RUN)" --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  --work $(EQUIV_OUT)/fec_top_eco

# ----------------------------------------------------------------------------
# Flat timing, clock arrival, cell mix and port budgets
# ----------------------------------------------------------------------------
# The same checks as release 1.1's, on the ECO's top with the 1.1 slices,
# each in a folder of its own.
ECO_FLAT_VARS = FLAT_TOP_NETLIST=$(ECO_OUT)/final.v FLAT_TOP_SPEF=$(ECO_OUT)/final.spef \
                FLAT_DIR=$(ECO_OUT)/flat BUDGET_DIR=$(ECO_OUT)/budgets

.PHONY: eco-flat-timing eco-clock-arrival eco-cell-mix eco-budgets
eco-flat-timing eco-clock-arrival eco-cell-mix eco-budgets: eco-%: $(ECO_OUT)/final.spef \
                                                                    $(SLICE_DIR)/final.spef
	$(MAKE) --no-print-directory $* $(ECO_FLAT_VARS)

# Clock arrival at every sink, before and after the ECO, at both corners
ECO_ARRIVAL_DIR := $(ECO_OUT)/arrival

$(ECO_ARRIVAL_DIR)/sinks_before_%.txt: PNR_THREADS = $(FLAT_THREADS)
$(ECO_ARRIVAL_DIR)/sinks_before_%.txt: $(ECO_SOURCES)/sink_arrival.tcl $(TOP_DIR)/final.spef \
                                       $(SLICE_DIR)/final.spef
	@mkdir -p $(ECO_ARRIVAL_DIR)/logs
	env $(flat_env) FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
	  FLAT_REPORTS=$(ECO_ARRIVAL_DIR) FLAT_MODE=func FLAT_CORNER=$* \
	  FLAT_SDC=constraints/fec_top_func.sdc SINK_OUT=$@ \
	  $(PNR_RUN) $(ECO_SOURCES)/sink_arrival.tcl > $(ECO_ARRIVAL_DIR)/logs/before_$*.log 2>&1 \
	  || { tail -20 $(ECO_ARRIVAL_DIR)/logs/before_$*.log; rm -f $@; exit 1; }

$(ECO_ARRIVAL_DIR)/sinks_after_%.txt: PNR_THREADS = $(FLAT_THREADS)
$(ECO_ARRIVAL_DIR)/sinks_after_%.txt: $(ECO_SOURCES)/sink_arrival.tcl $(ECO_OUT)/final.spef \
                                      $(SLICE_DIR)/final.spef
	@mkdir -p $(ECO_ARRIVAL_DIR)/logs
	env $(flat_env) FLAT_TOP_NETLIST=$(ECO_OUT)/final.v FLAT_TOP_SPEF=$(ECO_OUT)/final.spef \
	  FLAT_REPORTS=$(ECO_ARRIVAL_DIR) FLAT_MODE=func FLAT_CORNER=$* \
	  FLAT_SDC=constraints/fec_top_func.sdc SINK_OUT=$@ \
	  $(PNR_RUN) $(ECO_SOURCES)/sink_arrival.tcl > $(ECO_ARRIVAL_DIR)/logs/after_$*.log 2>&1 \
	  || { tail -20 $(ECO_ARRIVAL_DIR)/logs/after_$*.log; rm -f $@; exit 1; }

.PHONY: eco-sink-arrival
eco-sink-arrival: $(foreach corner,SS FF,$(ECO_ARRIVAL_DIR)/sinks_before_$(corner).txt \
                                         $(ECO_ARRIVAL_DIR)/sinks_after_$(corner).txt)
	set -o pipefail; for corner in SS FF; do \
	  $(PYTHON) $(ECO_SOURCES)/compare_arrival.py --selftest \
	    --before $(ECO_ARRIVAL_DIR)/sinks_before_$$corner.txt \
	    --after $(ECO_ARRIVAL_DIR)/sinks_after_$$corner.txt \
	    --leaf-sinks $(ECO_OUT)/reports/eco_leaf_sinks.txt || exit 1; \
	  $(PYTHON) $(ECO_SOURCES)/compare_arrival.py \
	    --before $(ECO_ARRIVAL_DIR)/sinks_before_$$corner.txt \
	    --after $(ECO_ARRIVAL_DIR)/sinks_after_$$corner.txt \
	    --leaf-sinks $(ECO_OUT)/reports/eco_leaf_sinks.txt \
	    | tee $(ECO_ARRIVAL_DIR)/compare_$$corner.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
# The census reads a build of both levels. For the ECO that is a folder of
# links to the 1.1 slice, the ECO's top and their sign-off runs.
ECO_CENSUS_BUILD := $(ECO_OUT)/census_build

.PHONY: eco-census
eco-census:
	rm -rf $(ECO_CENSUS_BUILD) && mkdir -p $(ECO_CENSUS_BUILD)/signoff
	ln -s $(abspath $(SLICE_DIR)) $(ECO_CENSUS_BUILD)/fec_slice
	ln -s $(abspath $(ECO_OUT)) $(ECO_CENSUS_BUILD)/fec_top
	ln -s $(abspath $(SIGNOFF_OUT)/fec_slice) $(ECO_CENSUS_BUILD)/signoff/fec_slice
	ln -s $(abspath $(SIGNOFF_OUT)/fec_top_eco) $(ECO_CENSUS_BUILD)/signoff/fec_top
	$(MAKE) --no-print-directory census CENSUS_BUILD=$(ECO_CENSUS_BUILD) CENSUS_DIR=$(ECO_OUT)/census

# ----------------------------------------------------------------------------
# All of the ECO's own checks
# ----------------------------------------------------------------------------
.PHONY: eco-checks
eco-checks: eco-base eco-equiv eco-scan eco-fourstate eco-fourstate-netlist eco-layout eco-flat-timing \
            eco-clock-arrival eco-sink-arrival eco-cell-mix eco-budgets

# ----------------------------------------------------------------------------
# Sign-off groups of the ECO
# ----------------------------------------------------------------------------
.PHONY: function-eco ci-slack-eco frozen-eco
function-eco: $(ECO_OUT)/patched.done
	signoff run signoff/fec_top_eco.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fec_top_eco.function

ci-slack-eco: $(ECO_OUT)/final.gds $(ECO_OUT)/final.spef $(SLICE_DIR)/views/views.done
	signoff run signoff/fec_top_eco.toml --only slack -j 4 --out $(SIGNOFF_OUT)/fec_top_eco.ci_slack

frozen-eco: $(ECO_OUT)/final.gds $(ECO_OUT)/1_synth.v
	signoff run signoff/fec_top_eco.toml --only frozen -j 2 --out $(SIGNOFF_OUT)/fec_top_eco.frozen

# ----------------------------------------------------------------------------
# Views and slack of the ECO's top
# ----------------------------------------------------------------------------
# The hand-off takes the top from here (HANDOFF_BUILD_fec_top).
$(ECO_OUT)/views/views.done: $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef flow/abstract.tcl
	@mkdir -p $(ECO_OUT)/views
	@$(call views_sessions,fec_top,$(ECO_OUT))
	touch $@

.PHONY: views-eco slack-eco
views-eco: $(ECO_OUT)/views/views.done

slack-eco: $(ECO_OUT)/final.gds $(ECO_OUT)/final.spef
	signoff run signoff/fec_top_eco.toml --only slack,electrical,clocks \
	  -j 4 --out $(SIGNOFF_OUT)/fec_top_eco.slack

# ----------------------------------------------------------------------------
# Layout check
# ----------------------------------------------------------------------------
# The placed-design check, on the ECO's final DEF and chain report, from a
# folder beside the slice's as the check expects.
ECO_LAYOUT_DIR := $(BUILD)/fec_top_eco_layout

.PHONY: eco-layout
eco-layout: $(ECO_OUT)/final.odb $(SLICE_DIR)/7_place.odb
	rm -rf $(ECO_LAYOUT_DIR) && mkdir -p $(ECO_LAYOUT_DIR)/reports
	ln -s $(abspath $(ECO_OUT))/final.def $(ECO_LAYOUT_DIR)/7_place.def
	ln -s $(abspath $(ECO_OUT))/reports/scan_chains.txt $(ECO_LAYOUT_DIR)/reports/scan_chains.txt
	$(PYTHON) scripts/check_layout.py --selftest --level fec_top --dir $(ECO_LAYOUT_DIR)
	$(PYTHON) scripts/check_layout.py --level fec_top --dir $(ECO_LAYOUT_DIR)
