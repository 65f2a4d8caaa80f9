# ------------------------------------------------------------------------------
# handoff.mk   hand-off views of both levels at each grade, and their check
# ------------------------------------------------------------------------------

# One layout of each level is handed off at every speed grade that it is
# signed off at. Each grade gets a complete folder of its own, BUILD/handoff
# for the base grade (clk_core 900 ps) and BUILD/handoff_1200 for the 1.2 GHz
# grade (833 ps), so that each folder is checked as it stands against the
# sign-off run of its grade. Of the views, only the functional SDC depends
# on the grade. HANDOFF_FOLDER names the base grade's folder under BUILD.
# The four-bank derivative is handed off at the base grade only, in
# BUILD/handoff_gerfalcon_ha4.
handoff_grades_eight := base 1200
handoff_grades_four  := base
handoff_folder_eight := handoff
handoff_folder_four  := handoff_$(TOP)

handoff_all_grades := $(handoff_grades_$(PRODUCT))
HANDOFF_GRADES     ?= $(handoff_all_grades)
HANDOFF_FOLDER     ?= $(handoff_folder_$(PRODUCT))
HANDOFF_JOBS       := 4

$(if $(strip $(HANDOFF_GRADES)),,$(error HANDOFF_GRADES names no grade))
$(foreach grade,$(HANDOFF_GRADES),$(if $(filter $(handoff_all_grades),$(grade)),,\
    $(error HANDOFF_GRADES: no grade '$(grade)' at PRODUCT=$(PRODUCT), only $(handoff_all_grades))))

# $(call handoff_suffix,GRADE) is the grade's suffix of folder, constraint
# and run names, empty for the base grade.
handoff_suffix = $(if $(filter base,$(1)),,_$(1))
handoff_name   = $(HANDOFF_FOLDER)$(call handoff_suffix,$(1))
handoff_dir    = $(BUILD)/$(call handoff_name,$(1))
handoff_work   = $(call handoff_dir,$(1))/work

# Builds whose layouts are handed off, the same at every grade
HANDOFF_BANK_BUILD ?= $(BUILD)/$(BANK)
HANDOFF_TOP_BUILD  ?= $(BUILD)/$(TOP)

handoff_build_$(BANK) = $(HANDOFF_BANK_BUILD)
handoff_build_$(TOP)  = $(HANDOFF_TOP_BUILD)

# Sign-off runs whose parasitics the views take and whose slack and clock
# periods the check compares with. A run with --only slack serves as well.
# The 1.2 GHz grade's runs default to the base grade's with _1200 appended,
# as sign-off names them.
HANDOFF_SIGNOFF_BANK      ?= $(BUILD)/signoff/$(BANK)
HANDOFF_SIGNOFF_TOP       ?= $(BUILD)/signoff/$(TOP)
HANDOFF_SIGNOFF_BANK_1200 ?= $(HANDOFF_SIGNOFF_BANK)_1200
HANDOFF_SIGNOFF_TOP_1200  ?= $(HANDOFF_SIGNOFF_TOP)_1200

# $(call handoff_signoff,LEVEL,GRADE) is the level's sign-off run at the grade.
handoff_signoff = $(HANDOFF_SIGNOFF_$(if $(filter $(BANK),$(1)),BANK,TOP)$(call handoff_suffix,$(2)))

# $(call handoff_base,LEVEL) is the eight-bank level whose constraints and
# layer settings a level takes, itself for the eight-bank levels.
handoff_base = $(or $(FLOW_BASE_$(1)),$(1))

# $(call handoff_sdc,LEVEL,GRADE,MODE) is the committed SDC of a mode. The
# functional SDC follows the grade, and shift mode runs at 100 MHz in both.
handoff_sdc = constraints/$(call handoff_base,$(1))$(if $(filter shift,$(3)),_shift,$(call handoff_suffix,$(2))).sdc

# Files that the committed constraints source, copied into the standalone SDC
handoff_sdc_inline := constraints/memory_derate.sdc

# Layers that each abstract closes over the die. The bank routes up to M5.
# The top routes up to M7, and its grid reaches M9.
handoff_layers_dir_bank      := M1 M2 M3 M4 M5
handoff_layers_gerfalcon_ha  := M1 M2 M3 M4 M5 M6 M7 M8 M9
handoff_layers_dir_bank4     := $(handoff_layers_dir_bank)
handoff_layers_gerfalcon_ha4 := $(handoff_layers_gerfalcon_ha)

