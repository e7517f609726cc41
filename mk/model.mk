# ============================================================================
# model.mk : reference model, test vectors and protocol models
# ============================================================================
MODEL_BUILD   := $(BUILD)/model
MODEL_PYTHON  ?= python3
MURPHI        ?= rumur
MURPHI_CC     ?= cc
MURPHI_MODELS := commit chan_pipe
MURPHI_LIMIT  := 300

.PHONY: vectors model model-test

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
vectors:
	$(MODEL_PYTHON) model/make_vectors.py --out tests/cases

model-test:
	cd model && $(MODEL_PYTHON) -m unittest -v test_model

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------
# Each verifier is rebuilt and rerun on every call, and a run past the limit
# fails like a counterexample does.
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MURPHI_MODELS); do \
	  $(MURPHI) --threads $(THREADS) --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  $(MURPHI_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "== $$name"; \
	  status=0; \
	  timeout $(MURPHI_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_BUILD)/$$name.log | sed -n '/^Status/,$$p'; \
	  if [ $$status -ne 0 ]; then echo "$$name: verifier exit $$status, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done
