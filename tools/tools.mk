# ------------------------------------------------------------------------------
# tools.mk   tool names, commands and options for the Makefile
# ------------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# The stock flow calls its place-and-route binary by full path.
PNR_EXE := $(shell command -v $(PNR))

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,MACRO_LIBS,LEFS,DONT_USE)
# writes OUT_DIR/TOP.v, OUT_DIR/reports/ and OUT_DIR/synth.log. The macros of
# RTL_DEFINES are defined in the sources.
define synthesize
mkdir -p $(4)
env SYNTH_TOP='$(1)' SYNTH_FILE_LIST='$(2)' SYNTH_SDC='$(3)' \
    SYNTH_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_LEFS='$(7)' \
    SYNTH_DONT_USE='$(8)' SYNTH_NETLIST='$(4)/$(1).v' \
    SYNTH_REPORTS='$(4)/reports' SYNTH_THREADS='$(THREADS)' \
    SYNTH_STAGES='$(SYNTH_STAGES)'$(if $(RTL_DEFINES), SYNTH_DEFINES='$(RTL_DEFINES)') \
    $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
    || { tail -n 30 $(4)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Variables that point the stock flow at the place-and-route tool, and at
# the procs with which the layout scripts reach its own commands.
PNR_HOOKS     := $(abspath $(TOOLS_DIR)/pnr_hooks.tcl)
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR_EXE) PNR_HOOKS=$(PNR_HOOKS)

# $(call pnr_script,SCRIPT,LOG) runs one script in a batch session.
define pnr_script
$(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }
endef

# Warnings of the timer on a constraint whose object list matches nothing,
# as an extended regular expression over a session's log.
PNR_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)

# $(call tools_present) fails when one of the four tools is not installed.
define tools_present
for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do
    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }
done
endef
