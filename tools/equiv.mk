# ============================================================================
# equiv.mk   eqcheck of the routed netlists against the RTL
# ============================================================================

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600

.PHONY: equiv-bank equiv-top test-equiv-bank equiv-release

equiv-bank equiv-top test-equiv-bank equiv-release: override THREADS := $(EQUIV_THREADS)

# The product's macros are defined for the reference as for synthesis.
equiv_defines = $(foreach name,$(RTL_DEFINES), -D $(name))

# ----------------------------------------------------------------------------
# Inputs of one job
# ----------------------------------------------------------------------------

# The job folder must be a real path, because eqcheck refuses a path through
# a symbolic link (build/ may be one), and its inputs must lie in a folder
# below it, here in/.
# $(call equiv_folder,DIR) makes DIR/in and sets $job to DIR's real path.
define equiv_folder
mkdir -p $(1)/in
job=$$(readlink -f $(1))
endef

# Synthesis is run again with its stages written to DIR/in/stages, which
# guide the proof. The netlist under proof is the flow's own, so this run's
# netlist need not equal it.
# $(call equiv_synthesis,TOP,FILE_LIST,SDC,DIR,LIBS,MACRO_LIBS,LEFS)
define equiv_synthesis
$(call synthesize,$(1),$(2),$(3),$(4)/synth,$(5),$(6),$(7),$(DONT_USE))
endef

# The netlist loses its scan outputs, which the reference does not have.
# $(call equiv_netlist,NETLIST,COPY)
define equiv_netlist
test -s $(1) || { echo "no netlist $(1)"; exit 1; }
perl -0777 -pe 's/^(module \S+ \([^;]*?)\s*\bscan_out\b\s*,/$$1/m or s/^(module \S+ \([^;]*?),\s*\bscan_out\b(\s*\);)/$$1$$2/m; s/^ output (\[\d+:\d+\] )?scan_out;/ wire $$1scan_out;/m' \
    $(1) > $(2)
if grep -q '^ output .*scan_out;' $(2); then echo "scan_out is still a port of $(2)"; exit 1; fi
endef

# $(call equiv_job,FILE,TOP,LIBS,CLOCKS,EXTRA_KEYS) writes a job for
# in/TOP_ref.v, in/TOP_net.v and the stages in in/stages. The findings name
# an x in both references, so an x there may take any value (dont_care).
define equiv_job
{
    echo "input_paths:"
    echo "  - ['in/$(2)_ref.v', 'in/$(2)_ref.v.boxes']"
    echo "  - ['in/$(2)_net.v', 'in/$(2)_ref.v.boxes']"
    echo "verilog_design1_top: '$(2)'"
    echo "verilog_design2_top: '$(2)'"
    echo "liberty_files: [$(call equiv_list,$(3))]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$(call equiv_list,$(4))]"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $(EQUIV_THREADS)"
    echo "budget_wall_s: $(EQUIV_WALL_S)"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    $(5)
} > $(1)
endef

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))

# $(call equiv_run,DIR) runs the job of DIR and sets $status to its exit.
define equiv_run
status=0
(cd $(1) && exec $(EQUIV) --config job.yaml > run.log 2>&1) || status=$$?
grep -h 'Verdict:' $(1)/run.log || echo "no verdict in $(1)/run.log"
endef

# ----------------------------------------------------------------------------
# Bank, memories compared at their pins
# ----------------------------------------------------------------------------

equiv_bank_libs = $($(BANK)_libs) $($(BANK)_macro_libs)

# $(call equiv_bank_inputs,DIR,NETLIST[,FILE_LIST]) proves NETLIST against the
# RTL of FILE_LIST, by default the base's.
define equiv_bank_inputs
$(call equiv_folder,$(1))
$(call equiv_netlist,$(2),$$job/in/$(BANK)_net.v)
$(call equiv_synthesis,$(BANK),$(or $(3),$(BANK_FILES)),constraints/dir_bank.sdc,$(1),$($(BANK)_libs),$($(BANK)_macro_libs),$($(BANK)_lefs))
$(SYNTH) ref --top $(BANK)$(equiv_defines) $(addprefix --lib ,$(equiv_bank_libs)) --remove-port scan_out \
    --findings $$job/in/findings.txt -o $$job/in/$(BANK)_ref.v $$(cat $(or $(3),$(BANK_FILES))) > $$job/ref.log 2>&1 \
    || { tail -n 20 $$job/ref.log; exit 1; }
$(call equiv_job,$$job/job.yaml,$(BANK),$(equiv_bank_libs),clk_core)
endef