# The top's database keeps the TSV field as obstructions on these layers,
# and its DEF as blockages on them. The bank's keeps twelve M5 blockages at
# the edges of its memory channels, which its final DEF carries.
handoff_field_dir_bank      := M5
handoff_field_gerfalcon_ha  := M1 M2 M3 M4
handoff_field_dir_bank4     := $(handoff_field_dir_bank)
handoff_field_gerfalcon_ha4 := $(handoff_field_gerfalcon_ha)

# The chip clocks the registers that face the block at release 1.2's mean
# clk_core arrival, so the top keeps it within 5 ps at SS and FF. The
# arrival does not depend on the period, so it holds at every grade. The
# derivative replaces no earlier product, so its own arrival is reported.
handoff_arrival_gerfalcon_ha  := --arrival slow:core:457.9 --arrival fast:core:281.9
handoff_arrival_gerfalcon_ha4 := --arrival slow:core --arrival fast:core

# The arrival of the bad case in test-check-handoff, 20 ps early at SS
handoff_test_arrival_eight := --arrival slow:core:437.9 --arrival fast:core:281.9
handoff_test_arrival_four  :=

# Hardened blocks inside a level, whose hand-off Liberty of the same grade
# it reads.
handoff_blocks_gerfalcon_ha  := dir_bank
handoff_blocks_gerfalcon_ha4 := dir_bank4

# Hand-off corner, the flow's name of its cell libraries and sign-off's name.
handoff_corners := slow:WC:SS typical:TC:TT fast:BC:FF

# Memory views of each hand-off corner, as the bank's flow names them
HANDOFF_MEMORY_LIBS_slow    ?= $(call orfs_value,dir_bank,WC_MEMORY_LIBS)
HANDOFF_MEMORY_LIBS_typical ?= $(call orfs_value,dir_bank,TC_MEMORY_LIBS)
HANDOFF_MEMORY_LIBS_fast    ?= $(call orfs_value,dir_bank,BC_MEMORY_LIBS)
handoff_memory_libs          = $(foreach name,slow typical fast,$(HANDOFF_MEMORY_LIBS_$(name)))

handoff_views_targets := $(addprefix handoff-views-,$(handoff_all_grades))
handoff_check_targets := $(addprefix check-handoff-,$(handoff_all_grades))

.PHONY: handoff handoff-views check-handoff test-check-handoff $(handoff_views_targets) $(handoff_check_targets)

# Each session runs on one thread, and at most HANDOFF_JOBS run at a time.
# The grades are written and checked one after the other.
handoff handoff-views check-handoff test-check-handoff $(handoff_views_targets) $(handoff_check_targets): \
    override THREADS := 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Every corner takes sign-off's own extraction, parasitics/SS.spef for slow,
# TT.spef for typical and FF.spef for fast, because the slack that the check
# compares comes from it. ASAP7 has one RC set, so the three files are alike,
# and each corner still gets its own copy, so that every corner's set of
# views is complete. The flow's 6_final.spef comes from another extractor.

# $(call handoff_inputs,GRADE) lists the files that the grade's views are
# written from.
handoff_inputs = $(foreach level,$(BANK) $(TOP), \
    $(handoff_build_$(level))/results/6_final.odb $(handoff_build_$(level))/final/$(level).def \
    $(handoff_build_$(level))/final/$(level).gds \
    $(addprefix $(call handoff_signoff,$(level),$(1))/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) \
    $(call handoff_sdc,$(level),$(1),func) $(call handoff_sdc,$(level),$(1),shift) \
    flow/$(call handoff_base,$(level))/layer_rc.tcl) \
    $(handoff_sdc_inline) $(wildcard flow/common/handoff_*.tcl) scripts/handoff_sdc.py scripts/handoff.mk

# $(call handoff_level,LEVEL,GRADE) writes the views of one level at one
# grade. The timing models are written from the grade's functional
# constraints without set_driving_cell, because the model would count the
# driver into every arc. The arrivals behind the standalone SDC come from
# the committed constraints of each mode, with the reference pins that the
# grade's sign-off run chose.
define handoff_level
dir=$(call handoff_dir,$(2))/$(1)
work=$(call handoff_work,$(2))/$(1)
run=$(call handoff_signoff,$(1),$(2))
declare -A sdc=([func]=$(call handoff_sdc,$(1),$(2),func) [shift]=$(call handoff_sdc,$(1),$(2),shift))
rm -rf $$dir $$work
mkdir -p $$dir $$work

