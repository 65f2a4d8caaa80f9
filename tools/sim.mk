# ============================================================================
# sim.mk   simulation targets of the Gerfalcon-HA testbench
# ============================================================================

# Each product simulates in a folder of its own, so that both can run side
# by side. RTL_DEFINES and TOP come from the Makefile's PRODUCT.
SIM_DIR     ?= $(BUILD)/sim_$(TOP)
SIM_THREADS ?= 8
SIM_PERIOD  ?= 0.9
SIM_DEFINES := $(foreach define,$(RTL_DEFINES),-D$(define)=1)
# random_N runs +test=random +seed=N
SIM_RUNS    := workload latency directory epoch ecc reset_core reset_reg registers random_1 random_2 arrays protocol \
               unsupported missing_bank
# SIM_ROOT names another copy of rtl/, tb/ and model/ to run, such as a
# release's checkout.
SIM_ROOT    ?=
SIM_RTL     := -f $(SIM_ROOT)rtl/files_models.f -f $(SIM_ROOT)rtl/files_bank.f -f $(SIM_ROOT)rtl/files_top.f
SIM_SOURCES := $(shell cat $(SIM_ROOT)rtl/files_models.f $(SIM_ROOT)rtl/files_bank.f $(SIM_ROOT)rtl/files_top.f $(SIM_ROOT)tb/bench.f 2>/dev/null)

sim_args = $(if $(filter random_%,$1),+test=random +seed=$(patsubst random_%,%,$1),+test=$1) +period_ns=$(SIM_PERIOD)

# A run passes on exit status 0 with BENCH PASS and no BENCH FAIL in its log.
define sim_verdict
	@if [ $$(cat $2.status) -eq 0 ] && grep -qx 'BENCH PASS' $2 && ! grep -q 'BENCH FAIL' $2; \
	then echo "$1: pass"; else echo "$1: FAIL, see $2"; exit 1; fi
endef

.PHONY: sim-all sim-xprop test-sim-xprop sim-verilator test-sim-missing-bank

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

sim-%:
	@mkdir -p $(SIM_DIR)/poppy
	status=0
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) $(SIM_RTL) -f $(SIM_ROOT)tb/bench.f \
	  --top gerfalcon_ha_tb $(call sim_args,$*) > $(SIM_DIR)/poppy/$*.log 2>&1 || status=$$?
	echo $$status > $(SIM_DIR)/poppy/$*.log.status
	$(call sim_verdict,sim-$*,$(SIM_DIR)/poppy/$*.log)

sim-xprop:
	@mkdir -p $(SIM_DIR)/poppy
	status=0
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) $(SIM_RTL) tb/xprop_tb.sv \
	  --top xprop_tb > $(SIM_DIR)/poppy/xprop.log 2>&1 || status=$$?
	echo $$status > $(SIM_DIR)/poppy/xprop.log.status
	@if [ $$(cat $(SIM_DIR)/poppy/xprop.log.status) -eq 0 ] && grep -qx 'XPROP PASS' $(SIM_DIR)/poppy/xprop.log; \
	then echo "sim-xprop: pass"; else echo "sim-xprop: FAIL, see $(SIM_DIR)/poppy/xprop.log"; exit 1; fi

# The same check must fail on each case below: CASE:FILE applies
# tests/cases/CASE.patch to rtl/FILE.sv. A synchronizer without its
# asynchronous clear leaves every gated output unknown until a clock edge, and
# link_up without its reset leaves mesh_link_up and epoch_cmd_ready unknown
# after the core reset is released. Patched copies go to standard output,
# because patch refuses an output path through the build link.
XPROP_FAULTS := reset_sync_no_clear:reset_sync link_up_no_reset:epoch_ctrl

test-sim-xprop:
	@mkdir -p $(SIM_DIR)/poppy/xprop_bad
	failed=0; \
	for fault in $(XPROP_FAULTS); do \
	  name=$${fault%%:*}; file=rtl/$${fault#*:}.sv; dir=$(SIM_DIR)/poppy/xprop_bad/$$name; \
	  mkdir -p $$dir; \
	  patch -s -p1 -r - -o - < tests/cases/$$name.patch > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "test-sim-xprop: $$name changed nothing"; failed=1; continue; fi; \
	  poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) -f rtl/files_models.f -f rtl/files_bank.f \
	    $$(grep -vx $$file rtl/files_top.f) $$dir/$$(basename $$file) tb/xprop_tb.sv \
	    --top xprop_tb > $$dir/xprop.log 2>&1 || true; \
	  if grep -qx 'XPROP FAIL' $$dir/xprop.log; then \
	    echo "test-sim-xprop: $$name fails, as it must: $$(grep -m1 ERROR $$dir/xprop.log | cut -c1-160)"; \
	  else echo "test-sim-xprop: $$name was not caught, see $$dir/xprop.log"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Verilator, with the options and seed that sign-off uses
