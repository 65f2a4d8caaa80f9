# ------------------------------------------------------------------------------
# top.mk   top-level stages, included by the Makefile
# ------------------------------------------------------------------------------

# TOP and BANK come from the Makefile's products. TOP_FLOW holds the scripts
# that both products' tops run.
TOP_BUILD   := $(BUILD)/$(TOP)
TOP_FLOW    := $(call flow_scripts,$(TOP))
TOP_RESULTS := $(TOP_BUILD)/results

top_libs       = $(call orfs_value,$(TOP),WC_NLDM_LIB_FILES)
top_macro_libs = $(call orfs_value,$(TOP),ADDITIONAL_LIBS)
top_bank_lefs  = $(call orfs_value,$(TOP),ADDITIONAL_LEFS)
top_fast_libs  = $(call orfs_value,$(TOP),FAST_LIB_FILES)
top_lefs       = $(call orfs_value,$(TOP),TECH_LEF) $(call orfs_value,$(TOP),SC_LEF) $(top_bank_lefs)

top_common_scripts    = $(call flow_configs,$(TOP)) $(addprefix $(TOP_FLOW)/,geometry.tcl layer_rc.tcl)
top_floorplan_scripts = $(top_common_scripts) $(addprefix $(TOP_FLOW)/,outline.tcl pins.tcl \
                            banks.tcl pdn.tcl bumps.tcl bank_sources.py)
top_place_scripts     = $(top_common_scripts) $(addprefix $(TOP_FLOW)/,trunk.tcl \
                            repair_settings.tcl scan_enable_tree.tcl post_resize.tcl fences.tcl report_place.tcl) tools/pnr_hooks.tcl
top_cts_scripts       = $(top_common_scripts) $(addprefix $(TOP_FLOW)/,trunk.tcl \
                            clock_trunk.tcl post_cts.tcl fences.tcl repair_settings.tcl) tools/pnr_hooks.tcl

top_stages := synth floorplan place cts groute route eco final ci-flow

.PHONY: test-eco

.PHONY: $(addsuffix -top,$(top_stages)) clean-top

# Runs of the top are compared with one another, so its stages always run on
# four threads.
$(addsuffix -top,$(top_stages)): override THREADS := 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The top is read with the bank's package ahead of its own files. The bank
# stays a black box, whose cell is the bank's timing view.
synth-top: export SYNTH_BLACKBOXES = $(BANK)
synth-top:
	@mkdir -p $(TOP_BUILD)/synth
	{ echo rtl/gha_pkg.sv; grep -vx 'rtl/gha_pkg.sv' $(TOP_FILES); } > $(TOP_BUILD)/synth/files.f
	$(call stage_check,$(TOP),synth,$(DONT_USE) $(top_libs) $(top_macro_libs),$(TOP_BUILD)/synth/files.f $$(cat $(TOP_BUILD)/synth/files.f) $(FLOW_SDC_$(TOP)) tools/synth.tcl $(top_macro_libs) $(top_bank_lefs))
	$(call synthesize,$(TOP),$(TOP_BUILD)/synth/files.f,$(FLOW_SDC_$(TOP)),$(TOP_BUILD)/synth,$(top_libs),$(top_macro_libs),$(top_lefs),$(DONT_USE))
	$(call stage_done,$(TOP),synth)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline, banks, TSV field, fences, pins and grid all follow the bank's
# abstract, so a new abstract redoes the floorplan. The grid also gives the
# bank's own IR run its feed points, where the top's M6 straps cross the
# bank's M5 pins, and the bumps give the top's. The bank whose feed is
# written is a setting of the level (BANK_FEED_INSTANCE).
top_feed_bank = $(call orfs_value,$(TOP),BANK_FEED_INSTANCE)