cp $(handoff_build_$(1))/results/6_final.odb $$dir/$(1).odb
cp $(handoff_build_$(1))/final/$(1).def $$dir/$(1).def
cp $(handoff_build_$(1))/final/$(1).gds $$dir/$(1).gds
for corner in $(handoff_corners); do
    IFS=: read -r name cells signoff <<< "$$corner"
    cp $$run/parasitics/$$signoff.spef $$dir/$(1)_$$name.spef
done
database=$$(sha256sum < $$dir/$(1).odb | cut -d ' ' -f 1)

sed '/^set_driving_cell/{:join; /\\$$/{N; b join}; d}' $${sdc[func]} > $$work/$(1)_model.sdc
if grep -n set_driving_cell $$work/$(1)_model.sdc; then exit 1; fi

launch $(1) abstract flow/common/handoff_abstract.tcl HANDOFF_ODB=$(CURDIR)/$$dir/$(1).odb \
    HANDOFF_LEF_OUT=$(CURDIR)/$$dir/$(1).lef HANDOFF_NETLIST_OUT=$(CURDIR)/$$dir/$(1).v \
    HANDOFF_LAYERS='$(handoff_layers_$(1))'
for corner in $(handoff_corners); do
    IFS=: read -r name cells signoff <<< "$$corner"
    macro_libs="$${memory_libs[$$name]}$(foreach block,$(handoff_blocks_$(1)), $(CURDIR)/$(call handoff_dir,$(2))/$(block)/$(block)_$$name.lib)"
    common=(HANDOFF_CELL_LIBS=$${cells}_NLDM_LIB_FILES "HANDOFF_MACRO_LIBS=$$macro_libs"
            HANDOFF_ODB=$(CURDIR)/$$dir/$(1).odb HANDOFF_SPEF=$(CURDIR)/$$dir/$(1)_$$name.spef)
    launch $(1) views_$$name flow/common/handoff_views.tcl "$${common[@]}" \
        HANDOFF_SDC=$(CURDIR)/$$work/$(1)_model.sdc \
        HANDOFF_LIBRARY=$(1)_$$name HANDOFF_LIB_OUT=$(CURDIR)/$$dir/$(1)_$$name.lib
    for mode in func shift; do
        launch $(1) arrivals_$${mode}_$$name flow/common/handoff_arrivals.tcl "$${common[@]}" \
            HANDOFF_SDC=$(CURDIR)/$${sdc[$$mode]} \
            HANDOFF_ARRIVALS_OUT=$(CURDIR)/$$work/arrivals_$${mode}_$$name.tsv \
            HANDOFF_SIGNOFF_SDC=$(abspath $(call handoff_signoff,$(1),$(2)))/timing/$$mode/$$signoff/effective.sdc
    done
done
settle

for mode in func shift; do
    python3 scripts/handoff_sdc.py --sdc $${sdc[$$mode]} \
        --out $$dir/$(1)_$$mode.sdc --database $$database $(addprefix --inline ,$(handoff_sdc_inline)) \
        $$(for name in slow typical fast; do echo --$$name $$work/arrivals_$${mode}_$$name.tsv; done)
done

if [[ $$(sha256sum < $$dir/$(1).odb | cut -d ' ' -f 1) != $$database ]]; then
    echo "handoff: $(1).odb changed while its views were written"
    exit 1
fi
{
    printf 'design\t%s\n' $(1)
    printf 'grade\t%s\n' $(2)
    printf 'database\t%s\n' $$database
    printf 'signoff\t%s\n' $$run
    for file in $$(ls $$dir | grep -vx manifest.tsv); do
        printf 'file\t%s\t%s\n' $$file $$(sha256sum < $$dir/$$file | cut -d ' ' -f 1)
    done
} > $$dir/manifest.tsv
echo "handoff: $(1) at the $(2) grade, $$(grep -c '^file' $$dir/manifest.tsv) files from database $${database:0:12}"
endef

# The views are written from the routed databases and the sign-off runs
# that make signoff leaves. Neither is built here. make handoff writes the
# views of every grade in HANDOFF_GRADES and then checks them.
handoff: handoff-views
	@$(MAKE) --no-print-directory check-handoff

handoff-views:
	@for grade in $(HANDOFF_GRADES); do
	    $(MAKE) --no-print-directory handoff-views-$$grade
	done

$(handoff_views_targets): handoff-views-%:
	@$(call stage_check,$(call handoff_name,$*),views,$(HANDOFF_BANK_BUILD) $(HANDOFF_TOP_BUILD) $(call handoff_signoff,$(BANK),$*) $(call handoff_signoff,$(TOP),$*),$(call handoff_inputs,$*) $(handoff_memory_libs))
	start=$$SECONDS
	declare -A memory_libs=([slow]='$(HANDOFF_MEMORY_LIBS_slow)' [typical]='$(HANDOFF_MEMORY_LIBS_typical)' [fast]='$(HANDOFF_MEMORY_LIBS_fast)')
	for name in slow typical fast; do
	    [[ -n $${memory_libs[$$name]} ]] || { echo "handoff: no memory views for the $$name corner"; exit 1; }
	done
	logs=$(CURDIR)/$(call handoff_work,$*)/logs
	mkdir -p $$logs
	# session LEVEL NAME SCRIPT runs a script in the stock flow's session of a level
	session() {
	    $(call orfs,$$1) LOG_DIR=$$logs run RUN_SCRIPT=$(CURDIR)/$$3 \
	        RUN_LOG_NAME_STEM=$$1_$$2 > /dev/null 2>&1 \
	        || { echo "handoff: $$1 $$2 failed"; tail -n 20 $$logs/$$1_$$2.log; return 1; }
	}
	# launch LEVEL NAME SCRIPT VARIABLE=VALUE... starts a session in the background
	pids=()
	launch() {
	    local level=$$1 name=$$2 script=$$3
	    shift 3
	    ( export "$$@"; session $$level $$name $$script ) &
	    pids+=($$!)
	    while (( $$(jobs -rp | wc -l) >= $(HANDOFF_JOBS) )); do wait -n || true; done
	}
	settle() {
	    local status=0 pid
	    for pid in "$${pids[@]}"; do wait $$pid || status=1; done
	    pids=()
	    if (( status )); then echo "handoff: a session failed, logs in $$logs"; exit 1; fi
	}
	$(call handoff_level,$(BANK),$*)
	$(call handoff_level,$(TOP),$*)
	$(call stage_done,$(call handoff_name,$*),views)
	echo "handoff: views of both levels at the $* grade in $(call handoff_dir,$*), $$((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

handoff_libs = --slow-libs '$(call orfs_value,dir_bank,WC_NLDM_LIB_FILES)' \
    --typical-libs '$(call orfs_value,dir_bank,TC_NLDM_LIB_FILES)' \
    --fast-libs '$(call orfs_value,dir_bank,BC_NLDM_LIB_FILES)' \
    --slow-macro-libs '$(HANDOFF_MEMORY_LIBS_slow)' \
    --typical-macro-libs '$(HANDOFF_MEMORY_LIBS_typical)' \
    --fast-macro-libs '$(HANDOFF_MEMORY_LIBS_fast)'

# $(call handoff_facts,LEVEL,GRADE) writes the names, counts and
# obstructions of the level's hand-off database at the grade.
define handoff_facts
mkdir -p $(call handoff_work,$(2))/check
FACTS_ODB=$(call handoff_dir,$(2))/$(1)/$(1).odb FACTS_OUT=$(call handoff_work,$(2))/check/$(1)_facts.tsv \
    $(call pnr_script,scripts/handoff_facts.tcl,$(call handoff_work,$(2))/check/$(1)_facts.log)
endef

# $(call handoff_check,LEVEL,GRADE,FOLDER,SIGNOFF_RUN[,ARRIVALS]) checks one
# hand-off folder as the grade's, against the level's own mean arrivals
# unless ARRIVALS are given.
handoff_check = python3 scripts/check_handoff.py --level $(1) --grade $(2) --dir $(3) --signoff $(4) \
    --signoff-def $(handoff_build_$(1))/final/$(1).def \
    --facts $(call handoff_work,$(2))/check/$(1)_facts.tsv --layers '$(handoff_layers_$(1))' \
    --field-layers '$(handoff_field_$(1))' $(or $(5),$(handoff_arrival_$(1))) $(handoff_libs) \
    $(foreach block,$(handoff_blocks_$(1)),--block $(call handoff_dir,$(2))/$(block)) \
    --pending signoff/pending --work $(call handoff_work,$(2))/check --jobs $(HANDOFF_JOBS)

