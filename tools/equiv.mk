# ============================================================================
# equiv.mk   eqcheck of the routed netlists against the RTL
# ============================================================================

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600

.PHONY: equiv-bank equiv-top test-equiv-bank

equiv-bank equiv-top test-equiv-bank: override THREADS := $(EQUIV_THREADS)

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

equiv_bank_libs = $(dir_bank_libs) $(dir_bank_macro_libs)

# $(call equiv_bank_inputs,DIR,NETLIST[,FILE_LIST]) proves NETLIST against the
# RTL of FILE_LIST, by default the base's.
define equiv_bank_inputs
$(call equiv_folder,$(1))
$(call equiv_netlist,$(2),$$job/in/dir_bank_net.v)
$(call equiv_synthesis,dir_bank,$(or $(3),$(BANK_FILES)),constraints/dir_bank.sdc,$(1),$(dir_bank_libs),$(dir_bank_macro_libs),$(dir_bank_lefs))
$(SYNTH) ref --top dir_bank $(addprefix --lib ,$(equiv_bank_libs)) --remove-port scan_out \
    --findings $$job/in/findings.txt -o $$job/in/dir_bank_ref.v $$(cat $(or $(3),$(BANK_FILES))) > $$job/ref.log 2>&1 \
    || { tail -n 20 $$job/ref.log; exit 1; }
$(call equiv_job,$$job/job.yaml,dir_bank,$(equiv_bank_libs),clk_core)
endef

equiv-bank: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/dir_bank/in/stages
equiv-bank:
	@$(call equiv_bank_inputs,$(EQUIV_DIR)/dir_bank,$(BUILD)/dir_bank/results/6_final.v)
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-bank: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status

# One XOR gate of a copy of the netlist becomes an XNOR, which the check must
# find. Only exit 1, not equivalent, counts as found.
test-equiv-bank: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/dir_bank_bad/in/stages
test-equiv-bank:
	@$(call equiv_bank_inputs,$(EQUIV_DIR)/dir_bank_bad,$(BUILD)/dir_bank/results/6_final.v)
	mv $$job/in/dir_bank_net.v $$job/dir_bank_good.v
	sed -f tests/cases/bank_xor_to_xnor.sed $$job/dir_bank_good.v > $$job/in/dir_bank_net.v
	diff $$job/dir_bank_good.v $$job/in/dir_bank_net.v && { echo "test-equiv-bank: no XOR2x2 to change"; exit 1; } || true
	$(call equiv_run,$$job)
	if [[ $$status == 1 ]]; then echo "test-equiv-bank: the changed gate is found, as it must be"
	else echo "test-equiv-bank: exit $$status on the changed netlist, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Top, banks as black boxes on both sides
# ----------------------------------------------------------------------------

# The reference reads the bank's RTL only for the ports of its box.
equiv_top_sources = rtl/gha_pkg.sv rtl/dir_bank.sv $$(grep -vx rtl/gha_pkg.sv $(TOP_FILES))

# Two clocks, so the rule against pulses is off, and crossings stay unchecked.
equiv-top: SYNTH_STAGES = $(abspath $(EQUIV_DIR))/gerfalcon_ha/in/stages
equiv-top: export SYNTH_BLACKBOXES = dir_bank
equiv-top:
	@$(call equiv_folder,$(EQUIV_DIR)/gerfalcon_ha)
	$(call equiv_netlist,$(TOP_RESULTS)/6_final.v,$$job/in/gerfalcon_ha_net.v)
	{ echo rtl/gha_pkg.sv; grep -vx 'rtl/gha_pkg.sv' $(TOP_FILES); } > $(EQUIV_DIR)/gerfalcon_ha/files.f
	$(call equiv_synthesis,gerfalcon_ha,$(EQUIV_DIR)/gerfalcon_ha/files.f,constraints/gerfalcon_ha.sdc,$(EQUIV_DIR)/gerfalcon_ha,$(top_libs),$(top_macro_libs),$(top_lefs))
	$(SYNTH) ref --top gerfalcon_ha $(addprefix --lib ,$(top_libs)) --blackbox dir_bank --remove-port scan_out \
	    --findings $$job/in/findings.txt -o $$job/in/gerfalcon_ha_ref.v $(equiv_top_sources) > $$job/ref.log 2>&1 \
	    || { tail -n 20 $$job/ref.log; exit 1; }
	$(call equiv_job,$$job/job.yaml,gerfalcon_ha,$(top_libs),clk_core clk_reg,echo "control_rule: off")
	start=$$SECONDS
	$(call equiv_run,$$job)
	echo "equiv-top: exit $$status after $$((SECONDS - start)) s, see $$job/run.log"
	exit $$status
