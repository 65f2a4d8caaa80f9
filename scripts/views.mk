# ------------------------------------------------------------------------------
# views.mk   bank views of a patched layout against the base
# ------------------------------------------------------------------------------

VIEWS_BASE         ?= $(BUILD)/dir_bank/views
VIEWS_NEW          ?= $(BUILD)/dir_bank_eco/views
VIEWS_REPORT       ?= $(BUILD)/dir_bank_eco/reports/compare_views.rst
VIEWS_TOLERANCE_PS ?= 1.0
VIEWS_TEST_DIR     := $(BUILD)/views_work/test

compare_views = python3 scripts/compare_views.py --cell dir_bank --tolerance-ps $(VIEWS_TOLERANCE_PS)

.PHONY: compare-views test-compare-views

# The top was built against the base views and is not rebalanced, so the
# patched bank must keep its abstract and stay within the tolerance in
# every corner.
compare-views:
	@mkdir -p $(dir $(VIEWS_REPORT))
	$(compare_views) --base $(VIEWS_BASE) --new $(VIEWS_NEW) --out $(VIEWS_REPORT)

# ------------------------------------------------------------------------------
# Tests on bad input
# ------------------------------------------------------------------------------

# Each case patches one file of a copy of the base views and must end with
# its own status and message. A case without a script removes the file. The
# base compared with itself must pass.
test-compare-views:
	@dir=$(VIEWS_TEST_DIR)
	base=$(VIEWS_BASE)
	rm -rf $$dir
	mkdir -p $$dir
	compare() {
	    $(compare_views) --base $$base --new $$1 --out $$dir/$$2.rst > $$dir/$$2.log 2>&1
	}
	passed=0
	failed=0
	if compare $$base good; then
	    passed=$$((passed + 1))
	else
	    echo "good: $$base against itself failed"; cat $$dir/good.log; failed=$$((failed + 1))
	fi
	expect() {
	    local name=$$1 file=$$2 status=$$3 message=$$4 copy=$$dir/$$1 result=0
	    local case=tests/cases/views_$$1
	    mkdir -p $$copy
	    cp $$base/dir_bank.lef $$base/dir_bank_{slow,typical,fast}.lib $$copy/
	    if [[ -f $$case.sed ]]; then
	        sed -f $$case.sed $$base/$$file > $$copy/$$file
	    elif [[ -f $$case.awk ]]; then
	        awk -f $$case.awk $$base/$$file > $$copy/$$file
	    else
	        rm $$copy/$$file
	    fi
	    if cmp -s $$base/$$file $$copy/$$file; then
	        echo "$$name: $$file is unchanged"; failed=$$((failed + 1)); return
	    fi
	    compare $$copy $$name || result=$$?
	    if [[ $$result != $$status ]]; then
	        echo "$$name: exit $$result, not $$status"; cat $$dir/$$name.log; failed=$$((failed + 1))
	    elif ! grep -qF -- "$$message" $$dir/$$name.log; then
	        echo "$$name: exit $$status without '$$message'"; cat $$dir/$$name.log; failed=$$((failed + 1))
	    else
	        passed=$$((passed + 1))
	    fi
	}
	expect output_shift dir_bank_fast.lib 1 "FAIL  fast rsp_data[59] rising_edge from clk_core cell_rise: 2.00 ps over"
	expect latency dir_bank_typical.lib 1 "FAIL  typical clk_core clock latency max cell_rise: 3.00 ps over"
	expect arc_deleted dir_bank_slow.lib 1 "FAIL  slow ctl_commit: arc setup_rising from clk_core is missing"
	expect arc_added dir_bank_typical.lib 1 "FAIL  typical ctl_commit: arc hold_rising from ctl_rollback is added"
	expect capacitance dir_bank_slow.lib 1 "FAIL  slow ctl_commit pin capacitance: 0.30 fF over"
	expect pin_moved dir_bank.lef 1 "FAIL  LEF pin ctl_commit: port shapes differ, base M4 RECT 0 60.576 0.192 60.6, new M4 RECT 0 60.6 0.192 60.624"
	expect obstruction dir_bank.lef 1 "FAIL  LEF obstructions differ, base M3 RECT 0 0 89.1 120.42, new M3 RECT 0 0 89.1 118.02"
	expect size dir_bank.lef 1 "FAIL  LEF macro statement 'SIZE 89.1 BY 120.42' only in the base"
	expect below_tolerance dir_bank_fast.lib 0 "      fast ctl_commit setup_rising from clk_core rise_constraint: 0.50 ps"
	expect time_ns dir_bank_slow.lib 0 "PASS  views of $$dir/time_ns"
	expect broken_table dir_bank_fast.lib 2 "has 63 values for indices of 8 x 8"
	expect missing dir_bank_typical.lib 2 "cannot read $$dir/missing/dir_bank_typical.lib"
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))
