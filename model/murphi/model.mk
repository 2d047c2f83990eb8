# ============================================================================
# model.mk : Murphi checks of the tracker and bank pipeline
# ============================================================================

BUILD         ?= build
PYTHON        ?= python3
RUMUR         ?= rumur
MODEL_SRC     := model/murphi
MODEL_OUT     := $(BUILD)/murphi
MODEL_THREADS ?= 4
MODEL_CC      := cc -O2 -mcx16
MODELS        := tracker bank_pipeline

# Broken variants as model:FAULT:name. Each must fail with the trace that is
# recorded in counterexamples/name.txt. They run on one thread, so that the
# search is breadth first and the trace is the shortest one.
MODEL_FAULTS  := tracker:1:newer_group_skip_as_drafted \
                 tracker:2:claim_without_arrival_busy \
                 tracker:3:parity_ignores_fill_lock \
                 tracker:4:second_claim_on_peel_target \
                 tracker:5:last_beat_clears_foreign_flags \
                 bank_pipeline:1:bypass_without_entry_1 \
                 bank_pipeline:2:single_operand_register \
                 bank_pipeline:3:partner_write_without_command_slot \
                 bank_pipeline:4:xor_ignores_write_slot

# $(1): model file, $(2): verifier path, $(3): threads
model_build = $(RUMUR) --quiet --threads $(3) --deadlock-detection stuck \
                --output $(2).c $(1) && $(MODEL_CC) -o $(2) $(2).c -lpthread

.PHONY: model model-faults

model:
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	for name in $(MODELS); do \
	  stem=$(MODEL_OUT)/$$name; \
	  if ! { $(call model_build,$(MODEL_SRC)/$$name.m,$$stem,$(MODEL_THREADS)); }; then \
	    echo "$$name: FAIL, verifier not built"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $$stem > $$stem.log 2>&1 && grep -q "No error found" $$stem.log; then \
	    echo "$$name: pass, $$(grep -oE '[0-9]+ states' $$stem.log | tail -1)" \
	         "in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$$name: FAIL, see $$stem.log"; status=1; \
	  fi; \
	done; \
	exit $$status

model-faults:
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	for item in $(MODEL_FAULTS); do \
	  model=$${item%%:*}; rest=$${item#*:}; fault=$${rest%%:*}; name=$${rest#*:}; \
	  stem=$(MODEL_OUT)/$$name; \
	  sed -E "s/^( *FAULT *: *)0;/\1$$fault;/" $(MODEL_SRC)/$$model.m > $$stem.m; \
	  if ! grep -Eq "^ *FAULT *: *$$fault;" $$stem.m; then \
	    echo "$$name: FAIL, variant not made"; status=1; continue; \
	  fi; \
	  if ! { $(call model_build,$$stem.m,$$stem,1); }; then \
	    echo "$$name: FAIL, verifier not built"; status=1; continue; \
	  fi; \
	  if $$stem > $$stem.log 2>&1; then \
	    echo "$$name: FAIL, variant passes"; status=1; continue; \
	  fi; \
	  if ! $(PYTHON) $(MODEL_SRC)/condense.py $$stem.log > $$stem.trace; then \
	    echo "$$name: FAIL, no trace in $$stem.log"; status=1; continue; \
	  fi; \
	  if sed -n '/^Violation:/,$$p' $(MODEL_SRC)/counterexamples/$$name.txt \
	     | cmp -s - $$stem.trace; then \
	    echo "$$name: found, $$(head -1 $$stem.trace)"; \
	  else \
	    echo "$$name: FAIL, trace differs from counterexamples/$$name.txt"; status=1; \
	  fi; \
	done; \
	exit $$status
