# ------------------------------------------------------------------------------
# top.mk   top-level stages, included by the Makefile
# ------------------------------------------------------------------------------

TOP       := gerfalcon_ha
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW  := flow/$(TOP)

top_libs       = $(call orfs_value,$(TOP),WC_NLDM_LIB_FILES)
top_macro_libs = $(call orfs_value,$(TOP),ADDITIONAL_LIBS)
top_bank_lefs  = $(call orfs_value,$(TOP),ADDITIONAL_LEFS)
top_lefs       = $(call orfs_value,$(TOP),TECH_LEF) $(call orfs_value,$(TOP),SC_LEF) $(top_bank_lefs)

top_floorplan_scripts = $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl outline.tcl pins.tcl \
                            banks.tcl pdn.tcl bumps.tcl)
top_place_scripts     = $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl tie_ports.tcl report_place.tcl)

.PHONY: synth-top floorplan-top place-top clean-top

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The top is read with the bank's package ahead of its own files. The bank
# stays a black box, whose cell is the bank's timing view.
synth-top: export SYNTH_BLACKBOXES = dir_bank
synth-top:
	@mkdir -p $(TOP_BUILD)/synth
	{ echo rtl/gha_pkg.sv; grep -vx 'rtl/gha_pkg.sv' $(TOP_FILES); } > $(TOP_BUILD)/synth/files.f
	$(call stage_check,$(TOP),synth,$(DONT_USE) $(top_libs) $(top_macro_libs),$(TOP_BUILD)/synth/files.f $$(cat $(TOP_BUILD)/synth/files.f) constraints/$(TOP).sdc tools/synth.tcl $(top_macro_libs) $(top_bank_lefs))
	$(call synthesize,$(TOP),$(TOP_BUILD)/synth/files.f,constraints/$(TOP).sdc,$(TOP_BUILD)/synth,$(top_libs),$(top_macro_libs),$(top_lefs),$(DONT_USE))
	$(call stage_done,$(TOP),synth)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline, banks, TSV field, fences, pins and grid all follow the bank's
# abstract, so a new abstract redoes the floorplan.
floorplan-top: synth-top
	@$(call stage_check,$(TOP),floorplan,$(DONT_USE),$(TOP_BUILD)/synth/$(TOP).v constraints/$(TOP).sdc $(top_floorplan_scripts) flow/common/scan_swap.tcl $(top_bank_lefs) $(top_macro_libs))
	$(call orfs,$(TOP)) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TOP),2_floorplan)
	$(call stage_done,$(TOP),floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placed timing at SS and the congestion of a trial global route go to
# reports/3_place_timing.rpt and reports/3_place_congestion.rpt.
place-top: floorplan-top
	@$(call stage_check,$(TOP),place,$(DONT_USE),$(TOP_BUILD)/results/2_floorplan.odb constraints/$(TOP).sdc $(top_place_scripts) flow/common/scan_stitch.tcl)
	$(call orfs,$(TOP)) do-place
	$(call write_def,$(TOP),3_place)
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report > /dev/null
	test -s $(TOP_BUILD)/reports/3_place_congestion.rpt
	$(call stage_done,$(TOP),place)

clean-top:
	rm -rf $(TOP_BUILD)