equiv-bank: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/$(BANK)/in/stages
equiv-bank:
	@$(call equiv_bank_inputs,$(EQUIV_DIR)/$(BANK),$(BUILD)/$(BANK)/results/6_final.v)
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-bank: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status

# One XOR gate of a copy of the netlist becomes an XNOR, which the check must
# find. Only exit 1, not equivalent, counts as found.
test-equiv-bank: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/$(BANK)_bad/in/stages
test-equiv-bank:
	@$(call equiv_bank_inputs,$(EQUIV_DIR)/$(BANK)_bad,$(BUILD)/$(BANK)/results/6_final.v)
	mv $$job/in/$(BANK)_net.v $$job/$(BANK)_good.v
	sed -f tests/cases/bank_xor_to_xnor.sed $$job/$(BANK)_good.v > $$job/in/$(BANK)_net.v
	diff $$job/$(BANK)_good.v $$job/in/$(BANK)_net.v && { echo "test-equiv-bank: no XOR2x2 to change"; exit 1; } || true
	$(call equiv_run,$$job)
	if [[ $$status == 1 ]]; then echo "test-equiv-bank: the changed gate is found, as it must be"
	else echo "test-equiv-bank: exit $$status on the changed netlist, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Top, banks as black boxes on both sides
# ----------------------------------------------------------------------------

# The reference reads the bank's RTL only for the ports of its box.
equiv_top_sources = rtl/gha_pkg.sv rtl/dir_bank.sv $$(grep -vx rtl/gha_pkg.sv $(TOP_FILES))

# Two clocks, so the rule against pulses is off, and crossings stay unchecked.
equiv-top: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/$(TOP)/in/stages
equiv-top: export SYNTH_BLACKBOXES = $(BANK)
equiv-top:
	@$(call equiv_folder,$(EQUIV_DIR)/$(TOP))
	$(call equiv_netlist,$(TOP_RESULTS)/6_final.v,$$job/in/$(TOP)_net.v)
	{ echo rtl/gha_pkg.sv; grep -vx 'rtl/gha_pkg.sv' $(TOP_FILES); } > $(EQUIV_DIR)/$(TOP)/files.f
	$(call equiv_synthesis,$(TOP),$(EQUIV_DIR)/$(TOP)/files.f,constraints/gerfalcon_ha.sdc,$(EQUIV_DIR)/$(TOP),$(top_libs),$(top_macro_libs),$(top_lefs))
	$(SYNTH) ref --top $(TOP)$(equiv_defines) $(addprefix --lib ,$(top_libs)) --blackbox $(BANK) --remove-port scan_out \
	    --findings $$job/in/findings.txt -o $$job/in/$(TOP)_ref.v $(equiv_top_sources) > $$job/ref.log 2>&1 \
	    || { tail -n 20 $$job/ref.log; exit 1; }
	$(call equiv_job,$$job/job.yaml,$(TOP),$(top_libs),clk_core clk_reg,echo "control_rule: off")
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-top: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status

# ----------------------------------------------------------------------------
# Eight-bank product against release 1.3
# ----------------------------------------------------------------------------

# Both levels of the eight-bank product are synthesized from the checkout's
# RTL without the derivative's define, and each netlist is proved against
# the RTL of release 1.3, taken from its commit into the job's own folder.
# The netlists have no scan chains yet, so scan_out is compared too.
# Whatever PRODUCT is, the eight-bank product's libraries and views are
# read. The proof passes at commit ef4786b, which added the derivative; the
# error injection arm changed after it, so the target is run by hand only.
EQUIV_RELEASE ?= f233af8

release_dir             = $(EQUIV_DIR)/release_$(EQUIV_RELEASE)
release_bank_libs       = $(call orfs_value,dir_bank,WC_NLDM_LIB_FILES)
release_bank_macro_libs = $(call orfs_value,dir_bank,ADDITIONAL_LIBS)
release_bank_lefs       = $(call orfs_value,dir_bank,TECH_LEF) $(call orfs_value,dir_bank,SC_LEF) \
                          $(call orfs_value,dir_bank,ADDITIONAL_LEFS)
release_top_libs        = $(call orfs_value,gerfalcon_ha,WC_NLDM_LIB_FILES)
release_top_macro_libs  = $(call orfs_value,gerfalcon_ha,ADDITIONAL_LIBS)
release_top_lefs        = $(call orfs_value,gerfalcon_ha,TECH_LEF) $(call orfs_value,gerfalcon_ha,SC_LEF) \
                          $(call orfs_value,gerfalcon_ha,ADDITIONAL_LEFS)

