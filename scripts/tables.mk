# ------------------------------------------------------------------------------
# tables.mk   pin, spare cell and port budget tables of both levels
# ------------------------------------------------------------------------------

TABLE_DIR     := $(BUILD)/tables
TABLE_SIGNOFF := $(BUILD)/signoff

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The DEFs are those that sign-off reads.
PIN_BANK_DEF ?= $(BUILD)/$(BANK)/final/$(BANK).def
PIN_TOP_DEF  ?= $(BUILD)/$(TOP)/final/$(TOP).def

.PHONY: pin-tables

pin-tables:
	@mkdir -p $(TABLE_DIR)
	python3 scripts/pin_table.py $(PIN_BANK_DEF) --out $(TABLE_DIR)/$(BANK)_pins.rst
	python3 scripts/pin_table.py $(PIN_TOP_DEF) --out $(TABLE_DIR)/$(TOP)_pins.rst

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

SPARE_BANK_DEF ?= $(BUILD)/$(BANK)/results/6_final.def
SPARE_TOP_DEF  ?= $(BUILD)/$(TOP)/results/6_final.def
SPARE_LIMIT    ?= 25

# The bank's middle band lies between its log memories. The top's stage
# fences and south strip are regions of its own DEF.
spare_bank_options = --limit $(SPARE_LIMIT) --region 'middle band=0,42.288,89.1,78.12' --outside channel
spare_top_options  = --limit $(SPARE_LIMIT) --outside spine

.PHONY: spare-tables

spare-tables:
	@mkdir -p $(TABLE_DIR)
	python3 scripts/spare_table.py $(SPARE_BANK_DEF) --lef $($(BANK)_lefs) $(spare_bank_options) \
	    --out $(TABLE_DIR)/$(BANK)_spares.rst
	python3 scripts/spare_table.py $(SPARE_TOP_DEF) --lef $(top_lefs) $(spare_top_options) \
	    --out $(TABLE_DIR)/$(TOP)_spares.rst

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

BUDGET_FLAT_ROOT ?= $(TABLE_DIR)/flat
BUDGET_FLAT_DIR  ?= $(BUDGET_FLAT_ROOT)/$(FLAT_GRADE)
BUDGET_RUN       ?= make budget-flat

# Sign-off runs of each grade whose budgets and figures the tables quote, and
# the period of clk_core that each grade runs. The derivative has the base
# grade only.
budget_top_base    := $(TABLE_SIGNOFF)/$(TOP)
budget_bank_base   := $(TABLE_SIGNOFF)/$(BANK)
budget_period_base := 900.0
budget_top_1200    := $(TABLE_SIGNOFF)/$(TOP)_1200
budget_bank_1200   := $(TABLE_SIGNOFF)/$(BANK)_1200
budget_period_1200 := 833.0

# The derivative's tables go to a folder of their own.
budget_out_eight := $(TABLE_DIR)
budget_out_four  := $(TABLE_DIR)/$(TOP)
BUDGET_OUT       ?= $(budget_out_$(PRODUCT))

BUDGET_SIGNOFF_TOP  ?= $(budget_top_$(FLAT_GRADE))
BUDGET_SIGNOFF_BANK ?= $(budget_bank_$(FLAT_GRADE))

# $(call budget_tables,GRADE,LOG_DIR,TOP_RUN BANK_RUN)
budget_tables = python3 scripts/budget_tables.py --grade $(1) --logs $(2) --run '$(BUDGET_RUN)' \
    --top-signoff $(word 1,$(3)) --bank-signoff $(word 2,$(3)) --banks $(CHECK_BANKS)
budget_runs = $(budget_top_$(1)) $(budget_bank_$(1))

.PHONY: budget-flat budget-tables tables-doc test-budget-tables test-flat-inside test-spare-table

# Flat timing of both modes and corners at one grade on the extraction of
# the top's sign-off run at that grade, into a folder of its own.
budget-flat test-flat-inside: FLAT_TOP_NETLIST = $(BUDGET_SIGNOFF_TOP)/layout/final.v
budget-flat test-flat-inside: FLAT_TOP_SPEF    = $(BUDGET_SIGNOFF_TOP)/parasitics/$$corner.spef

budget-flat:
	@$(call flat_run,$(BUDGET_FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))
	exit $$status

budget-tables:
	@$(call budget_tables,$(FLAT_GRADE),$(BUDGET_FLAT_DIR),$(BUDGET_SIGNOFF_TOP) $(BUDGET_SIGNOFF_BANK)) --out $(BUDGET_OUT)

