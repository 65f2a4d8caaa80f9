# ------------------------------------------------------------------------------
# config.mk   four-bank derivative's top, flow settings
# ------------------------------------------------------------------------------

# The scripts of the eight-bank top derive outline, banks, TSV field, fences
# and trunks from the bank count and the bank's abstract, so only the names,
# the chains and the settings below differ from it.
BANK_CELL = dir_bank4

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../gerfalcon_ha/config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = gerfalcon_ha4
export DESIGN_NICKNAME = gerfalcon_ha4

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/gerfalcon_ha4.v

# The derivative is built for the 900 ps grade alone.
export SDC_FILE = $(REPO)/constraints/gerfalcon_ha.sdc
export TOP_SDC  = $(REPO)/constraints/gerfalcon_ha.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Pairs 0 and 1 stand where the eight-bank top's pairs 0 and 1 do, under the
# same M6 straps. In the eight-bank top, the bank drew a larger drop from
# pair 0's feed than from pair 1's.
BANK_FEED_INSTANCE = u_bank_0

# The south edge keeps slots for the eight-bank product's 19 clk_core chain
# ports, 8 of them free, so that every mesh and sideband pin stands where,
# and as far apart as, it does in the eight-bank top.
export PIN_SCAN_SLOTS = 19

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 7 run through the banks. The top's clk_core flops take chains
# 8 to 10 and its clk_reg flops chain 11.
export SCAN_DOMAINS = clk_core:8,9,10 clk_reg:11

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The hub stands about 116 um up, within one stage of the root, so the trunk
# has no repeater below it to swap.
export CLOCK_HUB_REPEATER =

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The derivative's mean clock arrival is reported only, so its routed top
# takes no swap.
export ECO_CELL_SWAPS =
