# ------------------------------------------------------------------------------
# checks.mk   flat timing, port clocks, SLVT share and utilization
# ------------------------------------------------------------------------------

# The derivative is built at the base grade only, and its checks write
# below a folder of their own, named after its top.
FLAT_GRADE        ?= base
FLAT_GRADES       := $(if $(filter four,$(PRODUCT)),base,base 1200)
FLAT_ROOT         := $(BUILD)/flat_checks$(if $(filter four,$(PRODUCT)),/$(TOP))
FLAT_MODES        := func shift
FLAT_CORNERS      := SS FF
FLAT_THREADS      ?= 4
VT_SHARE_LIMIT    ?= 35

# Bank instances in the top, u_bank_0 upwards
check_banks_eight := 8
check_banks_four  := 4
CHECK_BANKS       := $(check_banks_$(PRODUCT))

# Functional constraints and outside budget of each speed grade. Shift mode
# runs at 10 ns in both and has one set of constraints.
flat_sdc_base     := constraints/gerfalcon_ha.sdc
flat_sdc_1200     := constraints/gerfalcon_ha_1200.sdc
flat_outside_base := 550
flat_outside_1200 := 483

ifeq ($(PRODUCT)-$(FLAT_GRADE),four-1200)
$(error FLAT_GRADE=1200: the four-bank derivative is built and signed off at the base grade (900 ps) only)
endif
ifeq ($(filter $(FLAT_GRADES),$(FLAT_GRADE)),)
$(error FLAT_GRADE is '$(FLAT_GRADE)', not one of $(FLAT_GRADES))
endif

FLAT_FUNC_SDC     ?= $(flat_sdc_$(FLAT_GRADE))
FLAT_BUDGET_PS    ?= $(flat_outside_$(FLAT_GRADE))
FLAT_DIR          := $(FLAT_ROOT)/$(FLAT_GRADE)

# The top's netlist and SPEF come from sign-off's extraction. The bank's come
# from its final layout, because sign-off's copy of the bank can be older.
flat_signoff_eight := $(BUILD)/signoff/top_timing
flat_signoff_four  := $(BUILD)/signoff/$(TOP)
FLAT_TOP_NETLIST  ?= $(flat_signoff_$(PRODUCT))/layout/final.v
FLAT_TOP_SPEF     ?= $(flat_signoff_$(PRODUCT))/parasitics/$$corner.spef
FLAT_BANK_NETLIST ?= $(BUILD)/$(BANK)/results/6_final.v
FLAT_BANK_SPEF    ?= $(BUILD)/$(BANK)/results/6_final.spef

flat_slow_libs  = $(call orfs_value,dir_bank,WC_NLDM_LIB_FILES)
flat_fast_libs  = $(call orfs_value,dir_bank,BC_NLDM_LIB_FILES)

# Memory views of each corner, as the bank's flow reads them
FLAT_SLOW_MACRO_LIBS ?= $(call orfs_value,dir_bank,WC_MEMORY_LIBS)
FLAT_FAST_MACRO_LIBS ?= $(call orfs_value,dir_bank,BC_MEMORY_LIBS)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

.PHONY: flat-timing test-flat-timing vt-share test-vt-share

# One session for each mode and corner, at most FLAT_THREADS at a time, each
# on one thread. Each output folder has its own work folder, because the
# sessions of both grades can run at once.
# $(call flat_run,OUTPUT_DIR,MODES,CORNERS,EXTRA_ENVIRONMENT)
define flat_run
mkdir -p $(1)
slow_libs='$(flat_slow_libs)'
fast_libs='$(flat_fast_libs)'
slow_macro_libs='$(FLAT_SLOW_MACRO_LIBS)'
fast_macro_libs='$(FLAT_FAST_MACRO_LIBS)'
pids=()
for mode in $(2); do
    for corner in $(3); do
        libs=$$([[ $$corner == FF ]] && echo "$$fast_libs" || echo "$$slow_libs")
        macro_libs=$$([[ $$corner == FF ]] && echo "$$fast_macro_libs" || echo "$$slow_macro_libs")
        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_MACRO_LIBS="$$macro_libs" \
        FLAT_TOP=$(TOP) FLAT_BANK=$(BANK) FLAT_BANKS=$(CHECK_BANKS) \
        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
        FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
        FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_BUDGET_PS=$(FLAT_BUDGET_PS) FLAT_WORK=$(1)/work $(4) \
            timeout 1800 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
            > $(1)/$${mode}_$$corner.log 2>&1 &
        pids+=($$!)
        while (( $$(jobs -rp | wc -l) >= $(FLAT_THREADS) )); do wait -n || true; done
    done