# The committed copies: both pin tables, and the budget tables of both grades
# pasted into the budgets document. The logs of each grade are read from its
# own folder under BUDGET_FLAT_ROOT. The derivative's tables, of the base
# grade, make up a document of their own, doc/budgets4.rst.
tables-doc: pin-tables spare-tables
	@cp $(TABLE_DIR)/$(BANK)_pins.rst doc/$(BANK)_pins.rst
	cp $(TABLE_DIR)/$(TOP)_pins.rst doc/$(TOP)_pins.rst
	cp $(TABLE_DIR)/$(BANK)_spares.rst doc/$(BANK)_spares.rst
	cp $(TABLE_DIR)/$(TOP)_spares.rst doc/$(TOP)_spares.rst
	$(budget_doc_$(PRODUCT))

define budget_doc_eight
$(call budget_tables,base,$(BUDGET_FLAT_ROOT)/base,$(call budget_runs,base)) --out $(BUDGET_OUT) --document doc/budgets.rst
$(call budget_tables,1200,$(BUDGET_FLAT_ROOT)/1200,$(call budget_runs,1200)) --out $(BUDGET_OUT) --document doc/budgets.rst
endef

budget_doc_four = $(call budget_tables,base,$(BUDGET_FLAT_ROOT)/base,$(call budget_runs,base)) --out $(BUDGET_OUT) \
    --top $(TOP) --bank $(BANK) --standalone doc/budgets4.rst

# ------------------------------------------------------------------------------
# Tests on bad input
# ------------------------------------------------------------------------------

# The missing-figure case of each product and the bank whose figure it removes
budget_missing_bank_eight := 5
budget_missing_bank_four  := 2
budget_missing_case_eight := flat_log_missing_figure
budget_missing_case_four  := flat_log_missing_figure_bank_2

# $(call budget_test,GRADE[,OTHER_GRADE]) checks the tables of one grade.
# Copies of its flat logs with an inside figure over its budget, with a run
# that did not finish, with a missing figure and without one bank must each
# fail. So must the logs of the other grade, where there is one, and its own
# logs against the other grade's sign-off runs. The logs the copies were made
# from must pass.
define budget_test
bad=$(BUDGET_OUT)/test/$(1)
logs=$(BUDGET_FLAT_ROOT)/$(1)
rm -rf $$bad
for name in good over unfinished missing bank_missing; do
    mkdir -p $$bad/$$name
    cp $$logs/{func,shift}_{SS,FF}.log $$bad/$$name/
done
sed -i -f tests/cases/flat_log_over_budget.sed $$bad/over/func_SS.log
sed -i -f tests/cases/flat_log_unfinished.sed $$bad/unfinished/shift_FF.log
sed -i -f tests/cases/$(budget_missing_case_$(PRODUCT)).sed $$bad/missing/func_SS.log
sed -i -f tests/cases/flat_log_bank_missing.sed $$bad/bank_missing/func_SS.log
tables() {
    local name=$$1 logs=$$2 top=$$3 bank=$$4
    $(call budget_tables,$(1),$$logs,$$top $$bank) --out $$bad/$$name/tables > $$bad/$$name.log 2>&1
}
if tables good $$bad/good $(call budget_runs,$(1)); then
    passed=$$((passed + 1))
else
    echo "$(1) good: the logs of $$logs failed"; cat $$bad/good.log; failed=$$((failed + 1))
fi
expect() {
    local name=$$1 logs=$$2 top=$$3 bank=$$4 message=$$5
    if tables $$name $$logs $$top $$bank; then
        echo "$(1) $$name: passed"; failed=$$((failed + 1))
    elif grep -qF "$$message" $$bad/$$name.log; then
        passed=$$((passed + 1))
    else
        echo "$(1) $$name: failed without '$$message'"; cat $$bad/$$name.log; failed=$$((failed + 1))
    fi
}
expect over $$bad/over $(call budget_runs,$(1)) "u_bank_3 sts_* inside 400.0 ps over 325 ps in func"
expect unfinished $$bad/unfinished $(call budget_runs,$(1)) "no closing line"
expect missing $$bad/missing $(call budget_runs,$(1)) "no line 'u_bank_$(budget_missing_bank_$(PRODUCT)) ctl_* inside ps'"
expect bank_missing $$bad/bank_missing $(call budget_runs,$(1)) "bank instances, $(CHECK_BANKS) expected"
$(if $(2),$(call budget_other_grade,$(1),$(2)))
endef

# $(call budget_other_grade,GRADE,OTHER_GRADE) holds the logs and runs of one
# grade against those of the other.
define budget_other_grade
expect other_logs $(BUDGET_FLAT_ROOT)/$(2) $(call budget_runs,$(1)) "clk_core at $(budget_period_$(2)) ps, but the"
expect other_runs $$bad/good $(call budget_runs,$(2)) "effective.sdc has $(budget_period_$(2)) ps"
endef