# ----------------------------------------------------------------------------

$(SIM_DIR)/verilator/obj/bench: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $(SIM_DEFINES) \
	  --top-module gerfalcon_ha_tb -Mdir $(SIM_DIR)/verilator/obj -o bench --build-jobs $(SIM_THREADS) \
	  $(SIM_RTL) -f $(SIM_ROOT)tb/bench.f -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/verilator/build.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/obj/bench

sim-vl-%: $(SIM_DIR)/verilator/obj/bench
	@status=0
	$(SIM_DIR)/verilator/obj/bench +verilator+seed+1 $(call sim_args,$*) > $(SIM_DIR)/verilator/$*.log 2>&1 || status=$$?
	echo $$status > $(SIM_DIR)/verilator/$*.log.status
	$(call sim_verdict,sim-vl-$*,$(SIM_DIR)/verilator/$*.log)

# ----------------------------------------------------------------------------
# Four-bank build of the bank alone, review finding R6
# ----------------------------------------------------------------------------

sim-r6:
	@mkdir -p $(SIM_DIR)/r6
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DGHA_FOUR_BANKS=1 \
	  --top-module dir_bank_r6_tb -Mdir $(SIM_DIR)/r6/obj -o bench --build-jobs $(SIM_THREADS) \
	  -f $(SIM_ROOT)rtl/files_models.f -f $(SIM_ROOT)rtl/files_bank.f $(SIM_ROOT)tb/dir_bank_r6_tb.sv \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/r6/build.log 2>&1
	status=0
	$(SIM_DIR)/r6/obj/bench +verilator+seed+1 +test=r6 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/r6/r6.log 2>&1 || status=$$?
	echo $$status > $(SIM_DIR)/r6/r6.log.status
	$(call sim_verdict,sim-r6,$(SIM_DIR)/r6/r6.log)

# The same bench must fail on a bank whose tag is one bit short.
test-sim-r6:
	@mkdir -p $(SIM_DIR)/r6_short
	patch -s -p1 -r - -o - < tests/cases/bank_tag_short.patch > $(SIM_DIR)/r6_short/gha_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DGHA_FOUR_BANKS=1 \
	  --top-module dir_bank_r6_tb -Mdir $(SIM_DIR)/r6_short/obj -o bench --build-jobs $(SIM_THREADS) \
	  -f rtl/files_models.f $(SIM_DIR)/r6_short/gha_pkg.sv $$(grep -vx rtl/gha_pkg.sv rtl/files_bank.f) \
	  tb/dir_bank_r6_tb.sv -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/r6_short/build.log 2>&1
	$(SIM_DIR)/r6_short/obj/bench +verilator+seed+1 +test=r6 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/r6_short/r6.log 2>&1 || true
	@if grep -qx 'BENCH FAIL' $(SIM_DIR)/r6_short/r6.log; then echo "test-sim-r6: the short tag fails, as it must"; \
	else echo "test-sim-r6: the short tag was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Faults of the epoch field and the record decoder, design review D8 and D10
# ----------------------------------------------------------------------------

# The epoch run must fail on each fault below: CASE:FILE applies
# tests/cases/CASE.sed to rtl/FILE.sv. A case whose edit changes nothing fails.
EPOCH_FAULTS := epoch_never_steps:log_control epoch_bit13_stuck:log_control \
                replay_no_uncorrectable:secded_32_26_decode

.PHONY: test-sim-epoch

test-sim-epoch:
	@mkdir -p $(SIM_DIR)/epoch_faults
	failed=0; \
	for fault in $(EPOCH_FAULTS); do \
	  name=$${fault%%:*}; file=rtl/$${fault#*:}.sv; dir=$(SIM_DIR)/epoch_faults/$$name; \
	  mkdir -p $$dir; \
	  sed -f tests/cases/$$name.sed $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "test-sim-epoch: $$name changed nothing"; failed=1; continue; fi; \
	  poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) \
	    $$(cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f | grep -vx $$file) $$dir/$$(basename $$file) \
	    -f tb/bench.f --top gerfalcon_ha_tb $(call sim_args,epoch) > $$dir/epoch.log 2>&1 || true; \
	  if grep -qx 'BENCH FAIL' $$dir/epoch.log; then \
	    echo "test-sim-epoch: $$name fails the epoch run, as it must: $$(grep -m1 ERROR $$dir/epoch.log | cut -c1-160)"; \
	  else echo "test-sim-epoch: $$name was not caught, see $$dir/epoch.log"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Pseudo-LRU bits of the slot one ahead in the same set, design review T3
# ----------------------------------------------------------------------------

# The directory run must fail on a bank whose S4 ignores the new tree bits of
# the slot one ahead, CASE:FILE as for the epoch faults.
PLRU_FORWARD_FAULTS := plru_no_forward:bank_update

.PHONY: test-sim-plru-forward

test-sim-plru-forward:
	@mkdir -p $(SIM_DIR)/plru_forward_faults
	failed=0; \
	for fault in $(PLRU_FORWARD_FAULTS); do \
	  name=$${fault%%:*}; file=rtl/$${fault#*:}.sv; dir=$(SIM_DIR)/plru_forward_faults/$$name; \
	  mkdir -p $$dir; \
	  sed -f tests/cases/$$name.sed $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "test-sim-plru-forward: $$name changed nothing"; failed=1; continue; fi; \
	  poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) \
	    $$(cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f | grep -vx $$file) $$dir/$$(basename $$file) \
	    -f tb/bench.f --top gerfalcon_ha_tb $(call sim_args,directory) > $$dir/directory.log 2>&1 || true; \
	  if grep -qx 'BENCH FAIL' $$dir/directory.log; then \
	    echo "test-sim-plru-forward: $$name fails the directory run, as it must: $$(grep -m1 ERROR $$dir/directory.log | cut -c1-160)"; \
	  else echo "test-sim-plru-forward: $$name was not caught, see $$dir/directory.log"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Replay status outside a rollback, design review D7
# ----------------------------------------------------------------------------

# The workload run must fail the replay status check on a bank whose rollback
# flop resets high, which is draw 97 of the bank's mutant check.
REPLAY_FAULT      := rollback_resets_high
REPLAY_FAULT_FILE := rtl/bank_input.sv
REPLAY_FAULT_TEXT := reports replay done outside a rollback

.PHONY: test-sim-replay-status

test-sim-replay-status:
	@dir=$(SIM_DIR)/replay_status/$(REPLAY_FAULT); mkdir -p $$dir; \
	sed -f tests/cases/$(REPLAY_FAULT).sed $(REPLAY_FAULT_FILE) > $$dir/$(notdir $(REPLAY_FAULT_FILE)); \
	if cmp -s $(REPLAY_FAULT_FILE) $$dir/$(notdir $(REPLAY_FAULT_FILE)); then \
	  echo "test-sim-replay-status: $(REPLAY_FAULT) changed nothing"; exit 1; fi; \
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_DEFINES) \
	  $$(cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f | grep -vx $(REPLAY_FAULT_FILE)) \
	  $$dir/$(notdir $(REPLAY_FAULT_FILE)) -f tb/bench.f --top gerfalcon_ha_tb $(call sim_args,workload) \
	  > $$dir/workload.log 2>&1 || true; \
	if grep -q '$(REPLAY_FAULT_TEXT)' $$dir/workload.log; then \
	  echo "test-sim-replay-status: $(REPLAY_FAULT) fails the workload run, as it must: $$(grep -m1 ERROR $$dir/workload.log)"; \
	else echo "test-sim-replay-status: $(REPLAY_FAULT) was not caught by the replay status check, see $$dir/workload.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Error injection into a missing bank, design review U4
# ----------------------------------------------------------------------------

# The missing_bank run must fail on each fault below, CASE:FILE as for the
# epoch faults. A bank number of 4 to 7 exists at four banks only, so the
# runs take the four-bank define whatever PRODUCT is.
MISSING_BANK_FAULTS := missing_bank_stays_armed:csr_block missing_bank_aliased:csr_block

test-sim-missing-bank:
	@mkdir -p $(SIM_DIR)/missing_bank_faults
	failed=0; \
	for fault in $(MISSING_BANK_FAULTS); do \
	  name=$${fault%%:*}; file=rtl/$${fault#*:}.sv; dir=$(SIM_DIR)/missing_bank_faults/$$name; \
	  mkdir -p $$dir; \
	  sed -f tests/cases/$$name.sed $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "test-sim-missing-bank: $$name changed nothing"; failed=1; continue; fi; \
	  poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -DGHA_FOUR_BANKS=1 \
	    $$(cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f | grep -vx $$file) $$dir/$$(basename $$file) \
	    -f tb/bench.f --top gerfalcon_ha_tb $(call sim_args,missing_bank) > $$dir/missing_bank.log 2>&1 || true; \
	  if grep -qx 'BENCH FAIL' $$dir/missing_bank.log; then \
	    echo "test-sim-missing-bank: $$name fails the missing_bank run, as it must: $$(grep -m1 ERROR $$dir/missing_bank.log | cut -c1-160)"; \
	  else echo "test-sim-missing-bank: $$name was not caught, see $$dir/missing_bank.log"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bench weaknesses of the four-bank top's mutant check, draws 15 and 32
# ----------------------------------------------------------------------------

# Each fault below must fail its run: CASE:FILE:RUN applies
# tests/cases/CASE.sed to rtl/FILE.sv and runs RUN. Both draws came from the
# four-bank top, so the runs take the four-bank define whatever PRODUCT is.
BENCH_FAULTS := reg_ack_late:reg_port:reset_reg ecc_saturate_bank0:csr_block:ecc

.PHONY: test-sim-bench-faults

test-sim-bench-faults:
	@mkdir -p $(SIM_DIR)/bench_faults
	failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; file=rtl/$${rest%%:*}.sv; run=$${rest#*:}; \
	  dir=$(SIM_DIR)/bench_faults/$$name; mkdir -p $$dir; \
	  sed -f tests/cases/$$name.sed $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "test-sim-bench-faults: $$name changed nothing"; failed=1; continue; fi; \
	  poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) -DGHA_FOUR_BANKS=1 \
	    $$(cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f | grep -vx $$file) $$dir/$$(basename $$file) \
	    -f tb/bench.f --top gerfalcon_ha_tb $(call sim_args,$$run) > $$dir/$$run.log 2>&1 || true; \
	  if grep -qx 'BENCH FAIL' $$dir/$$run.log; then \
	    echo "test-sim-bench-faults: $$name fails the $$run run, as it must: $$(grep -m1 ERROR $$dir/$$run.log | cut -c1-160)"; \
	  else echo "test-sim-bench-faults: $$name was not caught, see $$dir/$$run.log"; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlists
# ----------------------------------------------------------------------------

SCAN_SIM_DIR      ?= $(BUILD)/scan_sim
SCAN_SIM_THREADS  ?= 4
SCAN_BANK_NETLIST ?= $(BUILD)/$(BANK)/results/6_final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/$(TOP)/results/6_final.v
SCAN_BANK_LOG     := $(BUILD)/$(BANK)/logs/3_3_place_gp.log
SCAN_TOP_LOG      := $(BUILD)/$(TOP)/logs/3_3_place_gp.log
scan_macros       := model/macros/fakeram_256x64.sv model/macros/fakeram7_256x32.sv model/macros/fakeregfile_128x64.sv

.PHONY: scan-sim-bank scan-sim-top test-scan-sim-bank test-scan-sim-top

# $(call scan_models,DIR,NETLISTS) writes delay-free cell models from the
# Liberty files, and a copy of the clock gate model for each gate cell that
# the netlists use, which gatesyn writes no model for.
define scan_models
mkdir -p $(1)
for netlist in $(2); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
$(SYNTH) models $(addprefix --lib ,$($(BANK)_libs)) -o $(1)/cells.v > $(1)/models.log 2>&1 \
    || { cat $(1)/models.log; exit 1; }
for cell in $$(grep -ohE '\bICGx\w+_ASAP7_75t_[A-Z]+\b' $(2) | sort -u); do
    sed "s/\bICGx1_ASAP7_75t_R\b/$$cell/" model/cells/ICGx1_ASAP7_75t_R.sv
done > $(1)/clock_gates.sv
endef

scan_model_files = $(1)/cells.v $(1)/clock_gates.sv $(scan_macros)

# $(call scan_flush,DIR,BENCH,NETLISTS,NAME) shifts through the netlists and
# sets $status, with the log in DIR/NAME.log. The define names the product's
# cells and chain counts in the bench.
define scan_flush
start=$$SECONDS
status=0
poppy sim --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) -nospecify $(SIM_DEFINES) $(call scan_model_files,$(1)) \
  $(3) $(1)/scan_chains_pkg.sv tb/scan_flush_tb.sv --top $(2) > $(1)/$(4).log 2>&1 || status=$$?
echo "$(4): exit $$status after $$((SECONDS - start)) s"
endef

# A flush passes on exit status 0 with SCAN PASS and no SCAN FAIL in its log.
scan_passed = [[ $$status == 0 ]] && grep -qx 'SCAN PASS' $(1) && ! grep -q 'SCAN FAIL' $(1)
scan_failed = grep -qx 'SCAN FAIL' $(1) && ! grep -q 'SCAN PASS' $(1)

# $(call scan_verdict,TARGET,LOG)
define scan_verdict
grep -E '^chain [0-9]+: [0-9]+ flops' $(2) || true
if $(call scan_passed,$(2)); then echo "$(1): pass"; else echo "$(1): FAIL, see $(2)"; exit 1; fi
endef

# $(call scan_expect_fail,DIR,BENCH,NETLISTS,NAME) counts a bad copy that the
# flush does not reject in $$missed.
define scan_expect_fail
$(call scan_flush,$(1),$(2),$(3),$(4))
if $(call scan_failed,$(1)/$(4).log); then echo "$(4): rejected, as it must be"
else echo "$(4): not rejected, see $(1)/$(4).log"; missed=$$((missed + 1)); fi
endef

# The chains are traced in the netlist, and their lengths are held against the
# stitch script's record in the placement log.
scan_bank_trace = python3 scripts/scan_chains.py --netlist $(SCAN_BANK_NETLIST) --top $(BANK) \
  --models $(call scan_model_files,$(1)) --stitch-log $(SCAN_BANK_LOG) \
  --package $(1)/scan_chains_pkg.sv --report $(1)/chains.txt

scan_top_trace = python3 scripts/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --top $(TOP) \
  --models $(call scan_model_files,$(1)) --block $(BANK)=$(SCAN_BANK_NETLIST):$(SCAN_BANK_LOG) \
  --stitch-log $(SCAN_TOP_LOG) --package $(1)/scan_chains_pkg.sv --report $(1)/chains.txt

scan-sim-bank:
	@dir=$(SCAN_SIM_DIR)/$(BANK)
	$(call scan_models,$$dir,$(SCAN_BANK_NETLIST))
	$(call scan_bank_trace,$$dir)
	$(call scan_flush,$$dir,scan_flush_bank_tb,$(SCAN_BANK_NETLIST),flush)
	$(call scan_verdict,scan-sim-bank,$$dir/flush.log)

# The top's bank instances run the bank's own netlist, so that the top's
# chains 0 to 2 x NUM_BANKS - 1 pass through the banks' chains.
scan-sim-top:
	@dir=$(SCAN_SIM_DIR)/$(TOP)
	$(call scan_models,$$dir,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST))
	$(call scan_top_trace,$$dir)
	$(call scan_flush,$$dir,scan_flush_top_tb,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),flush)
	$(call scan_verdict,scan-sim-top,$$dir/flush.log)

# Bad copies keep the chain record of the routed netlist.
test-scan-sim-bank:
	@dir=$(SCAN_SIM_DIR)/$(BANK)_bad
	$(call scan_models,$$dir,$(SCAN_BANK_NETLIST))
	$(call scan_bank_trace,$$dir)
	sed -f tests/cases/scan_cut_link.sed $(SCAN_BANK_NETLIST) > $$dir/cut_link.v
	awk -f tests/cases/scan_swap_pair.awk $(SCAN_BANK_NETLIST) $(SCAN_BANK_NETLIST) > $$dir/swapped_pair.v
	missed=0
	for copy in cut_link swapped_pair; do
	    if cmp -s $(SCAN_BANK_NETLIST) $$dir/$$copy.v; then echo "$$copy: the copy is unchanged"; missed=$$((missed + 1)); continue; fi
	    diff $(SCAN_BANK_NETLIST) $$dir/$$copy.v || true
	    $(call scan_expect_fail,$$dir,scan_flush_bank_tb,$$dir/$$copy.v,$$copy)
	done
	exit $$((missed > 0))

# One bad copy of each netlist inside the top: a link of the top's own chains,
# and one of the bank's chains in every bank.
test-scan-sim-top:
	@dir=$(SCAN_SIM_DIR)/$(TOP)_bad
	$(call scan_models,$$dir,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST))
	$(call scan_top_trace,$$dir)
	sed -f tests/cases/scan_cut_link.sed $(SCAN_TOP_NETLIST) > $$dir/cut_top_link.v
	sed -f tests/cases/scan_cut_link.sed $(SCAN_BANK_NETLIST) > $$dir/cut_bank_link.v
	missed=0
	$(call scan_expect_fail,$$dir,scan_flush_top_tb,$(SCAN_BANK_NETLIST) $$dir/cut_top_link.v,cut_top_link)
	$(call scan_expect_fail,$$dir,scan_flush_top_tb,$$dir/cut_bank_link.v $(SCAN_TOP_NETLIST),cut_bank_link)
	exit $$((missed > 0))

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

sim-all: $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-vl-,$(SIM_RUNS))
