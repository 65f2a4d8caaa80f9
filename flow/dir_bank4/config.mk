# ------------------------------------------------------------------------------
# config.mk   four-bank derivative's bank, flow settings
# ------------------------------------------------------------------------------

# Outline, memories, channels, grid and pin band are the eight-bank
# product's bank. The pin scripts place the extra tag bit by query.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../dir_bank/config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = dir_bank4
export DESIGN_NICKNAME = dir_bank4

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dir_bank4.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The derivative is built for the 900 ps grade alone.
export SDC_FILE = $(REPO)/constraints/dir_bank.sdc
export BANK_SDC = $(REPO)/constraints/dir_bank.sdc