# Every grade of the product is checked, so the logs and sign-off runs of
# each must exist.
test-budget-tables:
	@passed=0
	failed=0
	$(budget_tests_$(PRODUCT))
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))

define budget_tests_eight
$(call budget_test,base,1200)
$(call budget_test,1200,base)
endef

budget_tests_four = $(call budget_test,base)

# An inside budget of 100 ps must fail the inside figures of flat timing and
# leave the outside figures passing. One session, about three minutes.
test-flat-inside:
	@dir=$(BUDGET_OUT)/flat_inside
	$(call flat_run,$$dir,func,SS,FLAT_INSIDE_PS=100)
	failed=0
	if (( status == 0 )); then echo "test-flat-inside: a 100 ps inside budget passed"; failed=1; fi
	grep -q '^FAIL  u_bank_.* inside ps' $$dir/func_SS.log || { echo "test-flat-inside: no inside figure failed"; failed=1; }
	if grep '^FAIL  u_bank_.* outside ps' $$dir/func_SS.log; then echo "test-flat-inside: an outside figure failed"; failed=1; fi
	echo "test-flat-inside: $$([[ $$failed == 0 ]] && echo passed || echo failed)"
	exit $$failed

# Copies of the bank's DEF without components, without spares, without a tie
# cell or a role, with a spare unplaced, with a TIEHI as tie cell and with
# every cluster moved to the origin must each fail, as must a DEF that is not
# there, and the DEF they were made from must pass. A copy with a spare gate
# rewired must list it as used, and fail when one input stays tied. A cluster
# whose every gate is used must drop out of the distances. The copies are
# removed once checked, because each is as large as the bank's DEF.
test-spare-table:
	@dir=$(TABLE_DIR)/spare_test
	good=$(SPARE_BANK_DEF)
	lefs='$($(BANK)_lefs)'
	rm -rf $$dir
	mkdir -p $$dir
	spares() {
	    python3 scripts/spare_table.py $$1 --lef $$lefs $(spare_bank_options) --out $$dir/$$2.rst > $$dir/$$2.log 2>&1
	}
	passed=0
	failed=0
	if spares $$good good; then
	    passed=$$((passed + 1))
	else
	    echo "good: $$good failed"; cat $$dir/good.log; failed=$$((failed + 1))
	fi
	expect() {
	    local name=$$1 message=$$2 def=$$dir/$$1.def
	    if [[ -f tests/cases/spares_$$name.sed ]]; then sed -f tests/cases/spares_$$name.sed $$good > $$def; fi
	    if spares $$def $$name; then
	        echo "$$name: passed"; failed=$$((failed + 1))
	    elif grep -qF "$$message" $$dir/$$name.log; then
	        passed=$$((passed + 1))
	    else
	        echo "$$name: failed without '$$message'"; cat $$dir/$$name.log; failed=$$((failed + 1))
	    fi
	    rm -f $$def
	}
	expect unreadable "cannot read $$dir/unreadable.def"
	expect no_components "no COMPONENTS section"
	expect none "no spare cell"
	expect no_tie "cluster c00 lacks spare_c00_tie"
	expect no_role "cluster c00 lacks spare_c00_xor0"
	expect unplaced "spare_c00_nand0 is UNPLACED, not PLACED or FIXED"
	expect tie_high "spare_c00_tie is TIEHIx1_ASAP7_75t_"
	expect far "exceeds the limit of"
	expect used_tied "spare_c00_nand0 is used but its input B stays on the tie net spare_c00_tie_lo"
	expect used_up "logic cells beyond it), with every gate of c00 used"
	largest() { grep '^Largest distance ' $$dir/$$1.rst; }
	listed() {
	    local name=$$1 def=$$dir/$$1.def
	    shift
	    sed -f tests/cases/spares_$$name.sed $$good > $$def
	    if ! spares $$def $$name; then
	        echo "$$name: failed"; cat $$dir/$$name.log; failed=$$((failed + 1))
	    elif ! tr '\n' ' ' < $$dir/$$name.rst | grep -qF -- "$$1"; then
	        echo "$$name: the table lacks '$$1'"; failed=$$((failed + 1))
	    elif [[ $$2 == moved && "$$(largest $$name)" == "$$(largest good)" ]]; then
	        echo "$$name: the largest distance did not change"; failed=$$((failed + 1))
	    else
	        passed=$$((passed + 1))
	    fi
	    rm -f $$def
	}
	listed used "c00      nand0  NAND2x2_ASAP7_75t_R  A    _0001_" same
	listed used_reach "Cluster c01 has no unused gate and is not counted." moved
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))