done
status=0
for pid in $${pids[@]}; do wait $$pid || status=1; done
$(call flat_results,$(1),$(2),$(3))
endef

# The verdicts of each log. A log without its worst path fails the run.
# $(call flat_results,OUTPUT_DIR,MODES,CORNERS)
define flat_results
for mode in $(2); do
    for corner in $(3); do
        log=$(1)/$${mode}_$$corner.log
        echo "-- $$mode $$corner"
        grep -E '^(PASS|FAIL|INFO) |^flat_timing.tcl:' $$log | grep -Ev '^flat_timing.tcl: worst path (begin|end)$$' \
            || echo "FAIL  no result in $$log"
        $(call flat_path_found,$$log) || { echo "FAIL  no worst path in $$log"; status=1; }
    done
done
endef

# Succeeds where a log has its worst path section, with both ends and the
# slack inside, and the summary line after it.
# $(call flat_path_found,LOG)
flat_path_found = awk '/^flat_timing.tcl: worst path begin$$/ { inside = 1 } \
    inside && /^Startpoint: / { start = 1 } \
    inside && /^Endpoint: / { end = 1 } \
    inside && / slack \((MET|VIOLATED)\)$$/ { slack = 1 } \
    inside && /^flat_timing.tcl: worst path end$$/ { closed = 1; inside = 0 } \
    /^INFO  worst (setup|hold) path: / { summary = 1 } \
    END { exit !(start && end && slack && closed && summary) }' $(1)

flat-timing:
	@$(call flat_run,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))
	exit $$status

# A budget of 100 ps must fail the bank's port checks, and a bank SPEF that
# is missing must stop the run. Both runs must end with a failure. The two bad
# inputs are settings of the run and have no case file under tests/cases. The
# log of the first, with its worst path cut out, must fail the results.
test-flat-timing:
	@failed=0
	$(call flat_run,$(FLAT_DIR)/tight,func,SS,FLAT_BUDGET_PS=100)
	if (( status == 0 )); then echo "test-flat-timing: a 100 ps budget passed"; failed=1; fi
	grep -q '^FAIL  u_bank_.* outside ps' $(FLAT_DIR)/tight/func_SS.log || { echo "test-flat-timing: no budget check failed"; failed=1; }
	$(call flat_path_found,$(FLAT_DIR)/tight/func_SS.log) || { echo "test-flat-timing: the tight run has no worst path"; failed=1; }

	mkdir -p $(FLAT_DIR)/no_path
	sed '/^flat_timing.tcl: worst path begin$$/,/^flat_timing.tcl: worst path end$$/d' \
	    $(FLAT_DIR)/tight/func_SS.log > $(FLAT_DIR)/no_path/func_SS.log
	status=0
	$(call flat_results,$(FLAT_DIR)/no_path,func,SS)
	if (( status == 0 )); then echo "test-flat-timing: a log without its worst path passed"; failed=1; fi

	$(call flat_run,$(FLAT_DIR)/no_spef,func,SS,FLAT_BANK_SPEF=$(FLAT_DIR)/missing.spef)
	if (( status == 0 )); then echo "test-flat-timing: a missing SPEF passed"; failed=1; fi
	grep -q '^FAIL  missing file' $(FLAT_DIR)/no_spef/func_SS.log || { echo "test-flat-timing: the missing SPEF was not reported"; failed=1; }
	echo "test-flat-timing: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed

# ------------------------------------------------------------------------------
# Threshold-voltage share
# ------------------------------------------------------------------------------

VT_NETLISTS = $(BANK)=$(FLAT_BANK_NETLIST) $(TOP)=$(FLAT_TOP_NETLIST)

vt-share:
	@python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks $(CHECK_BANKS) $(VT_NETLISTS)

