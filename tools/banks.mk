# ============================================================================
# banks.mk : bench runs at the smaller decoder sizes
# ============================================================================

# The build has four decoder banks a slice, and the design is accepted from
# two to four. The bench's group change, data hold, wait cycle and wait chain
# tests run on copies of the RTL with DEC_BANKS set to 2 and 3, since which
# groups share a context follows from it. The sign-off bench covers the
# build's size.
BANKS_OUT    := $(BUILD)/banks
BANKS_SIZES  := 2 3
BANKS_TESTS  := group_change:12 hold_data:13 wait_cycle:14 wait_chain:15
BANKS_SIM     = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top fec_tb
BANKS_MEMORY := $(FOURSTATE_MEMORY)

# The four-state run's RTL in its order, packages first, then the memory
# and cell models and the bench copy
BANKS_RTL    := $(filter rtl/common/% rtl/slice/% rtl/top/%,$(FOURSTATE_RTL))
BANKS_BENCH  := $(BENCH_COPY)/tb/fec_tb_pkg.sv $(BENCH_COPY)/tb/fec_tb.sv

.PHONY: bench-banks
bench-banks: bench-copy
	@for size in $(BANKS_SIZES); do \
	  work=$(BANKS_OUT)/banks_$$size; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp --parents $(BANKS_RTL) $$work/; \
	  sed -i "s/localparam int DEC_BANKS *= *[0-9]*;/localparam int DEC_BANKS   = $$size;/" \
	    $$work/rtl/common/fec_pkg.sv; \
	  grep -q "localparam int DEC_BANKS   = $$size;" $$work/rtl/common/fec_pkg.sv \
	    || { echo "bench-banks: DEC_BANKS not found in the package"; exit 1; }; \
	  for run in $(BANKS_TESTS); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    echo "bench at DEC_BANKS $$size: +test=$$test +seed=$$seed"; \
	    $(BANKS_SIM) $(addprefix $$work/,$(BANKS_RTL)) $(BANKS_MEMORY) tb/models/kit_cells.sv \
	      $(BANKS_BENCH) +test=$$test +seed=$$seed > $$work/$$test.log 2>&1 \
	      || { tail -20 $$work/$$test.log; echo "FAIL bench at DEC_BANKS $$size: $$test"; exit 1; }; \
	    grep -q "^BENCH PASS" $$work/$$test.log \
	      || { tail -20 $$work/$$test.log; echo "FAIL bench at DEC_BANKS $$size: $$test printed no PASS"; exit 1; }; \
	    echo "PASS bench at DEC_BANKS $$size: $$test"; \
	  done; \
	done
