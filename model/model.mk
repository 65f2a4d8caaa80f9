# ============================================================================
# model.mk   Murphi protocol models, checked with rumur
# ============================================================================

MODEL_SOURCE   ?= model/murphi
MODEL_BUILD    ?= build/model
MODEL_NAMES    := messages pipeline
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CFLAGS   := -O2 -mcx16 -pthread

.PHONY: model model-breaks

# ----------------------------------------------------------------------------
# verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# checks, every model must pass within the time limit
# ----------------------------------------------------------------------------

# The recipes keep going after a failed command and exit at the end, so that
# every model is reported under the top Makefile's -e shell as well.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'not hit|error\(s\) found|No error found|states, .* rules fired' $$log | sort -u || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, timed out after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, see $$log"; failed=1; \
	  else \
	    echo "model $$name: pass in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# deliberate breaks, every one must give a counterexample
# ----------------------------------------------------------------------------

model-breaks:
	@failed=0; \
	mkdir -p $(MODEL_BUILD)/breaks; \
	for name in $(MODEL_NAMES); do \
	  for flag in $$(sed -n 's/^ *\(BREAK_[A-Z_]*\): *false;.*/\1/p' $(MODEL_SOURCE)/$$name.m); do \
	    base=$(MODEL_BUILD)/breaks/$$name-$$flag; \
	    sed "s/^\( *$$flag: *\)false;/\1true; /" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	    rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m \
	      && gcc $(MODEL_CFLAGS) -o $$base.verifier $$base.c || { failed=1; continue; }; \
	    status=0; \
	    timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 || status=$$?; \
	    reason=$$(grep -A2 'error trace for the error' $$base.log | sed -n 3p | sed 's/^[[:space:]]*//' || true); \
	    if [ $$status -eq 1 ] && grep -q 'error trace for the error' $$base.log; then \
	      echo "$$name $$flag: counterexample, $$reason"; \
	    else \
	      echo "$$name $$flag: FAIL, no counterexample (status $$status), see $$base.log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
