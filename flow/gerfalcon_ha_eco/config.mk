# ------------------------------------------------------------------------------
# config.mk   gerfalcon_ha, flow variant that holds the patched bank
# ------------------------------------------------------------------------------

# The top's layout is the base's, built against the base bank's views. Only
# its GDS is streamed again, with the patched bank's GDS in place of the base
# one.
BANK_GDS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/dir_bank_eco/final/dir_bank.gds

include $(dir $(lastword $(MAKEFILE_LIST)))../gerfalcon_ha/config.mk

export FLOW_VARIANT = eco
