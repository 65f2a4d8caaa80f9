# ============================================================================
# sim.mk   simulation targets of the Gerfalcon-HA testbench
# ============================================================================

SIM_DIR     ?= build/tb
SIM_THREADS ?= 8
SIM_PERIOD  ?= 0.9
# random_N runs +test=random +seed=N
SIM_RUNS    := workload latency directory epoch ecc reset_core reset_reg registers random_1 random_2
SIM_RTL     := -f rtl/files_models.f -f rtl/files_bank.f -f rtl/files_top.f
SIM_SOURCES := $(shell cat rtl/files_models.f rtl/files_bank.f rtl/files_top.f tb/bench.f 2>/dev/null)

sim_args = $(if $(filter random_%,$1),+test=random +seed=$(patsubst random_%,%,$1),+test=$1) +period_ns=$(SIM_PERIOD)

# A run passes on exit status 0 with BENCH PASS and no BENCH FAIL in its log.
define sim_verdict
	@if [ $$(cat $2.status) -eq 0 ] && grep -qx 'BENCH PASS' $2 && ! grep -q 'BENCH FAIL' $2; \
	then echo "$1: pass"; else echo "$1: FAIL, see $2"; exit 1; fi
endef

.PHONY: sim-all sim-xprop sim-verilator

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

sim-%:
	@mkdir -p $(SIM_DIR)/poppy
	-poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_RTL) -f tb/bench.f \
	  --top gerfalcon_ha_tb $(call sim_args,$*) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	  echo $$? > $(SIM_DIR)/poppy/$*.log.status
	$(call sim_verdict,sim-$*,$(SIM_DIR)/poppy/$*.log)

sim-xprop:
	@mkdir -p $(SIM_DIR)/poppy
	-poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_RTL) tb/xprop_tb.sv \
	  --top xprop_tb > $(SIM_DIR)/poppy/xprop.log 2>&1; \
	  echo $$? > $(SIM_DIR)/poppy/xprop.log.status
	@if [ $$(cat $(SIM_DIR)/poppy/xprop.log.status) -eq 0 ] && grep -qx 'XPROP PASS' $(SIM_DIR)/poppy/xprop.log; \
	then echo "sim-xprop: pass"; else echo "sim-xprop: FAIL, see $(SIM_DIR)/poppy/xprop.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Verilator, with the options and seed that sign-off uses
# ----------------------------------------------------------------------------

$(SIM_DIR)/verilator/obj/bench: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module gerfalcon_ha_tb -Mdir $(SIM_DIR)/verilator/obj -o bench --build-jobs $(SIM_THREADS) \
	  $(SIM_RTL) -f tb/bench.f -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/verilator/build.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/obj/bench

sim-vl-%: $(SIM_DIR)/verilator/obj/bench
	-$(SIM_DIR)/verilator/obj/bench +verilator+seed+1 $(call sim_args,$*) > $(SIM_DIR)/verilator/$*.log 2>&1; \
	  echo $$? > $(SIM_DIR)/verilator/$*.log.status
	$(call sim_verdict,sim-vl-$*,$(SIM_DIR)/verilator/$*.log)

# ----------------------------------------------------------------------------
# Four-bank build of the bank alone, review finding R6
# ----------------------------------------------------------------------------

sim-r6:
	@mkdir -p $(SIM_DIR)/r6
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DGHA_FOUR_BANKS=1 \
	  --top-module dir_bank_r6_tb -Mdir $(SIM_DIR)/r6/obj -o bench --build-jobs $(SIM_THREADS) \
	  -f rtl/files_models.f -f rtl/files_bank.f tb/dir_bank_r6_tb.sv \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/r6/build.log 2>&1
	-$(SIM_DIR)/r6/obj/bench +verilator+seed+1 +test=r6 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/r6/r6.log 2>&1; \
	  echo $$? > $(SIM_DIR)/r6/r6.log.status
	$(call sim_verdict,sim-r6,$(SIM_DIR)/r6/r6.log)

# The same bench must fail on a bank whose tag is one bit short.
test-sim-r6:
	@mkdir -p $(SIM_DIR)/r6_short
	sed 's/TAG_W            = 24 - BANK_BITS;/TAG_W            = 21;/' rtl/gha_pkg.sv > $(SIM_DIR)/r6_short/gha_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DGHA_FOUR_BANKS=1 \
	  --top-module dir_bank_r6_tb -Mdir $(SIM_DIR)/r6_short/obj -o bench --build-jobs $(SIM_THREADS) \
	  -f rtl/files_models.f $(SIM_DIR)/r6_short/gha_pkg.sv $$(grep -vx rtl/gha_pkg.sv rtl/files_bank.f) \
	  tb/dir_bank_r6_tb.sv -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(SIM_DIR)/r6_short/build.log 2>&1
	-$(SIM_DIR)/r6_short/obj/bench +verilator+seed+1 +test=r6 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/r6_short/r6.log 2>&1
	@if grep -qx 'BENCH FAIL' $(SIM_DIR)/r6_short/r6.log; then echo "test-sim-r6: the short tag fails, as it must"; \
	else echo "test-sim-r6: the short tag was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

sim-all: $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-vl-,$(SIM_RUNS))
