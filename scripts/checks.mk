# ------------------------------------------------------------------------------
# checks.mk   flat timing and threshold-voltage share targets
# ------------------------------------------------------------------------------

FLAT_DIR          := $(BUILD)/flat_checks
FLAT_MODES        := func shift
FLAT_CORNERS      := SS FF
FLAT_THREADS      ?= 4
FLAT_BUDGET_PS    ?= 550
VT_SHARE_LIMIT    ?= 35

# The top's netlist and SPEF come from sign-off's extraction. The bank's come
# from its final layout, because sign-off's copy of the bank can be older.
FLAT_TOP_NETLIST  ?= $(BUILD)/signoff/top_timing/layout/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/signoff/top_timing/parasitics/$$corner.spef
FLAT_BANK_NETLIST ?= $(BUILD)/dir_bank/results/6_final.v
FLAT_BANK_SPEF    ?= $(BUILD)/dir_bank/results/6_final.spef

flat_slow_libs  = $(call orfs_value,dir_bank,WC_NLDM_LIB_FILES)
flat_fast_libs  = $(call orfs_value,dir_bank,BC_NLDM_LIB_FILES)
flat_macro_libs = $(call orfs_value,dir_bank,ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

.PHONY: flat-timing test-flat-timing vt-share test-vt-share

# One session for each mode and corner, at most FLAT_THREADS at a time, each
# on one thread.
# $(call flat_run,OUTPUT_DIR,MODES,CORNERS,EXTRA_ENVIRONMENT)
define flat_run
mkdir -p $(1)
slow_libs='$(flat_slow_libs)'
fast_libs='$(flat_fast_libs)'
pids=()
for mode in $(2); do
    for corner in $(3); do
        libs=$$([[ $$corner == FF ]] && echo "$$fast_libs" || echo "$$slow_libs")
        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_MACRO_LIBS='$(flat_macro_libs)' \
        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
        FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
        FLAT_BUDGET_PS=$(FLAT_BUDGET_PS) $(4) \
            timeout 1800 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
            > $(1)/$${mode}_$$corner.log 2>&1 &
        pids+=($$!)
        while (( $$(jobs -rp | wc -l) >= $(FLAT_THREADS) )); do wait -n || true; done
    done
done
status=0
for pid in $${pids[@]}; do wait $$pid || status=1; done
for mode in $(2); do
    for corner in $(3); do
        echo "-- $$mode $$corner"
        grep -E '^(PASS|FAIL|INFO) |^flat_timing.tcl:' $(1)/$${mode}_$$corner.log || echo "FAIL  no result in $(1)/$${mode}_$$corner.log"
    done
done
endef

flat-timing:
	@$(call flat_run,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))
	exit $$status

# A budget of 100 ps must fail the bank's port checks, and a bank SPEF that
# is missing must stop the run. Both runs must end with a failure.
test-flat-timing:
	@failed=0
	$(call flat_run,$(FLAT_DIR)/tight,func,SS,FLAT_BUDGET_PS=100)
	if (( status == 0 )); then echo "test-flat-timing: a 100 ps budget passed"; failed=1; fi
	grep -q '^FAIL  u_bank_.* outside ps' $(FLAT_DIR)/tight/func_SS.log || { echo "test-flat-timing: no budget check failed"; failed=1; }
	$(call flat_run,$(FLAT_DIR)/no_spef,func,SS,FLAT_BANK_SPEF=$(FLAT_DIR)/missing.spef)
	if (( status == 0 )); then echo "test-flat-timing: a missing SPEF passed"; failed=1; fi
	grep -q '^FAIL  missing file' $(FLAT_DIR)/no_spef/func_SS.log || { echo "test-flat-timing: the missing SPEF was not reported"; failed=1; }
	echo "test-flat-timing: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed

# ------------------------------------------------------------------------------
# Threshold-voltage share
# ------------------------------------------------------------------------------

VT_NETLISTS = dir_bank=$(FLAT_BANK_NETLIST) gerfalcon_ha=$(FLAT_TOP_NETLIST)

vt-share:
	@python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks 8 $(VT_NETLISTS)

# A copy of the bank's netlist with every RVT cell swapped for its SLVT twin
# must fail, and so must a netlist that is missing.
test-vt-share:
	@mkdir -p $(FLAT_DIR)
	failed=0
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(FLAT_BANK_NETLIST) > $(FLAT_DIR)/bank_slvt.v
	if python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks 8 \
	    dir_bank=$(FLAT_DIR)/bank_slvt.v gerfalcon_ha=$(FLAT_TOP_NETLIST); then
	    echo "test-vt-share: the SLVT copy passed"; failed=1
	fi
	if python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks 8 \
	    dir_bank=$(FLAT_DIR)/missing.v gerfalcon_ha=$(FLAT_TOP_NETLIST); then
	    echo "test-vt-share: a missing netlist passed"; failed=1
	fi
	echo "test-vt-share: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed
