# ============================================================================
# model.mk   Murphi protocol models, checked with rumur
# ============================================================================

MODEL_SOURCE   ?= model/murphi
MODEL_BUILD    ?= build/model
MODEL_CASES    ?= tests/cases
MODEL_NAMES    := messages pipeline
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CFLAGS   := -O2 -mcx16 -pthread

.PHONY: model model-breaks test-model-breaks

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

# Each BREAK_ flag of a model has a case file tests/cases/model_NAME_FLAG.sed
# that turns it on. A flag without a case file, a case file that names no
# flag or changes nothing, and a break without a counterexample fail.

model-breaks:
	@failed=0; \
	mkdir -p $(MODEL_BUILD)/breaks; \
	for name in $(MODEL_NAMES); do \
	  flags=$$(sed -n 's/^ *\(BREAK_[A-Z_]*\): *false;.*/\1/p' $(MODEL_SOURCE)/$$name.m); \
	  if [ -z "$$flags" ]; then echo "$$name: FAIL, no BREAK_ flag found"; failed=1; fi; \
	  for case in $(MODEL_CASES)/model_$${name}_BREAK_*.sed; do \
	    [ -e "$$case" ] || continue; \
	    flag=$$(basename $$case .sed | sed "s/^model_$${name}_//"); \
	    echo " $$flags " | tr '\n' ' ' | grep -q " $$flag " \
	      || { echo "$$name $$flag: FAIL, $$case names no flag of the model"; failed=1; }; \
	  done; \
	  for flag in $$flags; do \
	    base=$(MODEL_BUILD)/breaks/$$name-$$flag; \
	    case=$(MODEL_CASES)/model_$${name}_$$flag.sed; \
	    if [ ! -f $$case ]; then echo "$$name $$flag: FAIL, no case file $$case"; failed=1; continue; fi; \
	    sed -f $$case $(MODEL_SOURCE)/$$name.m > $$base.m; \
	    if cmp -s $$base.m $(MODEL_SOURCE)/$$name.m; then \
	      echo "$$name $$flag: FAIL, $$case changed nothing"; failed=1; continue; fi; \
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

# The break check must fail on tests/cases/tiny.m, which has a flag without
# a case file, a flag that gives no counterexample and a case file that
# names no flag. Each of the three must be reported.
test-model-breaks:
	@mkdir -p $(MODEL_BUILD)/test
	status=0; \
	$(MAKE) --no-print-directory model-breaks MODEL_NAMES=tiny MODEL_SOURCE=tests/cases \
	  MODEL_BUILD=$(MODEL_BUILD)/test > $(MODEL_BUILD)/test/breaks.log 2>&1 || status=$$?; \
	cat $(MODEL_BUILD)/test/breaks.log; \
	if [ $$status -ne 0 ] \
	   && grep -q 'tiny BREAK_UNLISTED: FAIL, no case file' $(MODEL_BUILD)/test/breaks.log \
	   && grep -q 'tiny BREAK_NOTHING: FAIL, no counterexample' $(MODEL_BUILD)/test/breaks.log \
	   && grep -q 'tiny BREAK_GONE: FAIL, .* names no flag' $(MODEL_BUILD)/test/breaks.log; then \
	  echo "test-model-breaks: the three bad inputs fail, as they must"; \
	else echo "test-model-breaks: a bad input was not caught"; exit 1; fi
