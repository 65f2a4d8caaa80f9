# ------------------------------------------------------------------------------
# config.mk   directory bank partition, flow settings
# ------------------------------------------------------------------------------

BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO      := $(abspath $(BANK_FLOW)/../..)
MACROS    := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = dir_bank
export DESIGN_NICKNAME = dir_bank
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dir_bank.v
export SDC_FILE            = $(REPO)/constraints/dir_bank_1200.sdc

export ADDITIONAL_LEFS = $(MACROS)/lef/fakeregfile_128x64.lef \
                         $(MACROS)/lef/fakeram_256x64.lef \
                         $(MACROS)/lef/fakeram7_256x32.lef

# The memories' slow and fast views are written into build/macros by make
# macro-views, from the kit's typical view. Synthesis and every step that
# reads one corner take the slow view, since CORNER is WC.
MEMORIES               = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
MEMORY_VIEWS           = $(REPO)/build/macros
export WC_MEMORY_LIBS  = $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/slow/$(memory).lib)
export TC_MEMORY_LIBS  = $(foreach memory,$(MEMORIES),$(MACROS)/lib/NLDM/$(memory).lib)
export BC_MEMORY_LIBS  = $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/fast/$(memory).lib)
export ADDITIONAL_LIBS = $(WC_MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Corners and cells
# ------------------------------------------------------------------------------

# Setup is closed at SS, 0.63 V and 100 C, and hold at FF, 0.77 V and 25 C.
# RVT comes first, so taps, ties and fill are RVT, and LVT is free for repair.
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WC_MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BC_MEMORY_LIBS)

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M4
# and M5 at about 20, so they are estimated as M5.
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis at 63% utilization, memories counted:
# 2,131 um2 of cells, 240 um2 more once the flops become scan flops, and
# 4,354 um2 of memories, 6,725 um2 in all. The memory rows fix the width at
# 1650 sites (84.5 um of row and a free west end), so the core is 444 rows
# tall. It stops one row short of the outline at the north and south edges,
# so that the outer rails and their vias lie inside.
export DIE_AREA  = 0 0    89.1 120.42
export CORE_AREA = 0 0.27 89.1 120.15

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO  = 1 1

export FOOTPRINT_TCL       = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(REPO)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_ENABLE     = scan_en
export SCAN_DOMAINS    = clk_core:0,1
export SCAN_MAX_LENGTH = 2000

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/place_channels.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/common/place_report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree.
# The hooks lose SDC_FILE, so the constraints go by a name of their own.
export BANK_SDC               = $(REPO)/constraints/dir_bank_1200.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BANK_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(BANK_FLOW)/post_cts.tcl

# Spare clusters are placed by pre_cts.tcl, once the pin channels are open:
# two rows of four across the middle band, one in each channel of the
# memory rows, and wherever else a logic cell would be more than 22 um from
# one (Gerfalcon-HA specification, section 8.6).
export SPARE_CELLS_TCL = $(REPO)/flow/common/spare_cells.tcl
export SPARE_RADIUS    = 22
export SPARE_BANDS     = {4.248 42.288 89.1 78.12 4 2} \
                         {12.608 0.288 22.608 33.888 1 1} {39.482 0.288 49.482 33.888 1 1} \
                         {74.716 0.288 80.73 42.288 1 1} {12.608 86.52 22.608 120.12 1 1} \
                         {39.482 86.52 49.482 120.12 1 1} {74.716 78.12 80.73 120.12 1 1}

# Hold is repaired to 10 ps rather than 0, because flat timing at the top can
# read a block's inner hold a few ps worse than the block's own run.
export HOLD_SLACK_MARGIN = 10
