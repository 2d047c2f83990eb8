# ============================================================================
# verify.mk : model tests, documents and sign-off checks
# ============================================================================

SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: test-model check-docs lock function-top function-slice early-slice early-top ci

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

check-docs:
	$(PYTHON) scripts/check_docs.py --selftest
	$(PYTHON) scripts/check_docs.py doc/*.rst model/murphi/README.rst tools/README.rst

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------
lock:
	signoff lock

function-top:
	signoff run signoff/fec_top.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fec_top.function

function-slice:
	signoff run signoff/fec_slice.toml --only lock,design \
	  -j 2 --out $(SIGNOFF_OUT)/fec_slice.function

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
# Drawn from the placed top at full detail, then scaled down; committed as
# doc/images/fec_top_placed.png.
doc/images/fec_top_placed.png: $(TOP_DIR)/reports/place.png
	@mkdir -p $(dir $@)
	convert $< -resize 1600x -strip $@

# The routed slice, drawn the same way
doc/images/fec_slice_routed.png: $(SLICE_DIR)/reports/final.png
	@mkdir -p $(dir $@)
	convert $< -resize 700x -colors 64 -strip $@

readme-picture: doc/images/fec_top_placed.png doc/images/fec_slice_routed.png

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
check-route-slice: $(SLICE_DIR)/final.gds
	$(PYTHON) scripts/check_route.py --selftest
	$(PYTHON) scripts/check_route.py $(SLICE_DIR)/reports/final_drc.rpt