# Every grade is checked, also after one has failed.
check-handoff:
	@status=0
	for grade in $(HANDOFF_GRADES); do
	    $(MAKE) --no-print-directory check-handoff-$$grade || status=1
	done
	exit $$status

$(handoff_check_targets): check-handoff-%:
	@start=$$SECONDS
	status=0
	$(call handoff_facts,$(BANK),$*)
	$(call handoff_facts,$(TOP),$*)
	$(call handoff_check,$(BANK),$*,$(call handoff_dir,$*)/$(BANK),$(call handoff_signoff,$(BANK),$*)) || status=1
	$(call handoff_check,$(TOP),$*,$(call handoff_dir,$*)/$(TOP),$(call handoff_signoff,$(TOP),$*)) || status=1
	echo "check-handoff: $* grade, $$((SECONDS - start)) s"
	exit $$status

# Each bad copy of a level's hand-off must fail the checks that it breaks
# and no other, and the hand-off it was made from must pass every check. A
# bad copy holds links to the good files, with one file replaced and its
# line in the manifest renewed, as if it had been written so. A changed DEF
# is not the one that the sign-off run read, so it fails that check too.
# The bad copies are made from the base grade's hand-off. When the 1.2 GHz
# grade is among HANDOFF_GRADES, its hand-off must pass as well, and the
# cases of a wrong grade run.
test-check-handoff:
	@test=$(call handoff_work,base)/test
	good=$(call handoff_dir,base)/$(BANK)
	top=$(call handoff_dir,base)/$(TOP)
	top_1200=$(call handoff_dir,1200)/$(TOP)
	grade_1200='$(filter 1200,$(HANDOFF_GRADES))'
	rm -rf $$test
	mkdir -p $$test
	$(call handoff_facts,$(BANK),base)
	$(call handoff_facts,$(TOP),base)
	if [[ -n $$grade_1200 ]]; then
	    $(call handoff_facts,$(BANK),1200)
	    $(call handoff_facts,$(TOP),1200)
	fi
	# bad NAME FILE [GOOD]: $$test/NAME holds GOOD, the bank's by default, with FILE from $$test/NAME.FILE
	bad() {
	    local from=$${3:-$$good}
	    mkdir $$test/$$1
	    for file in $$from/*; do ln -s $(CURDIR)/$$file $$test/$$1/; done
	    if cmp -s $$test/$$1.$$2 $$from/$$2; then echo "$$1: the bad $$2 equals the good one"; exit 1; fi
	    rm $$test/$$1/$$2
	    mv $$test/$$1.$$2 $$test/$$1/$$2
	    [[ $$2 == manifest.tsv ]] && return
	    rm $$test/$$1/manifest.tsv
	    awk -v file=$$2 -v sum=$$(sha256sum < $$test/$$1/$$2 | cut -d ' ' -f 1) \
	        'BEGIN { OFS = "\t" } $$1 == "file" && $$2 == file { $$3 = sum } { print }' \
	        FS='\t' $$from/manifest.tsv > $$test/$$1/manifest.tsv
	}
	sed -f tests/cases/handoff_pin_side.sed $$good/$(BANK).lef > $$test/pin_side.$(BANK).lef
	bad pin_side $(BANK).lef
	sed -f tests/cases/handoff_pin_layer.sed $$good/$(BANK).lef > $$test/pin_layer.$(BANK).lef
	bad pin_layer $(BANK).lef
	awk -f tests/cases/handoff_liberty_port.awk $$good/$(BANK)_typical.lib > $$test/liberty_port.$(BANK)_typical.lib
	bad liberty_port $(BANK)_typical.lib
	awk -f tests/cases/handoff_obstruction.awk $$good/$(BANK).lef > $$test/obstruction.$(BANK).lef
	bad obstruction $(BANK).lef
	cp $$good/$(BANK)_slow.lib $$test/liberty_corner.$(BANK)_fast.lib
	bad liberty_corner $(BANK)_fast.lib
	sed -f tests/cases/handoff_sdc_reason.sed $$good/$(BANK)_shift.sdc > $$test/sdc_reason.$(BANK)_shift.sdc
	bad sdc_reason $(BANK)_shift.sdc
	sed -f tests/cases/handoff_sdc_delay.sed $$good/$(BANK)_func.sdc > $$test/sdc_delay.$(BANK)_func.sdc
	bad sdc_delay $(BANK)_func.sdc
	sed -f tests/cases/handoff_database.sed $$good/manifest.tsv > $$test/database.manifest.tsv
	bad database manifest.tsv
	sed -f tests/cases/handoff_manifest_grade.sed $$good/manifest.tsv > $$test/manifest_grade.manifest.tsv
	bad manifest_grade manifest.tsv
	sed -f tests/cases/handoff_field_blockage.sed $$top/$(TOP).def > $$test/field_blockage.$(TOP).def
	bad field_blockage $(TOP).def $$top
	sed -f tests/cases/handoff_bank_m5_blockage.sed $$good/$(BANK).def > $$test/bank_blockage.$(BANK).def
	bad bank_blockage $(BANK).def
	mkdir -p $$test/signoff_figure.run
	python3 tests/cases/handoff_signoff_figure.py $(HANDOFF_SIGNOFF_BANK)/report.json $$test/signoff_figure.run/report.json
	# The 1.2 GHz top with the base grade's functional SDC, clk_core at 900 ps
	if [[ -n $$grade_1200 ]]; then
	    cp $$top/$(TOP)_func.sdc $$test/func_grade.$(TOP)_func.sdc
	    bad func_grade $(TOP)_func.sdc $$top_1200
	fi
	# run NAME FOLDER RUN [LEVEL [GRADE]] checks FOLDER as the hand-off of LEVEL at GRADE, the bank's at the base grade by default
	run() {
	    case $${4:-$(BANK)}:$${5:-base} in
	    $(BANK):base)     $(call handoff_check,$(BANK),base,$$2,$$3) ;;
	    $(TOP):base) $(call handoff_check,$(TOP),base,$$2,$$3) ;;
	    $(BANK):1200)     $(call handoff_check,$(BANK),1200,$$2,$$3) ;;
	    $(TOP):1200) $(call handoff_check,$(TOP),1200,$$2,$$3) ;;
	    esac > $$test/$$1.log 2>&1
	}
	goods=(good_$(BANK) good_$(TOP))
	run good_$(BANK) $$good $(call handoff_signoff,$(BANK),base) || true
	run good_$(TOP) $$top $(call handoff_signoff,$(TOP),base) $(TOP) || true
	if [[ -n $$grade_1200 ]]; then
	    goods+=(good_$(BANK)_1200 good_$(TOP)_1200)
	    run good_$(BANK)_1200 $(call handoff_dir,1200)/$(BANK) $(call handoff_signoff,$(BANK),1200) $(BANK) 1200 || true
	    run good_$(TOP)_1200 $$top_1200 $(call handoff_signoff,$(TOP),1200) $(TOP) 1200 || true
	fi
	passed=0
	failed=0
	# expect NAME CHECKS FOLDER RUN [LEVEL [GRADE]], with the checks that must fail separated by commas
	expect() {
	    local name=$$1 grade=$${6:-base} check checks
	    local reference=$$test/good_$${5:-$(BANK)}$$([[ $$grade == base ]] || echo _$$grade).log
	    IFS=, read -ra checks <<< "$$2"
	    if run $$name $$3 $$4 $$5 $$6; then
	        echo "$$name: passed every check"
	        failed=$$((failed + 1))
	        return
	    fi
	    if (( $$(grep -c '^FAIL  ' $$test/$$name.log) != $${#checks[@]} )); then
	        echo "$$name: other checks than '$$2' failed:"
	        grep '^FAIL  ' $$test/$$name.log
	        failed=$$((failed + 1))
	        return
	    fi
	    for check in "$${checks[@]}"; do
	        if ! grep -q "^FAIL  $$check " $$test/$$name.log; then
	            echo "$$name: '$$check' did not fail"
	            failed=$$((failed + 1))
	            return
	        elif ! grep -q "^PASS  $$check " $$reference; then
	            echo "$$name: '$$check' does not pass on the good hand-off"
	            failed=$$((failed + 1))
	            return
	        fi
	    done
	    grep '^FAIL  ' $$test/$$name.log | sed "s/^/$$name: /"
	    passed=$$((passed + 1))
	}
	for name in "$${goods[@]}"; do
	    if ! grep -q '^check_handoff.py: .*, 0 failed$$' $$test/$$name.log; then
	        echo "$$name: the hand-off fails:"
	        grep -A1 '^FAIL  ' $$test/$$name.log || tail -n 5 $$test/$$name.log
	        failed=$$((failed + 1))
	    else
	        passed=$$((passed + 1))
	    fi
	done
	expect pin_side       "lef pins"                   $$test/pin_side       $(HANDOFF_SIGNOFF_BANK)
	expect pin_layer      "lef pins"                   $$test/pin_layer      $(HANDOFF_SIGNOFF_BANK)
	expect obstruction    "lef obstructions"           $$test/obstruction    $(HANDOFF_SIGNOFF_BANK)
	expect liberty_port   "liberty ports"              $$test/liberty_port   $(HANDOFF_SIGNOFF_BANK)
	expect liberty_corner "liberty corners"            $$test/liberty_corner $(HANDOFF_SIGNOFF_BANK)
	expect sdc_reason     "sdc"                        $$test/sdc_reason     $(HANDOFF_SIGNOFF_BANK)
	expect sdc_delay      "slack"                      $$test/sdc_delay      $(HANDOFF_SIGNOFF_BANK)
	expect database       "manifest"                   $$test/database       $(HANDOFF_SIGNOFF_BANK)
	expect manifest_grade "manifest"                   $$test/manifest_grade $(HANDOFF_SIGNOFF_BANK)
	expect signoff_figure "slack"                      $$good                $$test/signoff_figure.run
	expect signoff_absent "signoff run,period,slack"   $$good                $$test/absent.run
	expect field_blockage "signoff run,def blockages"  $$test/field_blockage $(HANDOFF_SIGNOFF_TOP) $(TOP)
	expect bank_blockage  "signoff run,def blockages"  $$test/bank_blockage  $(HANDOFF_SIGNOFF_BANK)
	# These cases use the top. Its port delays are the same at both grades and
	# its bounds equal the period, so the base grade's SDC moves the setup
	# slack of every path into clk_core by 67 ps and slack fails with period.
	# The bank keeps 325 ps inside its ports at both grades, so its slack can
	# stay put.
	if [[ -n $$grade_1200 ]]; then
	    expect func_grade    "period,slack" $$test/func_grade $(call handoff_signoff,$(TOP),1200) $(TOP) 1200
	    expect signoff_grade "period,slack" $$top             $(call handoff_signoff,$(TOP),1200) $(TOP)
	fi
	# The good top against an arrival 20 ps earlier at SS than release 1.2's,
	# or than its own for the derivative, whose check only reports it. On the
	# good top the item passes, or fails as signoff/pending lists it word for
	# word.
	arrivals='$(handoff_test_arrival_$(PRODUCT))'
	if [[ -z $$arrivals ]]; then
	    read -r slow fast < <(sed -n 's/^PASS  mean arrival .* slow \([0-9.]*\) ps, fast \([0-9.]*\) ps.*/\1 \2/p' \
	        $$test/good_$(TOP).log) || true
	    arrivals="--arrival slow:core:$$(awk -v arrival="$$slow" 'BEGIN { printf "%.1f", arrival - 20 }') --arrival fast:core:$$fast"
	fi
	$(call handoff_check,$(TOP),base,$$top,$(HANDOFF_SIGNOFF_TOP),$$arrivals) \
	    > $$test/arrival.log 2>&1 || true
	if [[ $$(grep -c '^FAIL  ' $$test/arrival.log) == 1 ]] && grep -q '^FAIL  mean arrival ' $$test/arrival.log \
	    && grep -qE '^(PASS|PEND)  mean arrival ' $$test/good_$(TOP).log; then
	    grep '^FAIL  ' $$test/arrival.log | sed 's/^/arrival: /'
	    passed=$$((passed + 1))
	else
	    echo "arrival: 'mean arrival' alone did not fail, or does not pass on the good hand-off"
	    failed=$$((failed + 1))
	fi
	echo "$$passed passed, $$failed failed"
	exit $$((failed > 0))
