# ------------------------------------------------------------------------------
# eco.mk   patched copy of the sources for release 1.2
# ------------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_TREES   := rtl tb model

.PHONY: eco-source

# The copy holds rtl/, tb/ and model/ with the patches applied in that order.
# Its file lists name the copied files, so that a list can be given from the
# project's root as it is for the base.
eco-source:
	@$(call stage_check,eco,source,$(ECO_PATCHES),$(ECO_PATCHES) $$(git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do
	    patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch
	done
	if find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi
	for list in $$(find $(ECO_SOURCE) -name '*.f'); do
	    sed -i 's|^\([a-z]\)|$(ECO_SOURCE)/\1|' $$list
	done
	echo "eco-source: $(ECO_PATCHES) applied to a copy in $(ECO_SOURCE)"
	$(call stage_done,eco,source)

# ------------------------------------------------------------------------------
# Bank, metal-only patch on the routed base
# ------------------------------------------------------------------------------

eco_bank_dir     := $(BUILD)/dir_bank_eco
eco_bank_results := $(eco_bank_dir)/results
eco_bank_work    := $(eco_bank_dir)/work
eco_bank_flow    := flow/dir_bank_eco/config.mk flow/dir_bank_eco/patch.tcl \
                    flow/dir_bank_eco/eco_route.tcl flow/dir_bank_eco/splice_def.py \
                    flow/dir_bank_eco/eco_database.tcl

$(addsuffix -bank,eco eco-views): override THREADS := 8
eco-gds-top eco-synth-top: override THREADS := 4

.PHONY: eco-bank

# The patch is wired and routed on the base's final database, spliced into
# the DEF of the edit, read back as the fill stage's database of the eco
# variant, and finished there like the base.
eco-bank: final-bank
	@$(call stage_check,dir_bank_eco,final,,$(bank_results)/6_final.odb $(bank_results)/6_final.def $(bank_results)/6_1_fill.sdc $(eco_bank_flow) $(bank_flow))
	rm -rf $(eco_bank_dir)/results $(eco_bank_dir)/logs $(eco_bank_dir)/reports $(eco_bank_work)
	mkdir -p $(eco_bank_results) $(eco_bank_work) $(eco_bank_dir)/logs
	ECO_WORK=$(CURDIR)/$(eco_bank_work) ECO_BASE_ODB=$(CURDIR)/$(bank_results)/6_final.odb \
	    $(call orfs,dir_bank_eco) run RUN_SCRIPT=$(CURDIR)/flow/dir_bank_eco/eco_route.tcl \
	    RUN_LOG_NAME_STEM=eco_route > /dev/null \
	    || { tail -n 30 $(eco_bank_dir)/logs/eco_route.log; exit 1; }
	grep '^eco_route.tcl:' $(eco_bank_dir)/logs/eco_route.log
	python3 flow/dir_bank_eco/splice_def.py --base $(bank_results)/6_final.def \
	    --edit $(eco_bank_work)/edit.def --routed $(eco_bank_work)/routed.def \
	    --touched $(eco_bank_work)/touched.txt --out $(eco_bank_work)/patched.def
	ECO_DEF=$(CURDIR)/$(eco_bank_work)/patched.def ECO_ODB=$(CURDIR)/$(eco_bank_results)/6_1_fill.odb \
	    $(call orfs,dir_bank_eco) run RUN_SCRIPT=$(CURDIR)/flow/dir_bank_eco/eco_database.tcl \
	    RUN_LOG_NAME_STEM=eco_database > /dev/null \
	    || { tail -n 30 $(eco_bank_dir)/logs/eco_database.log; exit 1; }
	cp $(bank_results)/6_1_fill.sdc $(eco_bank_results)/6_1_fill.sdc
	$(call orfs,dir_bank_eco) do-6_report do-gds
	$(call write_def,dir_bank_eco,6_final)
	mkdir -p $(eco_bank_dir)/final
	cp $(eco_bank_results)/6_final.def $(eco_bank_dir)/final/dir_bank.def
	cp $(eco_bank_results)/6_final.gds $(eco_bank_dir)/final/dir_bank.gds
	$(call stage_done,dir_bank_eco,final)

# ------------------------------------------------------------------------------
# Bank, synthesis of the patched RTL and views of the patched layout
# ------------------------------------------------------------------------------

.PHONY: eco-synth-bank eco-views-bank

# The patched layout is not made from this netlist. Sign-off's equivalence
# compares the two, register by register.
eco-synth-bank: eco-source
	@$(call stage_check,dir_bank_eco,synth,$(DONT_USE) $(dir_bank_libs),$(ECO_SOURCE)/rtl/files_bank.f $$(cat $(ECO_SOURCE)/rtl/files_bank.f) constraints/dir_bank.sdc tools/synth.tcl)
	$(call synthesize,dir_bank,$(ECO_SOURCE)/rtl/files_bank.f,constraints/dir_bank.sdc,$(eco_bank_dir)/synth,$(dir_bank_libs),$(dir_bank_macro_libs),$(dir_bank_lefs),$(DONT_USE))
	$(call stage_done,dir_bank_eco,synth)

eco_view_dir := $(eco_bank_dir)/views

eco-views-bank: eco-bank
	@$(call stage_check,dir_bank_eco,views,,$(eco_bank_results)/6_final.odb $(eco_bank_results)/6_final.spef constraints/dir_bank.sdc flow/dir_bank/layer_rc.tcl flow/common/write_views.tcl flow/common/check_views.py)
	$(call bank_views,dir_bank_eco,$(eco_bank_results)/6_final.odb,$(eco_bank_results)/6_final.spef,$(eco_view_dir),1)
	echo "eco-views-bank: views of $(eco_bank_results)/6_final.odb in $(eco_view_dir)"
	$(call stage_done,dir_bank_eco,views)

# ------------------------------------------------------------------------------
# Bank, patched views against the base's, and the tables of the patch
# ------------------------------------------------------------------------------

.PHONY: eco-compare-views eco-tables

# Every difference is reported. The top is timed again on the patched views
# at its sign-off and in flat timing, so a difference fails here only above
# 2 ps, a fifth of the frozen top's smallest margin (flat hold, +9.9 ps in
# release 1.1).
eco-compare-views: eco-views-bank views-bank
	@$(MAKE) --no-print-directory compare-views VIEWS_BASE=$(view_dir) VIEWS_NEW=$(eco_view_dir) \
	    VIEWS_TOLERANCE_PS=2.0 VIEWS_REPORT=$(eco_bank_dir)/reports/compare_views.rst

# The pin table of the patched bank must equal the base's, and its spare
# table marks the cells that the patch uses.
eco-tables: eco-bank
	@mkdir -p $(TABLE_DIR)
	python3 scripts/pin_table.py $(eco_bank_dir)/final/dir_bank.def --out $(TABLE_DIR)/dir_bank_eco_pins.rst
	python3 scripts/spare_table.py $(eco_bank_results)/6_final.def --lef $(dir_bank_lefs) $(spare_bank_options) \
	    --out $(TABLE_DIR)/dir_bank_eco_spares.rst

# ------------------------------------------------------------------------------
# Top, base layout with the patched bank's GDS
# ------------------------------------------------------------------------------

eco_top_dir     := $(BUILD)/gerfalcon_ha_eco
eco_top_results := $(eco_top_dir)/results

.PHONY: eco-gds-top eco-synth-top

# The top's final database and DEF are copied from the base unchanged, and
# the GDS is merged again from that DEF.
eco-gds-top: final-top eco-bank
	@$(call stage_check,gerfalcon_ha_eco,gds,,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(eco_bank_dir)/final/dir_bank.gds flow/gerfalcon_ha_eco/config.mk)
	rm -rf $(eco_top_dir)/results $(eco_top_dir)/objects $(eco_top_dir)/final
	mkdir -p $(eco_top_results) $(eco_top_dir)/logs $(eco_top_dir)/final
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(eco_top_results)/
	$(call orfs,gerfalcon_ha_eco) do-gds
	cmp $(TOP_RESULTS)/6_final.def $(eco_top_results)/6_final.def
	cp $(eco_top_results)/6_final.def $(eco_top_dir)/final/gerfalcon_ha.def
	cp $(eco_top_results)/6_final.gds $(eco_top_dir)/final/gerfalcon_ha.gds
	grep -q 'dir_bank_eco/final/dir_bank.gds' $(eco_top_dir)/logs/6_1_merge.log \
	    || { echo "eco-gds-top: the merge did not read the patched bank's GDS"; exit 1; }
	$(call stage_done,gerfalcon_ha_eco,gds)

# The top's RTL is unchanged, and the bank stays a black box, so this
# netlist differs from the base's only if the patched package does.
eco-synth-top: export SYNTH_BLACKBOXES = dir_bank
eco-synth-top: eco-source
	@mkdir -p $(eco_top_dir)/synth
	{ echo $(ECO_SOURCE)/rtl/gha_pkg.sv; grep -vx '$(ECO_SOURCE)/rtl/gha_pkg.sv' $(ECO_SOURCE)/rtl/files_top.f; } > $(eco_top_dir)/synth/files.f
	$(call stage_check,gerfalcon_ha_eco,synth,$(DONT_USE) $(top_libs) $(top_macro_libs),$(eco_top_dir)/synth/files.f $$(cat $(eco_top_dir)/synth/files.f) constraints/gerfalcon_ha.sdc tools/synth.tcl)
	$(call synthesize,gerfalcon_ha,$(eco_top_dir)/synth/files.f,constraints/gerfalcon_ha.sdc,$(eco_top_dir)/synth,$(top_libs),$(top_macro_libs),$(top_lefs),$(DONT_USE))
	$(call stage_done,gerfalcon_ha_eco,synth)

# ------------------------------------------------------------------------------
# Base of the patch
# ------------------------------------------------------------------------------

.PHONY: eco-base-check test-eco-base-check

# The final DEFs that a build of release 1.1 (commit 93bda66) wrote, in a
# clean clone with an empty build folder. The base built here must equal
# them, or the patch is not made on release 1.1.
ECO_BASE_SUMS := eco/release_1_1.sha256

eco-base-check:
	@sha256sum --check --strict $(ECO_BASE_SUMS)

# A copy of the sums with the bank's DEF swapped for one with a line
# changed must fail the check.
test-eco-base-check:
	@dir=$(ECO_DIR)/base_check_test
	rm -rf $$dir
	mkdir -p $$dir
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN changed ;/' $(BUILD)/dir_bank/final/dir_bank.def > $$dir/dir_bank.def
	sed 's|build/dir_bank/final/dir_bank.def|$(ECO_DIR)/base_check_test/dir_bank.def|' $(ECO_BASE_SUMS) > $$dir/sums
	if sha256sum --check --strict $$dir/sums > $$dir/check.log 2>&1; then
	    echo "test-eco-base-check: a changed DEF passed"; exit 1
	fi
	grep FAILED $$dir/check.log
	echo "test-eco-base-check: the changed DEF fails, as it must"

# ------------------------------------------------------------------------------
# Choice of the clusters
# ------------------------------------------------------------------------------

.PHONY: eco-plan

ECO_PLAN_SIGNOFF ?= $(BUILD)/signoff/dir_bank

# The base's timing at the pins that the patch joins, and each cluster's
# distances and flop clock, at SS and FF with sign-off's parasitics. The
# clusters in flow/dir_bank_eco/config.mk were chosen from this table.
eco-plan: final-bank
	@mkdir -p $(eco_bank_dir)/plan
	for corner in SS:WC FF:BC; do
	    PLAN_CORNER=$${corner%%:*} PLAN_LIBS=$${corner#*:}_NLDM_LIB_FILES \
	    PLAN_ODB=$(CURDIR)/$(bank_results)/6_final.odb PLAN_SDC=$(CURDIR)/constraints/dir_bank.sdc \
	    PLAN_SPEF=$(CURDIR)/$(ECO_PLAN_SIGNOFF)/parasitics/$${corner%%:*}.spef \
	        $(call orfs,dir_bank) LOG_DIR=$(CURDIR)/$(eco_bank_dir)/plan run \
	        RUN_SCRIPT=$(CURDIR)/flow/dir_bank_eco/eco_plan.tcl RUN_LOG_NAME_STEM=plan_$${corner%%:*} > /dev/null \
	        || { tail -n 20 $(eco_bank_dir)/plan/plan_$${corner%%:*}.log; exit 1; }
	    grep '^eco_plan.tcl:' $(eco_bank_dir)/plan/plan_$${corner%%:*}.log
	done