# A copy of the bank's netlist with every RVT cell swapped for its SLVT twin
# must fail, and so must a netlist that is missing.
test-vt-share:
	@mkdir -p $(FLAT_ROOT)
	failed=0
	sed -f tests/cases/bank_all_slvt.sed $(FLAT_BANK_NETLIST) > $(FLAT_ROOT)/bank_slvt.v
	if python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks $(CHECK_BANKS) \
	    $(BANK)=$(FLAT_ROOT)/bank_slvt.v $(TOP)=$(FLAT_TOP_NETLIST); then
	    echo "test-vt-share: the SLVT copy passed"; failed=1
	fi
	if python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --banks $(CHECK_BANKS) \
	    $(BANK)=$(FLAT_ROOT)/missing.v $(TOP)=$(FLAT_TOP_NETLIST); then
	    echo "test-vt-share: a missing netlist passed"; failed=1
	fi
	echo "test-vt-share: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed

# ------------------------------------------------------------------------------
# Clock skew at the bank ports
# ------------------------------------------------------------------------------

# The eight-bank product keeps the folders of earlier releases.
check_dir_eight := $(BUILD)/checks
check_dir_four  := $(FLAT_ROOT)

PORT_DIR     := $(check_dir_$(PRODUCT))/port_clocks
PORT_CORNERS := SS FF
PORT_SKEW_PS ?= 25

.PHONY: port-clocks test-port-clocks

# One session for each corner, all at once, each on one thread. The inputs
# are those of the flat timing.
# $(call port_run,OUTPUT_DIR,CORNERS,EXTRA_ENVIRONMENT)
define port_run
mkdir -p $(1)
slow_libs='$(flat_slow_libs)'
fast_libs='$(flat_fast_libs)'
slow_macro_libs='$(FLAT_SLOW_MACRO_LIBS)'
fast_macro_libs='$(FLAT_FAST_MACRO_LIBS)'
pids=()
for corner in $(2); do
    libs=$$([[ $$corner == FF ]] && echo "$$fast_libs" || echo "$$slow_libs")
    macro_libs=$$([[ $$corner == FF ]] && echo "$$fast_macro_libs" || echo "$$slow_macro_libs")
    PORT_CORNER=$$corner PORT_WORK=$(1) PORT_LIBS="$$libs" PORT_MACRO_LIBS="$$macro_libs" \
    PORT_TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    PORT_BANK_NETLIST=$(FLAT_BANK_NETLIST) PORT_BANK_SPEF=$(FLAT_BANK_SPEF) \
    PORT_TOP=$(TOP) PORT_BANK=$(BANK) PORT_BANKS=$(CHECK_BANKS) PORT_SKEW_PS=$(PORT_SKEW_PS) $(3) \
        timeout 900 sta -no_splash -threads 1 -exit scripts/port_clocks.tcl \
        > $(1)/$$corner.log 2>&1 &
    pids+=($$!)
done
status=0
for pid in $${pids[@]}; do wait $$pid || status=1; done
for corner in $(2); do
    echo "-- $$corner, registers and pairs in $(1)/$$corner"
    grep -E '^(PASS|FAIL|INFO) |^port_clocks.tcl:|^(Clock insertion|instance |u_bank_)' $(1)/$$corner.log \
        || echo "FAIL  no result in $(1)/$$corner.log"
done
endef

# A bank whose skew fails is a finding port_clocks:INSTANCE:CORNER, which a
# row of signoff/pending may cover. Any other failure, or a corner without
# its closing line, fails the target.
port-clocks:
	@$(call port_run,$(PORT_DIR),$(PORT_CORNERS))
	for corner in $(PORT_CORNERS); do
	    grep -q "^port_clocks.tcl: $$corner, [0-9]* failed" $(PORT_DIR)/$$corner.log \
	        || echo -e "port_clocks:run:$$corner\tno closing line in $(PORT_DIR)/$$corner.log"
	    sed -nE "s/^FAIL  (u_bank_[0-9]+) $$corner (.*)/port_clocks:\1:$$corner\t\2/p; t; s/^FAIL  (.*)/port_clocks:other:$$corner\t\1/p" \
	        $(PORT_DIR)/$$corner.log
	done > $(PORT_DIR)/findings.tsv
	echo "-- findings against signoff/pending"
	flow/common/pending.sh $(PORT_DIR)/findings.tsv signoff/pending