floorplan-top: synth-top
	@$(call stage_check,$(TOP),floorplan,$(DONT_USE),$(TOP_BUILD)/synth/$(TOP).v $(FLOW_SDC_$(TOP)) $(top_floorplan_scripts) flow/common/scan_swap.tcl $(top_bank_lefs) $(top_macro_libs) $(top_fast_libs))
	$(call orfs,$(TOP)) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TOP),2_floorplan)
	python3 $(TOP_FLOW)/bank_sources.py --def $(TOP_RESULTS)/2_floorplan.def --lef $(filter %/$(BANK).lef,$(top_bank_lefs)) \
	    --instance $(top_feed_bank) --out $(TOP_RESULTS)/$(BANK)_sources.toml
	$(call stage_done,$(TOP),floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placed timing at SS and the congestion of a trial global route go to
# reports/3_place_timing.rpt and reports/3_place_congestion.rpt.
place-top: floorplan-top
	@$(call stage_check,$(TOP),place,$(DONT_USE),$(TOP_RESULTS)/2_floorplan.odb $(FLOW_SDC_$(TOP)) $(top_place_scripts) flow/common/scan_stitch.tcl)
	$(call orfs,$(TOP)) do-place
	$(call write_def,$(TOP),3_place)
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report > /dev/null
	test -s $(TOP_BUILD)/reports/3_place_congestion.rpt
	$(call stage_done,$(TOP),place)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts-top: place-top
	@$(call stage_check,$(TOP),cts,$(DONT_USE),$(TOP_RESULTS)/3_place.odb $(FLOW_SDC_$(TOP)) $(top_cts_scripts) flow/common/spare_cells.tcl)
	$(call orfs,$(TOP)) do-cts
	$(call write_def,$(TOP),4_cts)
	grep -E '^post_cts.tcl|^clock_trunk.tcl|^trunk.tcl' $(TOP_BUILD)/logs/4_1_cts.log
	$(call stage_done,$(TOP),cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The global route is a stage of its own, so that its congestion around the
# TSV field and at the spine's south end is judged before detailed routing.
groute-top: cts-top
	@$(call stage_check,$(TOP),groute,$(DONT_USE),$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(top_common_scripts) flow/common/congestion_image.tcl)
	$(call orfs,$(TOP)) do-5_1_grt
	$(call write_def,$(TOP),5_1_grt)
	IMAGE_LEFS='$(top_lefs)' IMAGE_DEF=$(TOP_RESULTS)/5_1_grt.def \
	IMAGE_OVERFLOW=$(TOP_BUILD)/reports/congestion.rpt IMAGE_OUT=$(CURDIR)/$(TOP_BUILD)/reports/5_1_grt.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    flow/common/congestion_image.tcl > $(TOP_BUILD)/logs/5_1_grt_image.log 2>&1
	$(call stage_done,$(TOP),groute)

route-top: groute-top
	@$(call stage_check,$(TOP),route,$(DONT_USE),$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(top_common_scripts) $(TOP_FLOW)/post_route.tcl tools/pnr_hooks.tcl)
	$(call orfs,$(TOP)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TOP),5_route)
	$(call stage_done,$(TOP),route)

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# The cells that ECO_CELL_SWAPS names (config.mk) take another cell of the
# same footprint on the routed database, and nothing is placed or routed
# again. The result stands in for the stock flow's density fill, which this
# kit does not use, so the final report reads it as 6_1_fill.odb.
eco-top: route-top
	@$(call stage_check,$(TOP),eco,$(DONT_USE),$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(top_common_scripts) $(TOP_FLOW)/eco.tcl)
	rm -f $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	    || { tail -n 30 $(TOP_BUILD)/logs/5_4_eco.log; exit 1; }
	grep '^eco.tcl:' $(TOP_BUILD)/logs/5_4_eco.log
	$(call orfs,$(TOP)) do-6_1_fill.sdc
	$(call stage_done,$(TOP),eco)

# The ECO step must stop, and save nothing, on a swap to a cell of another
# size, to a cell with other pins, on an unknown instance or cell, and on a
# cell that is already in place; a swap of equal footprint must pass. It
# runs on a copy of the routed database in a folder of its own.
eco_test := $(TOP_BUILD)/eco_test

test-eco: route-top
	@rm -rf $(eco_test)
	mkdir -p $(eco_test)/results $(eco_test)/logs
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(eco_test)/results/
	passed=0
	failed=0
	# expect NAME SWAPS MESSAGE: an empty MESSAGE asks for a pass
	expect() {
	    local name=$$1 swaps=$$2 message=$$3 status=0
	    rm -f $(eco_test)/results/6_1_fill.odb
	    $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_$$name \
	        RESULTS_DIR=$(CURDIR)/$(eco_test)/results LOG_DIR=$(CURDIR)/$(eco_test)/logs \
	        ECO_CELL_SWAPS="$$swaps" > /dev/null 2>&1 || status=$$?
	    local log=$(eco_test)/logs/eco_$$name.log
	    if [[ -z $$message ]]; then
	        if (( status == 0 )) && [[ -f $(eco_test)/results/6_1_fill.odb ]] && grep -q '^eco.tcl: 1 cells swapped' $$log; then
	            echo "$$name: swapped"; passed=$$((passed + 1))
	        else
	            echo "$$name: the good swap failed"; tail -n 5 $$log; failed=$$((failed + 1))
	        fi
	    elif (( status != 0 )) && [[ ! -f $(eco_test)/results/6_1_fill.odb ]] && grep -qF -- "$$message" $$log; then
	        echo "$$name: stopped with '$$message'"; passed=$$((passed + 1))
	    else
	        echo "$$name: did not stop with '$$message'"; tail -n 5 $$log; failed=$$((failed + 1))
	    fi
	}
	root=clk_core_root_buf
	expect other_size   "$$root:BUFx24_ASAP7_75t_R"  "is not the size of"
	expect other_pins   "$$root:CKINVDCx8_ASAP7_75t_R" "has other pins or pin shapes"
	expect no_instance  "no_such_buf:BUFx16f_ASAP7_75t_R" "no instance no_such_buf"
	expect no_cell      "$$root:BUFx16f_ASAP7_75t_Q" "no cell BUFx16f_ASAP7_75t_Q"
	placed=$$(sed -n "s/^ *- $$root \([^ ]*\) .*/\1/p" $(TOP_RESULTS)/5_route.def)
	expect same_cell    "$$root:$$placed" "is already"
	expect not_a_swap   "$$root" "is not INSTANCE:CELL"
	expect equal_footprint "$$root:BUFx16f_ASAP7_75t_R" ""
	echo "test-eco: $$passed passed, $$failed failed"
	exit $$((failed > 0))

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# The sign-off configuration reads the final DEF and GDS from final/. The
# GDS takes the bank's own GDS where the bank has reached it. Until then the
# bank cell is left empty in it.
#
# The final report deletes every routing obstruction after it saves
# 6_final.odb and before it writes 6_final.def. The DEF is written again
# from 6_final.odb, so that it keeps the TSV field's keep-outs on M1 to M4,
# and before the GDS, which takes no routing blockage from it. It is
# written in a session of the stock flow, because the router heads a DEF
# with its own name only there.
final-top: eco-top
	@$(call stage_check,$(TOP),final,$(DONT_USE),$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(top_common_scripts) flow/common/write_def.tcl $(wildcard $(BUILD)/$(BANK)/final/$(BANK).gds))
	$(call orfs,$(TOP)) do-6_final.sdc do-6_report
	DEF_ODB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb DEF_OUT=$(CURDIR)/$(TOP_RESULTS)/6_final.def \
	    $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=6_final_def > /dev/null
	$(call orfs,$(TOP)) do-gds
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/$(TOP).def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/$(TOP).gds
	test -f $(BUILD)/$(BANK)/final/$(BANK).gds || echo "final-top: no bank GDS yet, $(BANK) is empty in $(TOP).gds"
	$(call stage_done,$(TOP),final)

# ------------------------------------------------------------------------------
# Continuous integration of the top's flow
# ------------------------------------------------------------------------------

# $(call check_top_stage,STEM,MODE) checks one stage database of the top
# with the committed constraints of a mode, func or shift, and fails on a
# finding that signoff/pending does not list. Warnings on names that match
# nothing are taken from the log. A shift-mode check keeps its reports and
# findings apart, with _shift after the stem.
#
# From the clock tree on, hold at FF must keep TOP_HOLD_FLOOR in hand in
# both modes. Flat timing reads hold on the top's paths up to 7 ps worse
# than the flow does, because it counts the banks' registers into the mean
# clock arrival that the port delays start from, and in shift mode drops
# those behind the banks' clock gates.
#
# A SPEF reader drops the inner nodes of a net whose name an instance also
# carries, so such a pair fails the stage (check names, item instance_net).
#
# Once port delays count from a register's clock pin, the flow's timer lists
# the top's unused inputs (mesh_req*_data[63:40] and some register port
# bits) as unconstrained endpoints, which sign-off's timer does not. Input
# ports are never endpoints of a path, so they are taken off that list, and
# the finding stands only for what is left.
TOP_HOLD_FLOOR := 10

top_mode_sdc = $(if $(filter shift,$(1)),constraints/$(or $(FLOW_BASE_$(TOP)),$(TOP))_shift.sdc,$(FLOW_SDC_$(TOP)))
top_check    = $(1)$(if $(filter shift,$(2)),_shift)

define check_top_stage
CHECK_STAGE=$(1) CHECK_SDC=$(CURDIR)/$(call top_mode_sdc,$(2)) \
CHECK_FINDINGS=$(CURDIR)/$(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv \
CHECK_SUMMARY=$(CURDIR)/$(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).rpt \
    $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl \
    RUN_LOG_NAME_STEM=check_$(call top_check,$(1),$(2)) > /dev/null \
    || { tail -n 30 $(TOP_BUILD)/logs/check_$(call top_check,$(1),$(2)).log; exit 1; }
if [[ $(2) == shift ]]; then
    for report in setup paths; do
        mv $(TOP_BUILD)/reports/check_$(1)_$$report.rpt $(TOP_BUILD)/reports/check_$(1)_shift_$$report.rpt
    done
    sed -i 's#/func/#/shift/#' $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
fi
sed -n '/^check_stage.tcl: constraints begin/,/^check_stage.tcl: constraints end/p' \
    $(TOP_BUILD)/logs/check_$(call top_check,$(1),$(2)).log | { grep -E '$(PNR_UNMATCHED)' || true; } \
    | sed 's/^/$(TOP):sdc:unmatched\t/' >> $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
awk '/^ *- .* DIRECTION INPUT/ { print $$2 }' $(TOP_RESULTS)/$(1).def | sort > $(TOP_BUILD)/checks/$(1)_inputs.txt
awk '/unconstrained endpoints/ { listed = 1; next } /^Warning/ { listed = 0 } listed && NF { print $$1 }' \
    $(TOP_BUILD)/reports/check_$(call top_check,$(1),$(2))_setup.rpt | sort > $(TOP_BUILD)/checks/$(call top_check,$(1),$(2))_endpoints.txt
unused=$$(comm -12 $(TOP_BUILD)/checks/$(call top_check,$(1),$(2))_endpoints.txt $(TOP_BUILD)/checks/$(1)_inputs.txt | wc -l)
others=$$(comm -23 $(TOP_BUILD)/checks/$(call top_check,$(1),$(2))_endpoints.txt $(TOP_BUILD)/checks/$(1)_inputs.txt | wc -l)
if (( unused > 0 )); then
    sed -i '/:constrained:check_setup\tThere are [0-9]* unconstrained endpoints/d' $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
    (( others == 0 )) || printf '$(TOP):constrained:check_setup\t%d unconstrained endpoints\n' $$others >> $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
fi
if [[ $(1) != 3_place ]]; then
    awk -v floor=$(TOP_HOLD_FLOOR) '/^hold wns fast/ && $$4 < floor { printf "$(TOP):slack:hold_floor/$(2)/fast\thold %s ps, under %s ps\n", $$4, floor }' \
        $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).rpt >> $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
fi
awk -f $(TOP_FLOW)/shared_names.awk $(TOP_RESULTS)/$(1).def | sort > $(TOP_BUILD)/checks/$(1)_shared_names.txt
shared=$$(wc -l < $(TOP_BUILD)/checks/$(1)_shared_names.txt)
(( shared == 0 )) || printf '$(TOP):names:instance_net\t%d instances named like a net, %s first\n' \
    $$shared "$$(head -n 1 $(TOP_BUILD)/checks/$(1)_shared_names.txt)" >> $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv
echo "-- $(1) $(2)"
cat $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).rpt
echo "unused inputs            $$unused"
echo "instances named as nets  $$shared"
flow/common/pending.sh $(TOP_BUILD)/checks/$(call top_check,$(1),$(2)).tsv signoff/pending || status=1
endef

# The top's whole flow at full size on the bank's current views, then the
# checks of each stage database, and of the final one in shift mode too.
# The shift-mode check runs first, since the functional check's reports
# keep their usual names. The views come first, because every stage of the
# top reads them.
ci-flow-top: views-bank final-top
	@mkdir -p $(TOP_BUILD)/checks
	status=0
	for stem in 3_place 4_cts; do
	    $(call check_top_stage,$${stem},func)
	done
	$(call check_top_stage,6_final,shift)
	$(call check_top_stage,6_final,func)
	exit $$status

clean-top:
	rm -rf $(TOP_BUILD)