# $(call release_source,DIR) puts the release's rtl/ into DIR/release.
define release_source
rm -rf $(1)/release
mkdir -p $(1)/release
git archive $(EQUIV_RELEASE) rtl | tar -x -C $(1)/release
endef

# $(call release_bank_inputs,DIR) writes the bank's job into DIR.
define release_bank_inputs
$(call equiv_folder,$(1))
$(call release_source,$$job)
$(call equiv_synthesis,dir_bank,$(BANK_FILES),constraints/dir_bank.sdc,$(1),$(release_bank_libs),$(release_bank_macro_libs),$(release_bank_lefs))
cp $(1)/synth/dir_bank.v $$job/in/dir_bank_net.v
$(SYNTH) ref --top dir_bank $(addprefix --lib ,$(release_bank_libs) $(release_bank_macro_libs)) \
    --findings $$job/in/findings.txt -o $$job/in/dir_bank_ref.v \
    $$(sed "s#^rtl/#$$job/release/rtl/#" $$job/release/$(BANK_FILES)) > $$job/ref.log 2>&1 \
    || { tail -n 20 $$job/ref.log; exit 1; }
$(call equiv_job,$$job/job.yaml,dir_bank,$(release_bank_libs) $(release_bank_macro_libs),clk_core)
endef

.PHONY: equiv-release-bank equiv-release-top test-equiv-release-bank

equiv-release-bank equiv-release-top test-equiv-release-bank: override THREADS := $(EQUIV_THREADS)
equiv-release-bank equiv-release-top test-equiv-release-bank: RTL_DEFINES :=

equiv-release: equiv-release-bank equiv-release-top

equiv-release-bank: SYNTH_STAGES = $(abspath $(release_dir))/dir_bank/in/stages
equiv-release-bank:
	@$(call release_bank_inputs,$(release_dir)/dir_bank)
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-release-bank: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status

# The release's top reads its own bank RTL for the ports of the box.
equiv-release-top: SYNTH_STAGES = $(abspath $(release_dir))/gerfalcon_ha/in/stages
equiv-release-top: export SYNTH_BLACKBOXES = dir_bank
equiv-release-top:
	@$(call equiv_folder,$(release_dir)/gerfalcon_ha)
	$(call release_source,$$job)
	{ echo rtl/gha_pkg.sv; grep -vx 'rtl/gha_pkg.sv' $(TOP_FILES); } > $(release_dir)/gerfalcon_ha/files.f
	$(call equiv_synthesis,gerfalcon_ha,$(release_dir)/gerfalcon_ha/files.f,constraints/gerfalcon_ha.sdc,$(release_dir)/gerfalcon_ha,$(release_top_libs),$(release_top_macro_libs),$(release_top_lefs))
	cp $(release_dir)/gerfalcon_ha/synth/gerfalcon_ha.v $$job/in/gerfalcon_ha_net.v
	sources=$$(cd $$job/release && echo rtl/gha_pkg.sv rtl/dir_bank.sv $$(grep -vx rtl/gha_pkg.sv $(TOP_FILES)))
	$(SYNTH) ref --top gerfalcon_ha $(addprefix --lib ,$(release_top_libs)) --blackbox dir_bank \
	    --findings $$job/in/findings.txt -o $$job/in/gerfalcon_ha_ref.v $$(printf "$$job/release/%s " $$sources) > $$job/ref.log 2>&1 \
	    || { tail -n 20 $$job/ref.log; exit 1; }
	$(call equiv_job,$$job/job.yaml,gerfalcon_ha,$(release_top_libs),clk_core clk_reg,echo "control_rule: off")
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-release-top: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status

# One XOR gate of the bank's netlist becomes an XNOR, which the proof against
# the release must find, with exit 1.
test-equiv-release-bank: SYNTH_STAGES = $(abspath $(release_dir))/dir_bank_bad/in/stages
test-equiv-release-bank:
	@$(call release_bank_inputs,$(release_dir)/dir_bank_bad)
	mv $$job/in/dir_bank_net.v $$job/dir_bank_good.v
	sed -f tests/cases/synth_xor_to_xnor.sed $$job/dir_bank_good.v > $$job/in/dir_bank_net.v
	diff $$job/dir_bank_good.v $$job/in/dir_bank_net.v && { echo "test-equiv-release-bank: no XOR2x2 to change"; exit 1; } || true
	$(call equiv_run,$$job)
	if [[ $$status == 1 ]]; then echo "test-equiv-release-bank: the changed gate is found, as it must be"
	else echo "test-equiv-release-bank: exit $$status on the changed netlist, not 1"; exit 1; fi