# A bound of 1 ps must fail the skew of every bank, and a bank SPEF that is
# missing must stop the run. Both are settings of the run and have no case
# file under tests/cases.
test-port-clocks:
	@failed=0
	$(call port_run,$(PORT_DIR)/tight,SS,PORT_SKEW_PS=1)
	if (( status == 0 )); then echo "test-port-clocks: a 1 ps bound passed"; failed=1; fi
	count=$$(grep -c '^FAIL  u_bank_.* |skew| ps' $(PORT_DIR)/tight/SS.log || true)
	(( count == $(CHECK_BANKS) )) || { echo "test-port-clocks: $$count of $(CHECK_BANKS) banks failed the 1 ps bound"; failed=1; }
	$(call port_run,$(PORT_DIR)/no_spef,SS,PORT_BANK_SPEF=$(PORT_DIR)/missing.spef)
	if (( status == 0 )); then echo "test-port-clocks: a missing SPEF passed"; failed=1; fi
	grep -q '^FAIL  missing file' $(PORT_DIR)/no_spef/SS.log || { echo "test-port-clocks: the missing SPEF was not reported"; failed=1; }
	echo "test-port-clocks: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Planned start utilization of the bank, and the outline of each level as
# width x height in um. The derivative's bank keeps the eight-bank product's
# outline, and its extra tag bit raises the start utilization.
util_target_eight      := 63
util_target_four       := 63.5
util_die_dir_bank      := 89.1x120.42
util_die_gerfalcon_ha  := 262.548x531.9
util_die_dir_bank4     := 89.1x120.42
util_die_gerfalcon_ha4 := 262.548x279.18

UTIL_DIR      := $(check_dir_$(PRODUCT))/utilization
UTIL_TARGET   ?= $(util_target_$(PRODUCT))
UTIL_BANK_DEF ?= $(BUILD)/$(BANK)/results/6_final.def
UTIL_TOP_DEF  ?= $(BUILD)/$(TOP)/results/6_final.def

.PHONY: utilization test-utilization

# Each level is bounded by its own placement density.
util_run = python3 scripts/utilization.py $(addprefix --lef ,$(sort $($(BANK)_lefs) $(top_lefs))) \
    --target $(UTIL_TARGET) --banks $(CHECK_BANKS) \
    --bank-density $(call orfs_value,$(BANK),PLACE_DENSITY) \
    --top-density $(call orfs_value,$(TOP),PLACE_DENSITY) \
    --die $(BANK)=$(util_die_$(BANK)) --die $(TOP)=$(util_die_$(TOP))

utilization:
	@$(util_run) --bank-def $(UTIL_BANK_DEF) --top-def $(UTIL_TOP_DEF)

# A copy of the bank's DEF with only its first 100 rows has more cells than
# core and must fail, and so must a DEF that is missing and a top whose die
# is one row short of its outline.
test-utilization:
	@mkdir -p $(UTIL_DIR)
	failed=0
	awk -f tests/cases/bank_100_rows.awk $(UTIL_BANK_DEF) > $(UTIL_DIR)/bank_short.def
	if $(util_run) --bank-def $(UTIL_DIR)/bank_short.def --top-def $(UTIL_TOP_DEF) > $(UTIL_DIR)/short.log; then
	    echo "test-utilization: the bank with 100 rows passed"; failed=1
	fi
	grep -q '^FAIL  $(BANK) ' $(UTIL_DIR)/short.log || { echo "test-utilization: no bank figure failed"; failed=1; }
	if $(util_run) --bank-def $(UTIL_BANK_DEF) --top-def $(UTIL_DIR)/missing.def > $(UTIL_DIR)/missing.log; then
	    echo "test-utilization: a missing DEF passed"; failed=1
	fi
	grep -q '^FAIL  input DEF' $(UTIL_DIR)/missing.log || { echo "test-utilization: the missing DEF was not reported"; failed=1; }
	awk -f tests/cases/top_die_one_row_short.awk $(UTIL_TOP_DEF) > $(UTIL_DIR)/top_short.def
	if $(util_run) --bank-def $(UTIL_BANK_DEF) --top-def $(UTIL_DIR)/top_short.def > $(UTIL_DIR)/top_short.log; then
	    echo "test-utilization: the top one row short passed"; failed=1
	fi
	grep -q '^FAIL  $(TOP) *die ' $(UTIL_DIR)/top_short.log || { echo "test-utilization: the top's outline did not fail"; failed=1; }
	echo "test-utilization: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed
