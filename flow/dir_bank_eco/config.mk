# ------------------------------------------------------------------------------
# config.mk   dir_bank, flow variant of the metal-only patch
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../dir_bank/config.mk

export FLOW_VARIANT = eco

# Clusters of the patch, by the S2 flops and by the S3 logic
export ECO_S2_CLUSTER = c04
export ECO_S3_CLUSTER = c05
