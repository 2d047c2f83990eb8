# ============================================================================
# verify.mk : model tests, documents and sign-off checks
# ============================================================================

SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: test-model check-docs lock function-top function-slice early-slice early-top ci
.PHONY: ci-slack-slice ci-slack-top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

check-docs:
	$(PYTHON) scripts/check_docs.py --selftest
	$(PYTHON) scripts/check_docs.py doc/*.rst model/murphi/README.rst tools/README.rst

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------
# tb/ holds the bench as first released. Tests added since stand in
# bench/*.patch, which apply in order to a copy that the designs' bench
# lists name. The copy is made again at every call.
BENCH_COPY    := $(BUILD)/bench
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))
BENCH_TREE    := $(sort $(wildcard tb/*.sv))

.PHONY: bench-copy
bench-copy:
	rm -rf $(BENCH_COPY).new
	mkdir -p $(BENCH_COPY).new
	cp --parents $(BENCH_TREE) $(BENCH_COPY).new/
	for patch in $(BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(BENCH_COPY).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(BENCH_COPY)
	mv $(BENCH_COPY).new $(BENCH_COPY)

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------
lock:
	signoff lock

function-top: bench-copy
	signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fec_top.function

function-slice: bench-copy
	signoff run signoff/fec_slice.toml --only lock,design \
	  -j 2 --out $(SIGNOFF_OUT)/fec_slice.function

# Slack of each routed level as sign-off times it, against tb/pending
ci-slack-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/fec_slice.toml --only slack -j 4 --out $(SIGNOFF_OUT)/fec_slice.ci_slack

ci-slack-top: $(TOP_DIR)/final.gds $(SLICE_DIR)/views/views.done
	signoff run signoff/fec_top.toml --only slack -j 4 --out $(SIGNOFF_OUT)/fec_top.ci_slack

early-slice: $(SLICE_DIR)/7_place.odb
	signoff run signoff/fec_slice.toml --early $(SLICE_DIR)/7_place.def \
	  -j 4 --out $(SIGNOFF_OUT)/fec_slice.early

early-top: $(TOP_DIR)/7_place.odb
	signoff run signoff/fec_top.toml --early $(TOP_DIR)/7_place.def \
	  -j 4 --out $(SIGNOFF_OUT)/fec_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Pictures for the README
# ----------------------------------------------------------------------------
# Drawn from the routed top at full detail, then scaled down; committed as
# doc/images/fec_top_routed.png.
doc/images/fec_top_routed.png: $(TOP_DIR)/reports/final.png
	@mkdir -p $(dir $@)
	convert $< -resize 1600x -colors 64 -strip $@

# The routed slice, drawn the same way
doc/images/fec_slice_routed.png: $(SLICE_DIR)/reports/final.png
	@mkdir -p $(dir $@)
	convert $< -resize 700x -colors 64 -strip $@

readme-picture: doc/images/fec_top_routed.png doc/images/fec_slice_routed.png

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
.PHONY: check-route-slice check-route-top

check-route-slice: $(SLICE_DIR)/final.gds
	$(PYTHON) scripts/check_route.py --selftest
	$(PYTHON) scripts/check_route.py $(SLICE_DIR)/reports/final_drc.rpt

check-route-top: $(TOP_DIR)/final.gds
	$(PYTHON) scripts/check_route.py --selftest
	$(PYTHON) scripts/check_route.py $(TOP_DIR)/reports/final_drc.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS with their ECO steps and hand-off views, the two whole
# sign-off runs (the top reads the slice's power from its run), then the
# project's own checks, the port budgets, the hand-off timing and the power
# and delay-cell census against the whole runs. Outside CI.
.PHONY: signoff
signoff: handoff bench-copy
	status=0; \
	signoff run signoff/fec_slice.toml -j 4 --record --out $(SIGNOFF_OUT)/fec_slice || status=1; \
	signoff run signoff/fec_top.toml -j 4 --record --out $(SIGNOFF_OUT)/fec_top || status=1; \
	$(MAKE) --no-print-directory -k check-layout scan-slice scan-top fourstate fourstate-netlist \
	  bench-banks flat-timing clock-arrival cell-mix budgets census handoff-timing \
	  HANDOFF_SIGNOFF_fec_slice=$(SIGNOFF_OUT)/fec_slice \
	  HANDOFF_SIGNOFF_fec_top=$(SIGNOFF_OUT)/fec_top || status=1; \
	exit $$status
